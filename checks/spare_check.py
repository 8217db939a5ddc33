#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TIES = {"high": ("tiehi", "TIEHIx1_ASAP7_75t_L", "H"), "low": ("tielo", "TIELOx1_ASAP7_75t_L", "L")}
APB_FLOP = ("SDFHx1_ASAP7_75t_L", "apbflop", 1)
CORE_CLOCK = "clk"
APB_CLOCK = "pclk"
SCAN_ENABLE = "scan_en"
HIGH_INPUTS = re.compile(r"^(NAND|OAI)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE_NAME = re.compile(r"^spare_c(\d+)_")
CHAIN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
ESCAPE = re.compile(r"\\(.)")
ASSIGNMENT = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|\+=|=)\s*(.*)$")

USAGE_NOTES = """\
apbflop rule: a cluster holds spare_c<k>_apbflop0 (SDFHx1_ASAP7_75t_L on pclk) exactly when its zone is a pclk
zone and the cluster is among the first N clusters of that zone in the table's cluster order, as the placement
script assigns them. The pclk zones and their N come from SPARE_ZONES in the settings file (fourth field of each
zone), or from --pclk-zone with --pclk-flops, which replace them. The apbflops found in a zone must number N.

Every fault is printed as a line 'FAULT <kind>: <subject> ...'. Any input that is missing or cannot be read
fails the check. The last line is 'SPARE CHECK PASS' (exit 0) or 'SPARE CHECK FAIL: <n> faults' (exit 1).
"""


class InputError(Exception):
    pass


class TraceError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAULT input: {message}")
        print("SPARE CHECK FAIL: 1 faults")
        sys.exit(1)


def unescape(name):
    return ESCAPE.sub(r"\1", name)


# settings and spares table

def read_settings(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"settings {path}: {error.strerror}")
    variables = {}
    for line in re.sub(r"\\\n", " ", text).splitlines():
        line = line.split("#", 1)[0].strip()
        match = ASSIGNMENT.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in variables:
            variables[name] += " " + value
        elif operator != "?=" or name not in variables:
            variables[name] = value
    return variables


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise InputError(f"unbalanced braces in '{text}'")
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def parse_mix(text):
    mix = []
    kinds = set()
    for entry in text.split():
        fields = entry.split(":")
        if len(fields) != 3 or not re.fullmatch(r"[a-z]+", fields[1]) or not fields[2].isdigit():
            raise InputError(f"spare mix entry '{entry}' is not MASTER:kind:count")
        if fields[1] in kinds or fields[1] in ("tiehi", "tielo", APB_FLOP[1]):
            raise InputError(f"spare mix kind '{fields[1]}' is given twice or is reserved")
        kinds.add(fields[1])
        mix.append((fields[0], fields[1], int(fields[2])))
    if not mix:
        raise InputError("spare mix is empty")
    return mix


def parse_zones(text):
    words = tcl_words(text)
    if len(words) % 4:
        raise InputError(f"SPARE_ZONES is not a list of zone, pattern, count and pclk flops: '{text}'")
    zones = {}
    for start in range(0, len(words), 4):
        name, _, count, pclk_flops = words[start:start + 4]
        if not count.isdigit() or not pclk_flops.isdigit():
            raise InputError(f"SPARE_ZONES: zone {name} has a count or pclk flop number that is no integer")
        zones[name] = (int(count), int(pclk_flops))
    return zones


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise InputError(f"spares table {path}: {error.strerror}")
    if not lines or lines[0] != ["cluster", "zone", "x_um", "y_um", "cells"]:
        raise InputError(f"spares table {path}: no header 'cluster zone x_um y_um cells'")
    clusters = {}
    for fields in lines[1:]:
        try:
            cluster, zone, x, y, cells = fields
            row = (zone, float(x), float(y), int(cells))
            cluster = int(cluster)
        except ValueError:
            raise InputError(f"spares table {path}: bad row '{' '.join(fields)}'")
        if cluster in clusters:
            raise InputError(f"spares table {path}: cluster {cluster} is listed twice")
        clusters[cluster] = row
    if not clusters:
        raise InputError(f"spares table {path}: no clusters")
    if sorted(clusters) != list(range(len(clusters))):
        raise InputError(f"spares table {path}: clusters are not numbered 0 to {len(clusters) - 1}")
    return clusters


# LEF and DEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        found = 0
        macro = pin = None
        with handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                    pin = None
                    macros[macro] = {}
                    found += 1
                elif macro is None:
                    continue
                elif key == "PIN" and pin is None and len(fields) > 1:
                    pin = unescape(fields[1])
                    macros[macro][pin] = ["", "SIGNAL"]
                elif key == "DIRECTION" and pin is not None and len(fields) > 1:
                    macros[macro][pin][0] = fields[1].rstrip(";")
                elif key == "USE" and pin is not None and len(fields) > 1:
                    macros[macro][pin][1] = fields[1].rstrip(";")
                elif key == "END" and len(fields) > 1:
                    if pin is not None and unescape(fields[1]) == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
        if not found:
            raise InputError(f"LEF {path}: no MACRO")
    return macros


class Design:
    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.read()

    def read(self):
        counted = {"COMPONENTS": None, "PINS": None, "NETS": None}
        section = None
        statement = []
        routing = False
        ended = False
        try:
            handle = open(self.path)
        except OSError as error:
            raise InputError(f"DEF {self.path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if section is None:
                    if fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(fields) > 1:
                        section = fields[0]
                        if section in counted:
                            if counted[section] is not None or not fields[1].isdigit():
                                raise InputError(f"DEF {self.path}:{number}: bad or repeated {section} section")
                            counted[section] = int(fields[1])
                    elif fields[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if fields[:2] == ["END", section]:
                    if statement:
                        raise InputError(f"DEF {self.path}:{number}: unterminated statement in {section}")
                    section = None
                    continue
                if section == "SPECIALNETS":
                    continue
                for token in fields:
                    if token.endswith(";") and not token.endswith("\\;"):
                        if token != ";" and not routing:
                            statement.append(token[:-1])
                        self.take(section, statement, number)
                        statement = []
                        routing = False
                    elif not routing:
                        if token == "+" and section == "NETS":
                            routing = True
                        else:
                            statement.append(token)
        if section is not None or not ended:
            raise InputError(f"DEF {self.path}: truncated (no END {section or 'DESIGN'})")
        found = {"COMPONENTS": len(self.components), "PINS": len(self.ports), "NETS": len(self.nets)}
        for name, count in counted.items():
            if count is None:
                raise InputError(f"DEF {self.path}: no {name} section")
            if count != found[name]:
                raise InputError(f"DEF {self.path}: {name} declares {count} and holds {found[name]}")

    def take(self, section, tokens, number):
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError(f"DEF {self.path}:{number}: cannot read statement '{' '.join(tokens[:6])}' in {section}")
        name = unescape(tokens[1])
        if section == "COMPONENTS":
            if len(tokens) < 3 or name in self.components:
                raise InputError(f"DEF {self.path}:{number}: bad or repeated component {name}")
            self.components[name] = tokens[2]
        elif section == "PINS":
            direction = ""
            for index, token in enumerate(tokens[:-1]):
                if token == "DIRECTION":
                    direction = tokens[index + 1]
            self.ports[name] = direction
        else:
            if name in self.nets:
                raise InputError(f"DEF {self.path}:{number}: net {name} is given twice")
            terms = []
            index = 2
            while index < len(tokens):
                if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                    raise InputError(f"DEF {self.path}:{number}: cannot read the connections of net {name}")
                owner, pin = tokens[index + 1], unescape(tokens[index + 2])
                term = (None, pin) if owner == "PIN" else (unescape(owner), pin)
                if term in self.pin_net:
                    raise InputError(f"DEF {self.path}:{number}: {describe(term)} is on nets {self.pin_net[term]} and {name}")
                self.pin_net[term] = name
                terms.append(term)
                index += 4
            self.nets[name] = terms

    # pins

    def pins(self, inst):
        return self.macros.get(self.components.get(inst))

    def direction(self, term):
        inst, pin = term
        if inst is None:
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "")
        pins = self.pins(inst)
        if pins is None or pin not in pins:
            return None
        return pins[pin][0]

    def signal_pins(self, inst, direction):
        return [pin for pin, (way, use) in self.pins(inst).items()
                if way == direction and use not in ("POWER", "GROUND")]

    def drivers(self, net):
        terms = self.nets.get(net, [])
        drivers = [term for term in terms if self.direction(term) == "OUTPUT"]
        unknown = [term for term in terms if self.direction(term) is None]
        return drivers, unknown

    def is_buffer(self, inst):
        pins = self.pins(inst)
        if pins is None or not BUFFER.match(self.components[inst]):
            return False
        return len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1

    # traces

    def driver(self, net):
        drivers, unknown = self.drivers(net)
        if len(drivers) != 1:
            note = f", pins of unknown direction: {', '.join(map(describe, unknown))}" if unknown else ""
            raise TraceError(f"net {net} has {len(drivers)} drivers{note}")
        return drivers[0]

    def trace_port(self, term, gates=False):
        net = self.pin_net.get(term)
        inversions = 0
        stages = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = self.driver(net)
            if inst is None:
                return pin, inversions, stages
            master = self.components[inst]
            if self.is_buffer(inst):
                inversions += bool(INVERTER.match(master))
                net = self.pin_net.get((inst, self.signal_pins(inst, "INPUT")[0]))
            elif gates and CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin_net.get((inst, "CLK"))
            else:
                raise TraceError(f"net {net} is driven by {inst} {pin} ({master})")
            stages += 1
        if net is None:
            raise TraceError(f"{describe(term)} is not on a net or its trace ends at an open input")
        raise TraceError(f"{describe(term)} traces into a loop at net {net}")

    def chain_source(self, term):
        inst, pin = term
        if inst is None:
            return pin.startswith("scan_in") and self.ports.get(pin) == "INPUT"
        pins = self.pins(inst)
        return pins is not None and ("SI" in pins and pin in ("QN", "Q") or pin.startswith("scan_out"))

    def chain_sink(self, term):
        inst, pin = term
        if inst is None:
            return pin.startswith("scan_out") and self.ports.get(pin) == "OUTPUT"
        pins = self.pins(inst)
        return pins is not None and ("SI" in pins and pin == "SI" or pin.startswith("scan_in"))

    def previous_member(self, term):
        net = self.pin_net.get(term)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if self.chain_source(source):
                return source
            if source[0] is None or not self.is_buffer(source[0]):
                raise TraceError(f"{describe(term)} traces back to {describe(source, self)}, which is no scan-chain member")
            net = self.pin_net.get((source[0], self.signal_pins(source[0], "INPUT")[0]))
        raise TraceError(f"{describe(term)} is open or its trace back ends at an open input")

    def next_members(self, term):
        sinks = []
        pending = [self.pin_net[term]] if term in self.pin_net else []
        seen = set(pending)
        while pending:
            net = pending.pop()
            for other in self.nets[net]:
                if other == term:
                    continue
                if self.chain_sink(other):
                    sinks.append(other)
                elif other[0] is not None and self.is_buffer(other[0]) and self.direction(other) == "INPUT":
                    output = self.pin_net.get((other[0], self.signal_pins(other[0], "OUTPUT")[0]))
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append(output)
        return sinks

    def scan_output(self, inst):
        return "QN" if "QN" in self.pins(inst) else "Q"

    def walk_chain(self, inst):
        members = {inst}
        before = 0
        term = (inst, "SI")
        while True:
            source = self.previous_member(term)
            if source[0] is None or source[0] in members or "SI" not in self.pins(source[0]):
                break
            members.add(source[0])
            before += 1
            term = (source[0], "SI")
        start = source
        after = 0
        term = (inst, self.scan_output(inst))
        while True:
            sinks = self.next_members(term)
            if len(sinks) != 1:
                raise TraceError(f"chain splits or ends after {describe(term)} ({len(sinks)} members follow)")
            sink = sinks[0]
            if sink[0] is None or "SI" not in self.pins(sink[0]):
                break
            if sink[0] in members:
                raise TraceError(f"chain through {inst} closes a loop at {sink[0]}")
            members.add(sink[0])
            after += 1
            term = (sink[0], self.scan_output(sink[0]))
        return start, sink, before, after


def describe(term, design=None):
    inst, pin = term
    if inst is None:
        return f"port {pin}"
    if design is not None:
        return f"{inst} {pin} ({design.components.get(inst)})"
    return f"{inst} {pin}"


def member_name(term):
    inst, pin = term
    if inst is None:
        return pin
    return inst if pin in ("SI", "QN", "Q") else f"{inst}/{pin}"


# checks

class Check:
    def __init__(self, design, table, mix, pclk_zones, used, pclk_chain):
        self.design = design
        self.table = table
        self.mix = mix
        self.pclk_zones = pclk_zones
        self.used = used
        self.pclk_chain = pclk_chain
        self.faults = []
        self.expected = {}
        self.flops = []

    def fault(self, kind, cluster, text):
        self.faults.append((kind, cluster, text))

    def plan(self):
        zone_clusters = defaultdict(list)
        for cluster in sorted(self.table):
            zone_clusters[self.table[cluster][0]].append(cluster)
        apb = set()
        for zone, count in self.pclk_zones.items():
            members = zone_clusters.get(zone, [])
            if len(members) < count:
                self.fault("table", None, f"zone {zone} has {len(members)} clusters, {count} of them must hold an apbflop")
            apb.update(members[:count])
        for cluster in sorted(self.table):
            members = [(master, kind, count) for master, kind, count in self.mix]
            if cluster in apb:
                members.append(APB_FLOP)
            for side, (kind, master, pin) in TIES.items():
                self.expected[f"spare_c{cluster}_{kind}"] = (cluster, kind, master)
            for master, kind, count in members:
                for index in range(count):
                    self.expected[f"spare_c{cluster}_{kind}{index}"] = (cluster, kind, master)
            cells = 2 + sum(count for _, _, count in members)
            if self.table[cluster][3] != cells:
                self.fault("table", cluster, f"cluster {cluster}: table gives {self.table[cluster][3]} cells, "
                                             f"the mix {cells}")

    def presence(self):
        for name in sorted(self.used):
            if name not in self.expected:
                self.fault("used", None, f"{name} is named as used but is no spare of this layout")
        for name, (cluster, kind, master) in sorted(self.expected.items()):
            actual = self.design.components.get(name)
            if actual is None:
                self.fault("missing", cluster, f"{name} ({master}) is not in the DEF")
            elif actual != master:
                self.fault("master", cluster, f"{name} is {actual}, the mix gives {master}")
        for name in sorted(self.design.components):
            match = SPARE_NAME.match(name)
            if match and name not in self.expected:
                cluster = int(match.group(1))
                self.fault("extra", cluster if cluster in self.table else None,
                           f"{name} ({self.design.components[name]}) is no spare of the table and mix")

    def tie_nets(self):
        for cluster in sorted(self.table):
            for side, (kind, master, pin) in TIES.items():
                tie = f"spare_c{cluster}_{kind}"
                net = f"spare_c{cluster}_{side}"
                if tie in self.design.components and self.design.pin_net.get((tie, pin)) != net:
                    self.fault("tie", cluster, f"{tie} {pin} is on {self.design.pin_net.get((tie, pin), 'no net')}, not {net}")
                if net not in self.design.nets:
                    self.fault("tie", cluster, f"{net}: no such net")
                    continue
                if tie in self.used:
                    continue
                drivers, unknown = self.design.drivers(net)
                if drivers != [(tie, pin)] or unknown:
                    found = ", ".join(map(describe, drivers + unknown)) or "nothing"
                    self.fault("tie", cluster, f"{net} is driven by {found}, not by {tie} {pin} alone")
                for term in self.design.nets[net]:
                    inst = term[0]
                    if term == (tie, pin):
                        continue
                    owner = self.expected.get(inst)
                    if inst is None or owner is None or owner[0] != cluster or self.design.direction(term) != "INPUT":
                        self.fault("tie", cluster, f"{net} holds {describe(term, self.design)}, which is no input of "
                                                   f"a spare of cluster {cluster}")

    def gates(self):
        for name, (cluster, kind, master) in sorted(self.expected.items()):
            if name in self.used or kind in ("tiehi", "tielo") or name not in self.design.components:
                continue
            pins = self.design.pins(name)
            if pins is None:
                self.fault("lef", cluster, f"{name}: no LEF macro for {self.design.components[name]}")
                continue
            if "CLK" in pins:
                self.flops.append((name, cluster, kind))
                continue
            side = "high" if HIGH_INPUTS.match(master) else "low"
            tie_net = f"spare_c{cluster}_{side}"
            for pin in self.design.signal_pins(name, "INPUT"):
                net = self.design.pin_net.get((name, pin))
                if net != tie_net:
                    self.fault("tie", cluster, f"{name} {pin} is on {net or 'no net'}, not {tie_net}")
            for pin in self.design.signal_pins(name, "OUTPUT"):
                net = self.design.pin_net.get((name, pin))
                if net is not None:
                    self.fault("output", cluster, f"{name} {pin} is on net {net}, it must stay open")

    def flop(self, name, cluster, kind):
        design = self.design
        clock = APB_CLOCK if kind == APB_FLOP[1] else CORE_CLOCK
        row = {"name": name, "clock": "-", "previous": "-", "next": "-", "chain": "-"}
        low = f"spare_c{cluster}_low"
        if design.pin_net.get((name, "D")) != low:
            self.fault("flop", cluster, f"{name} D is on {design.pin_net.get((name, 'D'), 'no net')}, not {low}")
        for pin, port in (("SE", SCAN_ENABLE), ("CLK", clock)):
            try:
                reached, inversions, stages = design.trace_port((name, pin))
            except TraceError as error:
                self.fault("flop", cluster, f"{name} {pin}: {error}")
                continue
            if reached != port or inversions % 2:
                self.fault("flop", cluster, f"{name} {pin} reaches port {reached} through {stages} buffers with "
                                            f"{inversions} inversions, not port {port}")
            if pin == "CLK":
                row["clock"] = f"{reached}/{stages}"
        try:
            previous = design.previous_member((name, "SI"))
            row["previous"] = member_name(previous)
            followers = design.next_members(previous)
            if followers != [(name, "SI")]:
                others = ", ".join(member_name(term) for term in followers if term != (name, "SI"))
                self.fault("scan", cluster, f"{name} SI: the previous member {member_name(previous)} also feeds {others}")
        except TraceError as error:
            self.fault("scan", cluster, f"{name} SI: {error}")
            previous = None
        following = design.next_members((name, design.scan_output(name)))
        if len(following) == 1:
            row["next"] = member_name(following[0])
        else:
            names = ", ".join(member_name(term) for term in following) or "none"
            self.fault("scan", cluster, f"{name} {design.scan_output(name)} feeds {len(following)} scan-chain members "
                                        f"({names}), not one")
        for neighbour in [term for term in [previous] + following if term is not None and term[0] is not None]:
            if "SI" not in (design.pins(neighbour[0]) or {}):
                continue
            try:
                reached = design.trace_port((neighbour[0], "CLK"), gates=True)[0]
            except TraceError as error:
                self.fault("scan", cluster, f"{name}: clock of neighbour {neighbour[0]}: {error}")
                continue
            if reached != clock:
                self.fault("scan", cluster, f"{name} is on {clock}, its neighbour {neighbour[0]} on {reached}")
        if previous is not None and len(following) == 1:
            try:
                start, end, before, after = design.walk_chain(name)
            except TraceError as error:
                self.fault("scan", cluster, f"{name}: {error}")
            else:
                first = CHAIN_PORT.match(start[1]) if start[0] is None else None
                last = CHAIN_PORT.match(end[1]) if end[0] is None else None
                if first and last and first.group(2) == last.group(2):
                    chain = int(first.group(2))
                    row["chain"] = f"{chain} ({before + 1}/{before + after + 1})"
                    if kind == APB_FLOP[1] and self.pclk_chain is not None and chain != self.pclk_chain:
                        self.fault("scan", cluster, f"{name} is on chain {chain}, not {self.pclk_chain}")
                else:
                    self.fault("scan", cluster, f"{name}: chain runs from {describe(start)} to {describe(end)}")
        return row

    def run(self):
        self.plan()
        self.presence()
        self.tie_nets()
        self.gates()
        return [self.flop(*flop) for flop in self.flops]


# report

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def summary(check, flop_rows):
    design = check.design
    faults_by_cluster = defaultdict(int)
    for kind, cluster, text in check.faults:
        faults_by_cluster[cluster] += 1

    def state(name, master):
        actual = design.components.get(name)
        return "missing" if actual is None else "changed" if actual != master else "used" if name in check.used else "ok"

    clusters = defaultdict(lambda: defaultdict(int))
    kinds = {}
    for name, (cluster, kind, master) in check.expected.items():
        status = state(name, master)
        clusters[cluster]["expected"] += 1
        clusters[cluster][status] += 1
        if kind not in kinds:
            kinds[kind] = {"master": master, "expected": 0, "ok": 0, "missing": 0, "changed": 0, "used": 0}
        kinds[kind]["expected"] += 1
        kinds[kind][status] += 1
    extras = defaultdict(int)
    for kind, cluster, text in check.faults:
        if kind == "extra":
            extras[cluster] += 1

    rows = []
    for cluster in sorted(check.table):
        zone, x, y, cells = check.table[cluster]
        counts = clusters[cluster]
        apb = "yes" if f"spare_c{cluster}_{APB_FLOP[1]}0" in check.expected else "-"
        rows.append([cluster, zone, f"{x:.3f}", f"{y:.3f}", cells, counts["expected"],
                     counts["expected"] - counts["missing"], counts["missing"], counts["changed"], counts["used"],
                     extras[cluster], apb, faults_by_cluster[cluster]])
    print(table(rows, ["cluster", "zone", "x_um", "y_um", "cells", "expected", "present", "missing", "changed",
                       "used", "extra", "apbflop", "faults"]))
    print()

    order = [kind for _, kind, _ in check.mix] + [APB_FLOP[1], "tiehi", "tielo"]
    rows = []
    for kind in order:
        if kind in kinds:
            counts = kinds[kind]
            rows.append([kind, counts["master"], counts["expected"], counts["expected"] - counts["missing"],
                         counts["missing"], counts["changed"], counts["used"]])
    print(table(rows, ["kind", "master", "expected", "present", "missing", "changed", "used"]))
    print()

    zones = {}
    for cluster in sorted(check.table):
        zone = check.table[cluster][0]
        entry = zones.setdefault(zone, [zone, 0, 0, 0, 0, 0, 0])
        entry[1] += 1
        entry[2] += clusters[cluster]["expected"]
        entry[3] += clusters[cluster]["expected"] - clusters[cluster]["missing"]
        entry[6] += faults_by_cluster[cluster]
    for name, (cluster, kind, master) in check.expected.items():
        if kind == APB_FLOP[1]:
            zones[check.table[cluster][0]][4] += 1
            zones[check.table[cluster][0]][5] += name in design.components
    rows = [entry[:4] + [f"{entry[5]}/{entry[4]}"] + entry[6:] for entry in zones.values()]
    for zone, count in check.pclk_zones.items():
        if zone not in zones:
            rows.append([zone, 0, 0, 0, f"0/{count}", 0])
    print(table(rows, ["zone", "clusters", "expected", "present", "apbflops", "faults"]))
    print()

    if flop_rows:
        rows = [[row["name"], row["clock"], row["chain"], row["previous"], row["next"]] for row in flop_rows]
        print(table(rows, ["flop", "clock/stages", "chain (position)", "previous member", "next member"]))
        print()
    used = sorted(check.used & set(check.expected))
    if used:
        rows = [[name, design.components.get(name, "missing"), check.expected[name][2]] for name in used]
        print("used spares, connections not checked")
        print(table(rows, ["spare", "master", "mix master"]))
        print()


def read_used(arguments):
    used = set()
    for group in arguments.used:
        used.update(name for name in group.split(",") if name)
    for path in arguments.used_file:
        try:
            with open(path) as handle:
                for line in handle:
                    used.update(name for name in re.split(r"[\s,]+", line.split("#", 1)[0]) if name)
        except OSError as error:
            raise InputError(f"used file {path}: {error.strerror}")
    return used


def main():
    parser = Parser(description="Check the spare cells of a placed or routed DEF against the spares table and "
                                "the spare mix.", epilog=USAGE_NOTES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="DEF of the level")
    parser.add_argument("--spares", required=True, help="spares table written by the placement (spares.txt)")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF for pin directions, repeated for every library and macro LEF")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--settings", help="make settings file that sets SPARE_MIX and SPARE_ZONES")
    source.add_argument("--mix", help="spare mix as in SPARE_MIX (MASTER:kind:count ...)")
    parser.add_argument("--pclk-zone", help="zone whose first clusters hold an apbflop")
    parser.add_argument("--pclk-flops", type=int, help="number of clusters of --pclk-zone that hold an apbflop")
    parser.add_argument("--pclk-chain", type=int, help="scan chain that every apbflop must be on")
    parser.add_argument("--used", action="append", default=[], metavar="NAME[,NAME...]",
                        help="spares taken by an ECO, which may be connected")
    parser.add_argument("--used-file", action="append", default=[], metavar="FILE",
                        help="file of used spare names, one or more a line")
    arguments = parser.parse_args()
    if (arguments.pclk_zone is None) != (arguments.pclk_flops is None):
        parser.error("--pclk-zone and --pclk-flops go together")

    print(f"spare check of {arguments.def_file}")
    try:
        zones = {}
        if arguments.settings:
            variables = read_settings(arguments.settings)
            if "SPARE_MIX" not in variables:
                raise InputError(f"settings {arguments.settings}: no SPARE_MIX")
            mix = parse_mix(variables["SPARE_MIX"])
            zones = parse_zones(variables.get("SPARE_ZONES", ""))
        else:
            mix = parse_mix(arguments.mix)
        pclk_zones = {zone: flops for zone, (count, flops) in zones.items() if flops}
        if arguments.pclk_zone is not None:
            pclk_zones = {arguments.pclk_zone: arguments.pclk_flops}
        clusters = read_table(arguments.spares)
        used = read_used(arguments)
        macros = read_lefs(arguments.lef)
        design = Design(arguments.def_file, macros)
    except InputError as error:
        print(f"FAULT input: {error}")
        print("SPARE CHECK FAIL: 1 faults")
        return 1

    print(f"table {arguments.spares}: {len(clusters)} clusters; mix "
          + ", ".join(f"{count} {kind}" for _, kind, count in mix)
          + "; apbflops: " + (", ".join(f"{count} in {zone}" for zone, count in pclk_zones.items()) or "none"))
    print()

    check = Check(design, clusters, mix, pclk_zones, used, arguments.pclk_chain)
    for zone, (count, flops) in zones.items():
        found = sum(1 for row in clusters.values() if row[0] == zone)
        if found != count:
            check.fault("table", None, f"zone {zone} has {found} clusters in the table, the settings give {count}")
    for row in clusters.values():
        if row[0] != "grid" and zones and row[0] not in zones:
            check.fault("table", None, f"zone {row[0]} of the table is not in SPARE_ZONES")
    flop_rows = check.run()
    summary(check, flop_rows)

    for kind, cluster, text in check.faults:
        print(f"FAULT {kind}: {text}")
    if check.faults:
        print(f"SPARE CHECK FAIL: {len(check.faults)} faults")
        return 1
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
