#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MARKER = "1111111100000000"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(ValueError):
    def __init__(self, message, flops):
        super().__init__(message)
        self.flops = flops


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.parent = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second


class Instance:
    def __init__(self, kind, name, connections):
        self.kind = kind
        self.name = name.lstrip("\\")
        self.connections = connections


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                width = self.range()
                while True:
                    name = self.take()
                    if width is not None:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                if self.peek() == "#":
                    depth = 0
                    while True:
                        token = self.take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(keyword, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        modules.update(Parser(TOKEN.findall(text)).modules())
    return modules


def read_cell_outputs():
    outputs = {}
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")):
        name = None
        for line in path.read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\b", line)
            if match:
                name = match.group(1)
                outputs[name] = set()
            match = re.match(r"\s*output\s+(.*);", line)
            if match and name:
                outputs[name] |= {pin.strip() for pin in match.group(1).split(",")}
    return outputs


def read_macro_outputs():
    outputs = {}
    for path in sorted((ROOT / "rtl/macros").glob("*.sv")):
        text = path.read_text()
        match = re.search(r"module\s+(\w+)", text)
        outputs[match.group(1)] = set(re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    return outputs


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.cell_outputs = read_cell_outputs()
        self.macro_outputs = read_macro_outputs()
        self.drivers = {}
        self.inputs = {}
        for module in modules.values():
            self.index(module)

    def cell_kind(self, kind):
        return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", kind)

    def pin_bits(self, instance, pin):
        child = self.modules.get(instance.kind)
        if child is None:
            return [pin] if len(instance.connections[pin]) == 1 else \
                [f"{pin}[{index}]" for index in range(len(instance.connections[pin]) - 1, -1, -1)]
        return child.bits(pin)

    def is_output(self, instance, pin):
        child = self.modules.get(instance.kind)
        if child is not None:
            return child.directions.get(pin) == "output"
        if instance.kind in self.macro_outputs:
            return pin in self.macro_outputs[instance.kind]
        return pin in self.cell_outputs.get(self.cell_kind(instance.kind), ())

    def index(self, module):
        drivers = {}
        for instance in module.instances:
            for pin, nets in instance.connections.items():
                if not self.is_output(instance, pin):
                    continue
                for pin_bit, net in zip(self.pin_bits(instance, pin), nets):
                    drivers[module.find(net)] = (instance, pin_bit)
        inputs = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    inputs[module.find(bit)] = bit
        self.drivers[module.name] = drivers
        self.inputs[module.name] = inputs

    def flops(self, prefix, module_name=None, path=""):
        module = self.modules[module_name or self.top]
        flops = []
        for instance in module.instances:
            if instance.kind in self.modules:
                flops += self.flops(prefix, instance.kind, f"{path}{instance.name}/")
            elif instance.kind.startswith(prefix):
                flops.append(path + instance.name)
        return flops

    def trace(self, port_bit):
        module = self.modules[self.top]
        stack = []
        path = ""
        net = module.find(port_bit)
        flops = []
        inversions = 0
        reader = port_bit
        seen = set()
        while True:
            where = f"{path}{net}"
            if where in seen:
                raise ChainError(f"loop at {where}", flops)
            seen.add(where)
            if net.startswith("const"):
                raise ChainError(f"{reader} tied to {net[-1]}", flops)
            if net in self.inputs[module.name]:
                port = self.inputs[module.name][net]
                if not stack:
                    return port, flops, inversions
                module, path, instance = stack.pop()
                bits = dict(zip(self.pin_bits(instance, port.split("[")[0]),
                                instance.connections[port.split("[")[0]]))
                net = module.find(bits[port])
                continue
            if net not in self.drivers[module.name]:
                raise ChainError(f"{reader} undriven (net {where})", flops)
            instance, pin = self.drivers[module.name][net]
            if instance.kind in self.modules:
                stack.append((module, path, instance))
                path = f"{path}{instance.name}/"
                module = self.modules[instance.kind]
                net = module.find(pin)
                continue
            kind = self.cell_kind(instance.kind)
            if re.match(r"(BUF|HB\d)", kind):
                next_pin = "A"
            elif re.match(r"(INV|CKINV)", kind):
                next_pin = "A"
                inversions += 1
            elif kind.startswith("SDF") and pin == "QN":
                next_pin = "SI"
                inversions += 1
                flops.append(path + instance.name)
            elif kind.startswith("TIE"):
                raise ChainError(f"tied by {path}{instance.name} ({instance.kind})", flops)
            else:
                raise ChainError(f"passes {path}{instance.name} ({instance.kind}) at pin {pin}", flops)
            reader = f"{path}{instance.name}/{next_pin}"
            nets = instance.connections.get(next_pin, [])
            if not nets:
                raise ChainError(f"{reader} open", flops)
            net = module.find(nets[0])


def register_name(flop):
    return flop.split("$")[0]


# Each register that an ECO added either lies on one chain, which is then one flop longer than in the layout
# the ECO started from, or stays a plain flop. Every other chain keeps its length.
def compare_chains(chain_flops, reference_lengths, added, scan_flops, plain_flops):
    notes = []
    failures = []
    if len(chain_flops) != len(reference_lengths):
        failures.append(f"{len(chain_flops)} chains, the reference has {len(reference_lengths)}")
    expected = dict(reference_lengths)
    for register in added:
        on_chains = [(chain, flops.index(flop), flop) for chain, flops in sorted(chain_flops.items())
                     for flop in flops if register_name(flop) == register]
        plain = [flop for flop in plain_flops if register_name(flop) == register]
        loose = [flop for flop in scan_flops if register_name(flop) == register
                 and not any(flop == name for _, _, name in on_chains)]
        if len(on_chains) + len(plain) + len(loose) > 1:
            failures.append(f"{register}: {len(on_chains) + len(plain) + len(loose)} flops of that name")
        elif on_chains:
            chain, position, _ = on_chains[0]
            expected[chain] = expected.get(chain, 0) + 1
            length = len(chain_flops[chain])
            notes.append(f"{register} is scanned: flop {length - position} of {length} from scan_in[{chain}], "
                         f"so chain {chain} is one flop longer than in the reference")
        elif plain:
            notes.append(f"{register} is not scanned: a plain flop on no chain")
        elif loose:
            failures.append(f"{register} is a scan flop on no chain")
        else:
            notes.append(f"{register} is not in the netlist")
    for chain in sorted(chain_flops):
        length = len(chain_flops[chain])
        if chain not in expected:
            failures.append(f"chain {chain} has no counterpart in the reference")
        elif length != expected[chain]:
            failures.append(f"chain {chain} has {length} flops, expected {expected[chain]} "
                            f"(reference {reference_lengths[chain]})")
    matched = sum(1 for chain in chain_flops if len(chain_flops[chain]) == expected.get(chain))
    notes.append(f"{matched} of {len(chain_flops)} chains as long as expected from the reference")
    return notes, failures


def trace_lengths(design, chains):
    lengths = {}
    for chain in range(chains):
        source, flops, _ = design.trace(f"scan_out[{chain}]")
        if source != f"scan_in[{chain}]":
            raise ChainError(f"chain {chain} starts at {source}", flops)
        lengths[chain] = len(flops)
    return lengths


def pattern(length, seed):
    # no run of eight equal bits, so the marker and its inverse appear nowhere in the pattern
    generator = random.Random(seed)
    bits = []
    for _ in range(length):
        bit = generator.choice("01")
        if len(bits) >= 7 and all(previous == bit for previous in bits[-7:]):
            bit = "1" if bit == "0" else "0"
        bits.append(bit)
    return "".join(bits)


def write_bench(path, module, chains, clocks, period, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    lines.append(f"  logic [{chains - 1}:0] scan_in;")
    lines.append(f"  wire [{chains - 1}:0] scan_out;")
    lines.append(f"  logic [{chains - 1}:0] stream [{cycles}];")
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    connections = []
    for port in module.ports:
        if port in ("scan_in", "scan_out") or port in clocks:
            connections.append(f".{port}({port})")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif module.directions[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    half = period / 2
    lines += [
        "",
        "  initial begin",
        "    string stream_file;",
        "    string log_file;",
        "    int log;",
        "    void'($value$plusargs(\"stream=%s\", stream_file));",
        "    void'($value$plusargs(\"log=%s\", log_file));",
        "    $readmemb(stream_file, stream);",
        "    log = $fopen(log_file, \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stream[cycle];",
        f"      #{half - 1};",
        "      $fwrite(log, \"%b\\n\", scan_out);",
        "      #1;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+", help="the top netlist first, then the netlists of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the bench, the stream and the log")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--clock", action="append", help="clock ports, clk and pclk where present by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference", help="top netlist of the layout that an ECO started from, with the same blocks")
    parser.add_argument("--added", action="append", default=[],
                        help="register that the ECO added, which may join a chain or stay unscanned")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    blocks = read_netlists(arguments.netlists[1:])
    design = Design({**blocks, **read_netlists(arguments.netlists[:1])}, arguments.top)
    module = design.modules[arguments.top]
    chains = len(module.bits("scan_out"))
    clocks = arguments.clock or [port for port in ("clk", "pclk") if port in module.directions]

    # chain order from the netlist
    failures = {}
    traced = {}
    on_chains = []
    chain_flops = {}
    for chain in range(chains):
        try:
            source, flops, inversions = design.trace(f"scan_out[{chain}]")
        except ChainError as error:
            failures[chain] = f"not traced: {error}"
            on_chains += error.flops
            continue
        on_chains += flops
        chain_flops[chain] = flops
        if source != f"scan_in[{chain}]":
            failures[chain] = f"starts at {source}"
        elif not flops:
            failures[chain] = "has no flops"
        else:
            traced[chain] = (len(flops), inversions % 2)
        print(f"chain {chain}: {len(flops)} flops from {source}, {inversions} inversions")

    # every scan flop on exactly one chain
    scan_flops = design.flops("SDF")
    off_chains = set(scan_flops) - set(on_chains)
    repeated = len(on_chains) - len(set(on_chains))
    print(f"{len(scan_flops)} scan flops, {len(off_chains)} on no chain, {repeated} on more than one")
    plain_flops = design.flops("DFF")
    if plain_flops:
        print(f"{len(plain_flops)} plain flops, among them {', '.join(sorted(plain_flops)[:3])}")

    # lengths against the reference layout
    reference_failures = []
    if arguments.reference:
        reference = Design({**blocks, **read_netlists([arguments.reference])}, arguments.top)
        try:
            reference_lengths = trace_lengths(reference, len(reference.modules[arguments.top].bits("scan_out")))
        except ChainError as error:
            reference_failures.append(f"reference {arguments.reference} not traced: {error}")
        else:
            print(f"reference {arguments.reference}: {sum(reference_lengths.values())} flops on "
                  f"{len(reference_lengths)} chains")
            if len(chain_flops) == chains:
                notes, reference_failures = compare_chains(chain_flops, reference_lengths, arguments.added,
                                                           scan_flops, plain_flops)
                for note in notes:
                    print(f"NOTE {note}")
            else:
                reference_failures.append("chains not all traced, so not compared with the reference")
    elif arguments.added:
        reference_failures.append("--added needs --reference")

    # stream: pattern of chain length, marker, then zeros
    streams = {}
    for chain in range(chains):
        length = traced.get(chain, (0, 0))[0]
        streams[chain] = pattern(length, arguments.seed * 1000 + chain) + MARKER
    cycles = 4 + max((2 * length + len(MARKER) for length, _ in traced.values()), default=0)
    rows = []
    for cycle in range(cycles):
        row = ""
        for chain in reversed(range(chains)):
            stream = streams[chain]
            row += stream[cycle] if cycle < len(stream) else "0"
        rows.append(row)
    stream_file = work / "stream.mem"
    stream_file.write_text("\n".join(rows) + "\n")
    write_bench(work / "scan_shift_tb.sv", module, chains, clocks, arguments.period, cycles)

    # shift simulation
    log_file = work / "scan_out.txt"
    if log_file.exists():
        log_file.unlink()
    netlists = [str(Path(netlist).resolve()) for netlist in arguments.netlists]
    command = [str(ROOT / "tools/scan_shift_sim.sh"), str(work.resolve()), *netlists,
               f"+stream={stream_file.resolve()}", f"+log={log_file.resolve()}"]
    with open(work / "simulation.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    observed = log_file.read_text().split() if log_file.exists() else []
    if status != 0 or len(observed) != cycles:
        print(f"FAIL: simulation exit {status}, {len(observed)} of {cycles} cycles logged (see {work}/simulation.log)")
        for chain in range(chains):
            failures.setdefault(chain, "not simulated")

    # compare each chain's output with its own input, delayed by its length
    for chain, (length, parity) in traced.items():
        if chain in failures:
            continue
        output = "".join(row[chains - 1 - chain] for row in observed)
        expected = streams[chain]
        if parity:
            expected = expected.translate(str.maketrans("01", "10"))
        if output[length:length + len(expected)] != expected:
            marker = expected[length:]
            seen = output.find(marker)
            inverse = output.find(marker.translate(str.maketrans("01", "10")))
            if seen >= 0:
                failures[chain] = f"marker after {seen - length} shifts, expected {length}"
            elif inverse >= 0:
                failures[chain] = f"marker after {inverse - length} shifts with the wrong polarity, expected {length}"
            else:
                failures[chain] = "marker never seen"

    for chain in range(chains):
        if chain in failures:
            print(f"FAIL chain {chain}: {failures[chain]}")
        else:
            length, parity = traced[chain]
            print(f"PASS chain {chain}: pattern out after {length} shifts, {'inverted' if parity else 'true'}")
    print(f"{chains - len(failures)} passed, {len(failures)} failed")
    if off_chains:
        print(f"FAIL: {len(off_chains)} scan flops on no chain, among them {', '.join(sorted(off_chains)[:3])}")
    if repeated:
        print(f"FAIL: {repeated} scan flops on more than one chain")
    for failure in reference_failures:
        print(f"FAIL: {failure}")
    sys.exit(1 if failures or off_chains or repeated or reference_failures else 0)


if __name__ == "__main__":
    main()
