#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class EditError(Exception):
    pass


def term(inst, pin):
    return re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)")


def remove_term(text, inst, pin):
    text, count = term(inst, pin).subn("", text)
    if count != 1:
        raise EditError(f"{inst} {pin} is on {count} nets, expected 1")
    return text


def add_term(text, net, inst, pin):
    pattern = re.compile(r"^(\s*-\s+" + re.escape(net) + r")(\s)", re.MULTILINE)
    nets = text.index("\nNETS ")
    match = pattern.search(text, nets)
    if match is None:
        raise EditError(f"no net {net}")
    return text[:match.end(1)] + f" ( {inst} {pin} )" + text[match.end(1):]


def component(text, inst):
    matches = list(re.finditer(r"^\s*-\s+" + re.escape(inst) + r"\s+(\S+)[^;\n]*;[ \t]*\n", text, re.MULTILINE))
    if len(matches) != 1:
        raise EditError(f"component {inst} is not one line of its own")
    return matches[0]


# a gate output joined to the first net with no spare or port on its first line
def join_output(text):
    inst = "spare_c0_inv0"
    nets = text.index("\nNETS ")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\(\s*(\S+)\s+\S+\s*\)(.*)$", text[nets:], re.MULTILINE):
        if "spare_" not in match.group(0) and match.group(2) != "PIN":
            return add_term(text, match.group(1), inst, "Y"), f"output: {inst} Y"
    raise EditError("no plain net to join")


def swap_threshold(text):
    inst = "spare_c1_nand1"
    match = component(text, inst)
    master = match.group(1)
    if not master.endswith("_L"):
        raise EditError(f"{inst} is {master}, no L cell")
    swapped = match.group(0).replace(master, master[:-2] + "_SL", 1)
    return text[:match.start()] + swapped + text[match.end():], f"master: {inst}"


def move_input(text):
    inst, pin = "spare_c2_oai0", "B2"
    text = remove_term(text, inst, pin)
    return add_term(text, "spare_c2_low", inst, pin), f"tie: {inst} {pin}"


def remove_spare(text):
    inst = "spare_c3_aoi0"
    match = component(text, inst)
    text = text[:match.start()] + text[match.end():]
    text, count = re.subn(r"\(\s*" + re.escape(inst) + r"\s+\S+\s*\)", "", text)
    if not count:
        raise EditError(f"{inst} is on no net")
    counter = re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE)
    text = text[:counter.start(1)] + str(int(counter.group(1)) - 1) + text[counter.end(1):]
    return text, f"missing: {inst}"


def open_scan_input(text):
    inst = "spare_c0_flop0"
    return remove_term(text, inst, "SI"), f"scan: {inst} SI"


CASES = {"output": join_output, "master": swap_threshold, "tie": move_input, "missing": remove_spare,
         "scan": open_scan_input}


def main():
    parser = argparse.ArgumentParser(description="Write copies of a spare DEF with one spare fault each, and "
                                                 "cases.txt naming the fault that the spare check must report.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="folder of the copies")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.def_file).read_text()
    except OSError as error:
        print(f"spare bad DEFs: {arguments.def_file}: {error.strerror}")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for name, edit in CASES.items():
        try:
            bad, expected = edit(text)
        except (EditError, ValueError) as error:
            print(f"spare bad DEFs: {name}: {error}")
            return 1
        (out / f"{name}.def").write_text(bad)
        lines.append(f"{name} {expected}\n")
        print(f"{out / name}.def: {expected}")
    (out / "cases.txt").write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
