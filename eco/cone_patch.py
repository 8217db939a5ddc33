#!/usr/bin/env python3
"""Functional patch of a routed block from two synthesized netlists.

The endpoints whose fan-in cones differ between the old and the new netlist are found by comparing the
cones' structure, with registers, ports, macro pins and constants as leaves. The new cones of those endpoints
are written as a Tcl patch for the layout database. A gate of a new cone whose whole cone also exists in the
old netlist is not copied: its net is taken from the database by name, and the layout script checks that
the net is still driven by the same gate there.
"""
import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bB][01]+|\d+|\S")


def read_libraries(paths):
    directions = {}
    functions = {}
    formulas = {}
    pattern = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)"
                         r"|\bdirection\s*:\s*\"?(\w+)|\bfunction\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in pattern.finditer(text):
            if match.group(1) == "cell":
                cell = match.group(2).strip()
                directions.setdefault(cell, {})
                pin = None
            elif match.group(1) in ("pin", "bus"):
                pin = match.group(2).strip()
            elif cell is not None and pin is not None and match.group(3):
                directions[cell].setdefault(pin, match.group(3))
            elif cell is not None and pin is not None and match.group(4) is not None:
                expression = match.group(4).replace("!", " ~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
                formulas.setdefault(cell, {})[pin] = match.group(4)
    return directions, functions, formulas


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.widths = {}
        tokens = TOKEN.findall(re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text()))
        position = tokens.index(";") + 1
        while position < len(tokens) and tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "wire"):
                end = tokens.index(";", position)
                body = tokens[position + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in [token for token in body if token != ","]:
                    name = name.lstrip("\\")
                    if width:
                        self.widths[name] = width
                    if word != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = word
                position = end + 1
            elif word == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            else:
                master = word
                name = tokens[position + 1].lstrip("\\")
                end = position + 2
                depth = 0
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                    elif tokens[end] == ";" and depth == 0:
                        break
                    end += 1
                self.add_instance(master, name, tokens[position + 3:end - 1], directions)
                position = end + 1
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expand(self, tokens):
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
            elif re.fullmatch(r"\d*'[bB][01]+", token):
                nets.extend("const_" + bit for bit in token.split("'")[1][1:])
                index += 1
            elif index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] != "]":
                    raise SystemExit(f"part select of {token} is not handled")
                nets.append(f"{token.lstrip(chr(92))}[{tokens[index + 2]}]")
                index += 4
            else:
                nets.extend(self.bits(token.lstrip("\\")))
                index += 1
        return nets

    def add_instance(self, master, name, body, directions):
        if master not in directions:
            raise SystemExit(f"no Liberty cell {master} for {name}")
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = self.expand(body[index + 3:end])
                if pin not in directions[master]:
                    raise SystemExit(f"{master} has no pin {pin}")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if directions[master][base] == "output":
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads.setdefault(net, []).append(("cell", name, pin))


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return "_ASAP7_75t_" in master and not is_register(master)


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net.startswith("const_"):
            return ("const", net[6:])
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        master = self.netlist.instances[source[1]][0]
        if is_gate(master):
            return None
        return ("register" if is_register(master) else "macro", source[1], source[2])

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            _, name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = sorted((pin, input_net) for pin, input_net in pins.items()
                            if self.netlist.driver.get(input_net) != ("cell", name, pin) and pin != out_pin)
            waiting = [input_net for _, input_net in inputs if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = repr((master, out_pin, [(pin, self.memo[input_net]) for pin, input_net in inputs]))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Simulation:
    """Values of every net over random patterns of the leaves, as bit-parallel integers."""

    def __init__(self, netlist, cones, functions, width, seed):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        digest = hashlib.shake_256(repr((self.seed, leaf)).encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.cones.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            _, name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = {pin: input_net for pin, input_net in pins.items() if pin != out_pin
                      and self.netlist.driver.get(input_net) != ("cell", name, pin)}
            waiting = [input_net for input_net in inputs.values() if input_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions[master][out_pin]
            result = eval(function, {}, {pin: self.values[input_net] for pin, input_net in inputs.items()})
            self.values[current] = result & self.mask
            stack.pop()
        return self.values[net]


def smt_formula(text, operands):
    """A Liberty function as an SMT-LIB term: ! before *, ^ and +, with parentheses."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = disjunction()
            position += 1
            return inner
        return operands[token]

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] in ("*", "&", "^"):
            operator = "and" if tokens[position] in ("*", "&") else "xor"
            position += 1
            terms = [f"({operator} {terms[0]} {primary()})"] if operator == "xor" else terms + [primary()]
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def disjunction():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return disjunction()


class Proof:
    """Cones of both netlists as one SMT-LIB problem, leaves shared by name."""

    def __init__(self, formulas):
        self.formulas = formulas
        self.lines = ["(set-option :produce-models false)"]
        self.leaves = {}
        self.defined = set()

    def leaf(self, key):
        if key[0] == "const":
            return "true" if key[1] == "1" else "false"
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def define(self, tag, netlist, cones, net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"{tag}{re.sub(r'[^A-Za-z0-9_]', '_', current)}_{hashlib.sha1(current.encode()).hexdigest()[:8]}"
            if (tag, current) in self.defined:
                stack.pop()
                continue
            leaf = cones.leaf(current)
            if leaf is not None:
                self.lines.append(f"(define-fun {name} () Bool {self.leaf(leaf)})")
                self.defined.add((tag, current))
                stack.pop()
                continue
            _, cell, out_pin = netlist.driver[current]
            master, pins = netlist.instances[cell]
            inputs = {pin: input_net for pin, input_net in pins.items() if pin != out_pin
                      and netlist.driver.get(input_net) != ("cell", cell, pin)}
            waiting = [input_net for input_net in inputs.values() if (tag, input_net) not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            operands = {pin: self.name(tag, input_net) for pin, input_net in inputs.items()}
            self.lines.append(f"(define-fun {name} () Bool {smt_formula(self.formulas[master][out_pin], operands)})")
            self.defined.add((tag, current))
            stack.pop()
        return self.name(tag, net)

    @staticmethod
    def name(tag, net):
        return f"{tag}{re.sub(r'[^A-Za-z0-9_]', '_', net)}_{hashlib.sha1(net.encode()).hexdigest()[:8]}"


def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if is_gate(master):
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) != ("cell", name, pin):
                found[(name, pin)] = net
    for bit, direction in netlist.ports.items():
        if direction == "output":
            found[("port", bit)] = bit
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions, functions, formulas = read_libraries(arguments.liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    old_cones = Cones(old)
    new_cones = Cones(new)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        raise SystemExit(f"endpoints of the old netlist missing in the new one: {removed[:10]}")
    # An endpoint has changed where its value differs on some pattern. One that random patterns cannot tell
    # apart is taken as unchanged, and the equivalence of the patched layout with the new RTL shows it.
    old_values = Simulation(old, old_cones, functions, arguments.patterns, arguments.seed)
    new_values = Simulation(new, new_cones, functions, arguments.patterns, arguments.seed)
    changed = []
    undecided = []
    restructured = 0
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            changed.append(key)
        elif new_cones.signature(net) != old_cones.signature(old_ends[key]):
            if new_values.value(net) != old_values.value(old_ends[key]):
                changed.append(key)
            else:
                undecided.append(key)

    # the endpoints that patterns could not tell apart, proved one by one
    proof = Proof(formulas)
    for key in undecided:
        first = proof.define("o", old, old_cones, old_ends[key])
        second = proof.define("n", new, new_cones, new_ends[key])
        proof.lines.append(f"(push 1)(assert (not (= {first} {second})))(check-sat)(pop 1)")
    problem = Path(arguments.tcl).with_suffix(".smt2")
    problem.write_text("\n".join(proof.lines) + "\n")
    answer = subprocess.run([arguments.solver, "-smt2", str(problem)], capture_output=True, text=True)
    verdicts = answer.stdout.split()
    if answer.returncode != 0 or len(verdicts) != len(undecided) or set(verdicts) - {"sat", "unsat"}:
        raise SystemExit(f"the solver gave no verdict for every endpoint: {answer.stdout[-500:]} {answer.stderr[-500:]}")
    for key, verdict in zip(undecided, verdicts):
        if verdict == "sat":
            changed.append(key)
        else:
            restructured += 1
    changed.sort()
    new_registers = sorted({name for name, _ in changed
                            if name != "port" and name not in old.instances})
    for name, pin in changed:
        if name == "port" or name in new_registers:
            continue
        if not is_register(new.instances[name][0]):
            print(f"changed endpoint {name}/{pin} is not a register pin", file=sys.stderr)

    # nets of the old netlist by cone, for gates whose cone is unchanged
    old_by_signature = {}
    for net, source in old.driver.items():
        if source[0] == "cell" and is_gate(old.instances[source[1]][0]):
            old_by_signature.setdefault(old_cones.signature(net), (net, source[1]))

    # the new cones, down to leaves or to unchanged gates
    cells = {}
    nets = {}
    stack = [new_ends[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        leaf = new_cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] in new_registers:
                nets[net] = ("new",)
            elif leaf[0] in ("register", "macro"):
                nets[net] = (leaf[0], leaf[1], leaf[2])
            elif leaf[0] == "port":
                nets[net] = ("port", net)
            elif leaf[0] == "const":
                nets[net] = ("const", leaf[1])
            else:
                raise SystemExit(f"undriven net {net} in a changed cone")
            continue
        signature = new_cones.signature(net)
        if signature in old_by_signature:
            nets[net] = ("reuse",) + old_by_signature[signature]
            continue
        nets[net] = ("new",)
        name = new.driver[net][1]
        cells[name] = new.instances[name]
        stack.extend(pin_net for pin, pin_net in new.instances[name][1].items()
                     if new.driver.get(pin_net) != ("cell", name, pin))
    for name in new_registers:
        for pin, net in new.instances[name][1].items():
            if new.driver.get(net) == ("cell", name, pin):
                nets.setdefault(net, ("new",))

    # names in the database
    def net_name(net):
        return f"{arguments.prefix}_net_{net.strip('_')}" if nets[net][0] == "new" else None

    def tcl(text):
        return "{" + text + "}"

    lines = []
    lines.append("set eco_registers {")
    for name in new_registers:
        master, pins = new.instances[name]
        lines.append(f"  {tcl(name)} {tcl(master)}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name, (master, pins) in sorted(cells.items()):
        lines.append(f"  {tcl(arguments.prefix + '_' + name.strip('_'))} {tcl(master)}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net, kind in sorted(nets.items()):
        if kind[0] == "new":
            lines.append(f"  {tcl(net)} {{new {tcl(net_name(net))}}}")
        elif kind[0] in ("register", "macro"):
            lines.append(f"  {tcl(net)} {{pin {tcl(kind[1])} {kind[2]}}}")
        elif kind[0] == "reuse":
            lines.append(f"  {tcl(net)} {{reuse {tcl(kind[1])} {tcl(kind[2])}}}")
        elif kind[0] == "port":
            lines.append(f"  {tcl(net)} {{port {tcl(kind[1])}}}")
        else:
            lines.append(f"  {tcl(net)} {{const {kind[1]}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for name, (master, pins) in sorted(cells.items()):
        for pin, net in sorted(pins.items()):
            lines.append(f"  {tcl(arguments.prefix + '_' + name.strip('_'))} {pin} {tcl(net)}")
    for name in new_registers:
        for pin, net in sorted(new.instances[name][1].items()):
            if net in nets:
                lines.append(f"  {tcl(name)} {pin} {tcl(net)}")
    for name, pin in changed:
        if name != "port" and name not in new_registers:
            lines.append(f"  {tcl(name)} {pin} {tcl(new_ends[(name, pin)])}")
    lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    report = [f"endpoints {len(new_ends)}, restructured and proved equal {restructured}",
              f"changed endpoints {len(changed)}"]
    report += [f"  {name}/{pin}" + (" (new register)" if name in new_registers else "") for name, pin in changed]
    report.append(f"gates copied {len(cells)}")
    report += [f"  {name} {master}" for name, (master, _) in sorted(cells.items())]
    kinds = {}
    for kind in nets.values():
        kinds[kind[0]] = kinds.get(kind[0], 0) + 1
    report.append("nets by kind " + " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(changed) + 2]))
    print(f"gates copied {len(cells)}")


if __name__ == "__main__":
    sys.exit(main())
