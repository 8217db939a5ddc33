#!/usr/bin/env python3
"""Design the metal-only change of release 1.3 on the base's routed netlist.

Every signal that the change taps is found by its function over the registers that it depends on, every new
gate is a spare of the base, and the result is a list of pin connections for the layout script.
"""
import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF)")


def read_liberty(paths):
    """Cell name -> {pin: (direction, function)}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            name = match.group(1)
            body_start = text.index("{", match.end())
            depth = 0
            for index in range(body_start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[body_start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", segment.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            # bus pins of macros
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                segment = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                pins[bus.group(1)] = (direction.group(1) if direction else "", None)
            cells.setdefault(name, pins)
    return cells


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}) of the flat top module."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+rtu_top\b(.*?)\bendmodule", text, re.S).group(1)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in statement.finditer(module):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_positions(path):
    positions = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("-"):
            fields = line.split()
            name = fields[1].replace("\\", "")
            if "(" in fields:
                index = fields.index("(")
                positions[name] = (int(fields[index + 1]) / 1000.0, int(fields[index + 2]) / 1000.0)
    return positions


class Netlist:
    def __init__(self, instances, library):
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                direction = library.get(cell, {}).get(pin, ("", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.support_memo = {}

    def is_register(self, name):
        return bool(REGISTER.match(self.instances[name][0]))

    def is_gate(self, net):
        if net not in self.driver:
            return False
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        return not self.is_register(name) and self.library[cell][pin][1] is not None

    def support(self, net, limit=24):
        """Leaf nets (register outputs, macro outputs, ports) of a net's cone, or None past the limit."""
        if net in self.support_memo:
            return self.support_memo[net]
        if not self.is_gate(net):
            result = frozenset([net])
        else:
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            leaves = set()
            result = None
            for pin, source in pins.items():
                if self.library[cell].get(pin, ("", None))[0] != "input":
                    continue
                sub = self.support(source, limit)
                if sub is None:
                    break
                leaves |= sub
                if len(leaves) > limit:
                    break
            else:
                result = frozenset(leaves)
        self.support_memo[net] = result
        return result

    def evaluate(self, net, values, mask, memo):
        """Bit-parallel value of a net for the given leaf values."""
        if net in memo:
            return memo[net]
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        expression = self.library[cell][pin][1].strip()
        if expression in ("0", "1"):
            return mask if expression == "1" else 0
        inputs = {p: self.evaluate(n, values, mask, memo) for p, n in pins.items()
                  if self.library[cell].get(p, ("", None))[0] == "input"}
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        result = eval(python, {}, inputs) & mask
        memo[net] = result
        return result

    def table(self, net, leaves):
        """Truth table of a net over an ordered list of leaves."""
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            values[leaf] = pattern
        return self.evaluate(net, values, mask, {})


def expected_table(function, count):
    size = 1 << count
    result = 0
    for row in range(size):
        if function([(row >> index) & 1 for index in range(count)]):
            result |= 1 << row
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    missing = sorted({cell for cell, _ in instances.values() if cell not in library
                      and not cell.startswith(("TAPCELL", "FILLER", "DECAP"))})
    if missing:
        sys.exit("metal patch: no Liberty for " + ", ".join(missing))
    netlist = Netlist(instances, library)
    positions = read_positions(arguments.def_file)

    def place(name):
        if name in positions:
            return positions[name]
        sys.exit(f"metal patch: {name} has no place")
    report = open(arguments.report, "w")

    def register(pattern):
        found = [name for name in instances if re.fullmatch(pattern, name) and netlist.is_register(name)]
        if len(found) != 1:
            sys.exit(f"metal patch: {len(found)} registers match {pattern}")
        return found[0]

    def output_net(name):
        cell, pins = instances[name]
        for pin, net in pins.items():
            if library[cell].get(pin, ("", None))[0] == "output":
                return net
        sys.exit(f"metal patch: {name} drives nothing")

    # register outputs are QN, the complement of the register's value
    def inverted(pattern):
        return output_net(register(pattern))

    def find(label, leaves, function):
        """The net whose cone over exactly these leaves computes the function; the one with most loads wins."""
        want = expected_table(function, len(leaves))
        leaf_set = frozenset(leaves)
        matches = [net for net in netlist.driver if netlist.is_gate(net) and netlist.support(net) == leaf_set
                   and netlist.table(net, leaves) == want]
        if not matches:
            sys.exit(f"metal patch: no net computes {label}")
        best = max(matches, key=lambda net: (len(netlist.loads[net]), net))
        report.write(f"tap {label:28s} {best} ({len(netlist.loads[best])} loads, {len(matches)} candidates)\n")
        return best

    address = [inverted(rf"u_apb_bridge\.paddr_port_reg\[{bit}\].*") for bit in range(12)]
    request_synced = inverted(r"u_apb_bridge\.u_request_sync\.data_out.*")
    request_seen = inverted(r"u_apb_bridge\.request_seen.*")
    reset_state = inverted(r"u_core_reset_sync\.reset_n_out.*")
    write_held = inverted(r"u_apb_bridge\.pwrite_port_reg.*")
    data_held = inverted(r"u_apb_bridge\.pwdata_port_reg\[0\].*")

    # taps (leaf values are QN: 1 means the register holds 0)
    core_reset = reset_state
    strobe = find("access strobe", [request_synced, request_seen, reset_state],
                  lambda v: (not v[0]) and v[1] and (not v[2]))
    write_strobe = find("write strobe", [request_synced, request_seen, reset_state, write_held],
                        lambda v: (not v[0]) and v[1] and (not v[2]) and (not v[3]))
    low_bits = [address[0], address[1], address[8], address[9], address[10], address[11]]
    address_low = find("address bits 1:0 and 11:8 zero", low_bits, lambda v: all(v))
    write_data = find("write data bit 0", [data_held], lambda v: not v[0])

    # the flop that becomes COUNT_FREEZE, and the spares
    spares = defaultdict(list)
    clusters = {}
    for line in open(arguments.spares).read().splitlines()[1:]:
        cluster, zone, x, y, _ = line.split()
        clusters[int(cluster)] = (zone, float(x), float(y))
    for name, (cell, pins) in instances.items():
        match = re.fullmatch(r"spare_c(\d+)_([a-z]+)(\d+)", name)
        if match and match.group(2) not in ("tiehi", "tielo"):
            spares[match.group(2)].append(name)
    if not spares:
        sys.exit("metal patch: the netlist holds no spares")

    # counter entries
    # Each counter's cone is cut where its event register's signals enter the gates that feed that counter alone.
    counters = {
        "test_count": r"u_feeder\.req_valid_port_reg.*",
        "hit_count": r"u_result_collect\.hit_flag_port_reg.*",
        "launch_count": r"u_feeder\.ray_valid_port_reg.*",
        "fill_count": r"u_feeder\.tri_valid_port_reg.*",
    }
    reach_memo = {}

    def reached(net):
        """Registers and macros that a net reaches through gates."""
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = frozenset()
        result = set()
        for name, pin in netlist.loads[net]:
            cell, pins = instances[name]
            if netlist.is_register(name) or cell not in library or not any(
                    direction == "output" and function for direction, function in library[cell].values()):
                result.add(name)
                continue
            for p, n in pins.items():
                if library[cell].get(p, ("", None))[0] == "output":
                    result |= reached(n)
        reach_memo[net] = frozenset(result)
        return reach_memo[net]

    def classify(counter, net, event):
        """How a net depends on the event: 'and' if it is 0 whenever the event is 0, 'or' if it is 1 then."""
        leaves = netlist.support(net)
        if leaves is None:
            sys.exit(f"metal patch: {counter} cone net {net} depends on too many registers to classify")
        leaves = sorted(leaves)
        position = leaves.index(event)
        table = netlist.table(net, leaves)
        size = 1 << len(leaves)
        # the event register holds 0 where its QN leaf is 1
        values_off = {table >> row & 1 for row in range(size) if row >> position & 1}
        kind = {frozenset([0]): "and", frozenset([1]): "or"}.get(frozenset(values_off))
        complement = None
        candidates = list(leaves) if len(leaves) == 1 else []
        candidates += [other for other in netlist.driver if netlist.is_gate(other)
                       and netlist.support(other) == frozenset(leaves)]
        for candidate in candidates:
            if candidate != net and netlist.table(candidate, leaves) == (~table & ((1 << size) - 1)):
                complement = candidate
                break
        return kind, complement

    counter_centre = {}
    entries = []
    for counter, event_pattern in counters.items():
        flops = {name for name in instances if name.startswith(f"u_regs.{counter}[") and netlist.is_register(name)}
        counter_centre[counter] = (sum(positions[f][0] for f in flops) / len(flops),
                                   sum(positions[f][1] for f in flops) / len(flops))
        event = inverted(event_pattern)
        cone = set()
        boundary = set()
        stack = [instances[flop][1]["D"] for flop in flops]
        while stack:
            net = stack.pop()
            if not netlist.is_gate(net) or not reached(net) <= flops:
                boundary.add(net)
                continue
            gate = netlist.driver[net][0]
            if gate in cone:
                continue
            cone.add(gate)
            cell, pins = instances[gate]
            stack.extend(n for p, n in pins.items() if library[cell].get(p, ("", None))[0] == "input")
        inputs_of_event = [net for net in sorted(boundary) if event in (netlist.support(net) or [event])]
        flop_inputs = {instances[flop][1]["D"] for flop in flops}

        def forward(net, blocked):
            """Whether the event, entering at this net, reaches a counter flop without passing the blocked net."""
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current == blocked or current in seen:
                    continue
                seen.add(current)
                if current in flop_inputs:
                    return True, seen
                for gate, pin in netlist.loads[current]:
                    if gate in cone:
                        stack.extend(n for p, n in instances[gate][1].items()
                                     if library[instances[gate][0]].get(p, ("", None))[0] == "output")
            return False, seen

        # one net that every path of the event into the counter passes, the nearest to the counter, if it exists
        reachable = set()
        for net in inputs_of_event:
            reachable |= forward(net, None)[1]
        cuts = []
        for net in sorted(reachable):
            if net in flop_inputs or net not in netlist.driver:
                continue
            if any(forward(entry, net)[0] for entry in inputs_of_event if entry != net):
                continue
            kind, complement = classify(counter, net, event)
            if kind:
                where = positions[netlist.driver[net][0]]
                cuts.append((math.dist(where, counter_centre[counter]), net, kind, complement))
        if cuts:
            _, net, kind, complement = min(cuts)
            chosen_nets = [(net, kind, complement)]
        else:
            chosen_nets = []
            for net in inputs_of_event:
                kind, complement = classify(counter, net, event)
                if not kind:
                    sys.exit(f"metal patch: {counter} entry {net} is neither 0 nor 1 while its event is 0")
                chosen_nets.append((net, kind, complement))
        for net, kind, complement in chosen_nets:
            loads = [(gate, pin) for gate, pin in netlist.loads[net] if gate in cone]
            entries.append((counter, net, kind, complement, loads))
            report.write(f"cut {counter:13s} {net:12s} {kind:3s} loads {len(loads):3d} complement {complement}, "
                         f"{len(cuts)} single cuts: " + " ".join(f"{gate}/{pin}" for gate, pin in loads[:4])
                         + (" ..." if len(loads) > 4 else "") + "\n")

    # the new logic
    # Gates are (label, type, inputs, output); an input is a tapped net or another gate's label.
    gates = [
        ("x1", "nand", [address_low, address[2]]),
        ("x2", "nand", [address[3], address[4]]),
        ("x3", "nand", [address[6], address[7]]),
        ("common", "nor", ["x1", "x2"]),
        ("bit5", "nor", ["x3", address[5]]),
        ("select_n", "nand", ["common", "bit5"]),
        ("select", "inv", ["select_n"]),
        ("write_n", "nand", [write_strobe, "select"]),
        ("write", "inv", ["write_n"]),
        ("freeze", "inv", ["@freeze_q"]),
        ("hold_n", "aoi", ["write", write_data, "write_n", "freeze"]),
        ("freeze_d", "nor", ["hold_n", core_reset]),
        ("error_keep", "nand", [strobe, "select"]),
        ("error_n", "nand", ["@error_old", "error_keep"]),
        ("error_d", "inv", ["error_n"]),
        ("read_n", "nand", [strobe, write_held]),
        ("read_low", "nor", ["x3", "read_n"]),
        ("read_hit_n", "nand", ["common", "read_low"]),
        ("frozen_bit5", "nor", [address[5], "freeze"]),
        ("data_old_n", "inv", ["@data_old"]),
        ("data_d", "oai", ["data_old_n", "data_old_n", "read_hit_n", "frozen_bit5"]),
    ]
    # The register's output already drives its scan link, so the change loads it with one buffer alone.
    gates.insert(0, ("freeze_q_buffer", "buf", ["@freeze_q"]))
    for index, (counter, net, kind, complement, loads) in enumerate(entries):
        label = f"{counter}_{index}"
        # A complement far from the cut would hang a long wire on a net of the base; the cut net itself
        # already reaches its loads.
        if complement and complement in netlist.driver:
            loads_centre = (sum(place(gate)[0] for gate, _ in loads) / len(loads),
                            sum(place(gate)[1] for gate, _ in loads) / len(loads))
            if math.dist(place(netlist.driver[complement][0]), loads_centre) > 40:
                complement = None
        if kind == "and" and complement:
            gates.append((label, "nor", [complement, "freeze"]))
        elif kind == "or" and complement:
            gates.append((label, "nand", [complement, "@freeze_q"]))
        elif kind == "and":
            gates.append((label + "_n", "nand", [net, "@freeze_q"]))
            gates.append((label, "inv", [label + "_n"]))
        else:
            gates.append((label + "_n", "nor", [net, "freeze"]))
            gates.append((label, "inv", [label + "_n"]))

    gates = [(label, kind, inputs if label == "freeze_q_buffer" else
              ["freeze_q_buffer" if source == "@freeze_q" else source for source in inputs])
             for label, kind, inputs in gates]
    error_flop = register(r"u_apb_bridge\.response_error.*")
    data_flop = register(r"u_apb_bridge\.response_data\[0\].*")
    sinks = {"freeze_d": [], "error_d": [(error_flop, "D")], "data_d": [(data_flop, "D")]}
    for index, (counter, net, kind, complement, loads) in enumerate(entries):
        sinks[f"{counter}_{index}"] = loads

    # spares nearest the loads, outputs first
    chosen = {}
    used = set()
    consumers = defaultdict(list)
    for label, kind, inputs in gates:
        for source in inputs:
            consumers[source].append(label)

    freeze_flop = None
    counter_loads = [place(gate) for counter in counters for gate, _ in
                     [(name, "D") for name in instances if name.startswith(f"u_regs.{counter}[")]]
    target = (sum(x for x, _ in counter_loads) / len(counter_loads), sum(y for _, y in counter_loads) / len(counter_loads))
    freeze_flop = min(spares["flop"], key=lambda name: math.dist(place(name), target))
    used.add(freeze_flop)
    chosen["@freeze_q"] = freeze_flop
    sinks["freeze_d"] = [(freeze_flop, "D")]

    def centre(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    for label, kind, inputs in reversed(gates):
        points = [place(gate) for gate, _ in sinks.get(label, [])]
        points += [place(chosen[user]) for user in consumers[label] if user in chosen]
        # a gate whose loads spread wide sits by its sources, as a driver of a long net would
        sources = []
        for source in inputs:
            if source == "@freeze_q":
                sources.append(place(freeze_flop))
            elif source == "@error_old":
                sources.append(place(netlist.driver[instances[error_flop][1]["D"]][0]))
            elif source == "@data_old":
                sources.append(place(netlist.driver[instances[data_flop][1]["D"]][0]))
            elif source in netlist.driver:
                sources.append(place(netlist.driver[source][0]))
        if points and sources and max(math.dist(centre(points), point) for point in points) > 50:
            points = [centre(sources)]
        if not points:
            sys.exit(f"metal patch: gate {label} has no load")
        goal = centre(points)
        candidates = [name for name in spares[kind] if name not in used]
        if not candidates:
            sys.exit(f"metal patch: no spare {kind} left for {label}")
        best = min(candidates, key=lambda name: math.dist(place(name), goal))
        used.add(best)
        chosen[label] = best

    # the freeze value to far gates
    # Spares drive weakly, so the register's output reaches a gate more than 60 um from it over a chain of spare
    # buffers about 80 um apart, and a far gate that needs the true value gets an inverter beside it.
    reach = 60.0
    step = 80.0
    origin = place(chosen["freeze_q_buffer"])
    trunk = [("freeze_q_buffer", origin)]
    far = [label for label, kind, inputs in gates if label != "freeze"
           and any(source in ("freeze", "freeze_q_buffer") for source in inputs)
           and math.dist(place(chosen[label]), origin) > reach]
    far.sort(key=lambda label: math.dist(place(chosen[label]), origin))
    local_inverters = {}
    extra = []
    rewired = {}
    for label in far:
        spot = place(chosen[label])
        node, where = min(trunk, key=lambda item: math.dist(item[1], spot))
        while math.dist(where, spot) > reach:
            distance = math.dist(where, spot)
            fraction = min(1.0, step / distance)
            waypoint = (where[0] + (spot[0] - where[0]) * fraction, where[1] + (spot[1] - where[1]) * fraction)
            candidates = [name for name in spares["buf"] if name not in used
                          and math.dist(place(name), spot) < distance - 30]
            if not candidates:
                sys.exit(f"metal patch: no spare buffer on the way to {label}")
            buffer = min(candidates, key=lambda name: math.dist(place(name), waypoint))
            used.add(buffer)
            previous = node
            node = f"freeze_trunk{len(trunk)}"
            where = place(buffer)
            extra.append((node, "buf", [previous]))
            chosen[node] = buffer
            trunk.append((node, where))
        inputs = dict((g[0], g[2]) for g in gates)[label]
        changed = []
        for source in inputs:
            if source == "freeze_q_buffer":
                changed.append(node)
            elif source == "freeze":
                if node not in local_inverters:
                    candidates = [name for name in spares["inv"] if name not in used]
                    inverter = min(candidates, key=lambda name: math.dist(place(name), spot))
                    used.add(inverter)
                    local_inverters[node] = f"freeze_local{len(local_inverters)}"
                    extra.append((local_inverters[node], "inv", [node]))
                    chosen[local_inverters[node]] = inverter
                changed.append(local_inverters[node])
            else:
                changed.append(source)
        rewired[label] = changed
    gates = [(label, kind, rewired.get(label, inputs)) for label, kind, inputs in gates] + extra
    consumers = defaultdict(list)
    for label, kind, inputs in gates:
        for source in inputs:
            consumers[source].append(label)

    # the true value now serves only the near gates, so its inverter moves to them
    used.discard(chosen["freeze"])
    goal = centre([place(chosen[user]) for user in consumers["freeze"]])
    chosen["freeze"] = min((name for name in spares["inv"] if name not in used),
                           key=lambda name: math.dist(place(name), goal))
    used.add(chosen["freeze"])

    # nets
    pins_of = {"inv": ["A"], "buf": ["A"], "nand": ["A", "B"], "nor": ["A", "B"], "aoi": ["A1", "A2", "B1", "B2"],
               "oai": ["A1", "A2", "B1", "B2"]}
    error_old = instances[error_flop][1]["D"]
    data_old = instances[data_flop][1]["D"]
    freeze_q = output_net(freeze_flop)
    named = {"@freeze_q": freeze_q, "@error_old": error_old, "@data_old": data_old}
    output_name = {label: f"metal_{label}" for label, _, _ in gates}
    commands = []
    for label, kind, inputs in gates:
        spare = chosen[label]
        for pin, source in zip(pins_of[kind], inputs):
            net = named.get(source) or output_name.get(source) or source
            commands.append(("connect", spare, pin, net))
        commands.append(("connect", spare, "Y", output_name[label]))
        for gate, pin in sinks.get(label, []):
            commands.append(("connect", gate, pin, output_name[label]))

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# generated by eco/metal_patch.py from the base's routed netlist; do not edit\n")
        tcl.write(f"set metal_freeze_flop {{{freeze_flop}}}\n")
        tcl.write("set metal_connections {\n")
        for _, instance, pin, net in commands:
            tcl.write(f"  {{{instance}}} {pin} {{{net}}}\n")
        tcl.write("}\n")

    report.write(f"\nfreeze flop {freeze_flop} at {place(freeze_flop)[0]:.2f} {place(freeze_flop)[1]:.2f} um\n")
    report.write(f"{'gate':22s} {'spare':22s} {'type':5s} {'distance to loads':>18s}\n")
    for label, kind, inputs in gates:
        spare = chosen[label]
        points = [place(gate) for gate, _ in sinks.get(label, [])] + [place(chosen[user]) for user in consumers[label]]
        distance = max(math.dist(place(spare), point) for point in points)
        report.write(f"{label:22s} {spare:22s} {kind:5s} {distance:15.1f} um\n")
    report.write(f"\ngates {len(gates)}, flops 1, connections {len(commands)}\n")
    report.close()


if __name__ == "__main__":
    main()
