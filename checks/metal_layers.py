#!/usr/bin/env python3
"""Layers that a metal-only change touched: nets whose routing differs between two DEFs, by layer."""
import argparse
import re
import sys
from collections import Counter, defaultdict

LAYER = re.compile(r"\b(M\d+|V\d+|[A-Za-z0-9_]*VIA[A-Za-z0-9_]*|via\w*)\b")


def read(path):
    """Components as name -> (master, place) and nets as name -> (connections, routing statements)."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("COMPONENTS", "NETS")) and text.endswith(";"):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            fields = body.split()
            if not fields or fields[0] != "-":
                continue
            name = fields[1].replace("\\", "")
            if section == "COMPONENTS":
                components[name] = body
            else:
                routing = body.split("+ ROUTED", 1)
                head = routing[0]
                pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                nets[name] = (pins, routing[1] if len(routing) > 1 else "")
    if not components or not nets:
        sys.exit(f"metal layers: {path} has no COMPONENTS or no NETS")
    return components, nets


def layers(routing):
    counts = Counter()
    for segment in routing.split("NEW"):
        fields = segment.split()
        if fields:
            counts[fields[0]] += 1
        for token in fields[1:]:
            if token.startswith(("V", "via", "VIA")) or "VIA" in token or "via" in token:
                if not token.startswith("("):
                    counts[token] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    arguments = parser.parse_args()
    base_components, base_nets = read(arguments.base)
    components, nets = read(arguments.changed)

    moved = [name for name in base_components if components.get(name) != base_components[name]]
    added = [name for name in components if name not in base_components]
    changed = sorted(name for name in set(base_nets) | set(nets)
                     if base_nets.get(name) != nets.get(name))
    by_layer = defaultdict(int)
    for name in changed:
        before = layers(base_nets.get(name, ([], ""))[1])
        after = layers(nets.get(name, ([], ""))[1])
        for layer in set(before) | set(after):
            if before[layer] != after[layer]:
                by_layer[layer] += 1
    print(f"components changed or removed {len(moved)}, added {len(added)}")
    print(f"nets changed {len(changed)}, of them new {sum(1 for n in changed if n not in base_nets)}")
    print("layer  nets whose routing on it changed")
    for layer in sorted(by_layer, key=lambda name: (not name.startswith("M"), name)):
        print(f"{layer:24s} {by_layer[layer]}")
    if moved or added:
        print("METAL LAYERS FAIL: cells differ")
        sys.exit(1)
    print("METAL LAYERS PASS: only nets differ")


if __name__ == "__main__":
    main()
