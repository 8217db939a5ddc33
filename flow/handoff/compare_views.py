import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

OPEN_WITH_NAME = {"MACRO", "PIN"}
OPEN_PLAIN = {"UNITS", "PROPERTYDEFINITIONS", "PORT", "OBS"}
END_WITH_NAME = {"MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS"}


def number(token):
    try:
        return format(Decimal(token).normalize(), "f")
    except InvalidOperation:
        return token


# header and macro statements, each pin's statements and the obstructions, in file order
def read_lef(path):
    text = "\n".join(line.split("#", 1)[0] for line in Path(path).read_text().splitlines())
    tokens = iter(text.replace(";", " ; ").split())
    header = []
    pins = {}
    obstructions = []
    stack = []
    statement = []
    for token in tokens:
        if statement:
            if token != ";":
                statement.append(token)
                continue
            words = " ".join(number(word) for word in statement)
            kinds = [kind for kind, _ in stack]
            if "PIN" in kinds:
                pins[stack[kinds.index("PIN")][1]].append(words)
            elif "OBS" in kinds:
                obstructions.append(words)
            else:
                header.append(" ".join([name for _, name in stack] + [words]))
            statement = []
        elif token == "END":
            if not stack:
                next(tokens, None)
                continue
            kind, name = stack.pop()
            if kind in END_WITH_NAME:
                next(tokens, None)
            if kind == "PORT":
                pins[stack[-1][1]].append("END")
        elif token in OPEN_WITH_NAME:
            name = next(tokens, "")
            stack.append((token, name))
            if token == "PIN":
                if name in pins:
                    raise ValueError(f"{path}: pin {name} twice")
                pins[name] = []
            else:
                header.append(f"{token} {name}")
        elif token in OPEN_PLAIN:
            stack.append((token, token))
            if token == "PORT":
                pins[stack[-2][1]].append("PORT")
            elif token != "OBS":
                header.append(token)
        else:
            statement = [token]
    if stack or statement:
        raise ValueError(f"{path}: ends inside {stack[-1][0] if stack else 'a statement'}")
    return header, pins, obstructions


# pins, buses and supply pins with their direction in file order, and the bus types
def read_liberty_pins(path):
    pins = []
    types = []
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*(pin|bus|pg_pin|type)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            if match.group(1) == "type":
                current = None
                types.append([match.group(2)])
            else:
                current = [match.group(1), match.group(2), "-"]
                pins.append(current)
            continue
        match = re.match(r"\s*(direction|bus_type|pg_type)\s*:\s*\"?(\w+)\"?\s*;", line)
        if match and current is not None:
            current.append(f"{match.group(1)} {match.group(2)}")
            continue
        match = re.match(r"\s*(bit_width|bit_from|bit_to|downto)\s*:\s*(\w+)\s*;", line)
        if match and types:
            types[-1].append(f"{match.group(1)} {match.group(2)}")
    return [" ".join(pin) for pin in pins], [" ".join(entry) for entry in types]


# port order of the module header with each port's declaration
def read_ports(path, design):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {design}")
    order = [name.strip() for name in match.group(1).split(",")]
    declarations = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            declarations[name.strip()] = f"{direction} {width.replace(' ', '')}".strip()
    return [f"{name} {declarations.get(name, 'undeclared')}" for name in order]


def compare_lists(label, reference, views, failures, limit=10):
    if reference == views:
        return
    only_reference = [entry for entry in reference if entry not in views]
    only_views = [entry for entry in views if entry not in reference]
    if only_reference or only_views:
        failures.append(f"{label}: only in the reference {only_reference[:limit]}, only in the views "
                        f"{only_views[:limit]}")
    else:
        first = next(index for index, pair in enumerate(zip(reference, views)) if pair[0] != pair[1])
        failures.append(f"{label}: same entries in another order, first at {first} "
                        f"({reference[first]} in the reference, {views[first]} in the views)")


# the macro's statement that begins with keyword, without the macro's name
def macro_statement(header, design, keyword):
    for entry in header:
        words = entry.split()
        if words[:2] == [design, keyword]:
            return words[2:]
    return None


# lower left and upper right of a RECT or POLYGON statement
def bounds(statement):
    words = statement.split()[1:]
    if words[:1] == ["MASK"]:
        words = words[2:]
    try:
        values = [Decimal(word) for word in words]
    except InvalidOperation:
        raise ValueError(f"shape not understood: {statement}")
    if words and len(values) % 2 == 0 and (statement.startswith("POLYGON") or len(values) == 4):
        xs, ys = values[0::2], values[1::2]
        return min(xs), min(ys), max(xs), max(ys)
    raise ValueError(f"shape not understood: {statement}")


# Each signal pin's edge and its position along it (the middle of its shapes there). Supply pins are
# stripes over the whole block and have no edge.
def pin_edges(path, header, pins, design, failures):
    size = macro_statement(header, design, "SIZE")
    if size is None or len(size) != 3 or size[1] != "BY":
        raise ValueError(f"{path}: no SIZE of macro {design}")
    origin = macro_statement(header, design, "ORIGIN")
    if origin is not None and any(Decimal(value) != 0 for value in origin):
        raise ValueError(f"{path}: ORIGIN {' '.join(origin)} is not handled")
    width, height = Decimal(size[0]), Decimal(size[2])
    edges = {}
    supplies = []
    for name, statements in pins.items():
        if "USE POWER" in statements or "USE GROUND" in statements:
            supplies.append(name)
            continue
        spans = {}
        for statement in statements:
            if not statement.startswith(("RECT", "POLYGON")):
                continue
            left, bottom, right, top = bounds(statement)
            sides = (("west", left <= 0, bottom, top), ("east", right >= width, bottom, top),
                     ("south", bottom <= 0, left, right), ("north", top >= height, left, right))
            for edge, touches, low, high in sides:
                if touches:
                    span = spans.setdefault(edge, [low, high])
                    span[0], span[1] = min(span[0], low), max(span[1], high)
        if len(spans) != 1:
            where = " and ".join(spans) if spans else "no edge"
            failures.append(f"{path}: pin {name} touches {where} of the {width} by {height} box")
            continue
        edge, (low, high) = next(iter(spans.items()))
        edges[name] = (edge, (low + high) / 2)
    return edges, supplies, (size[0], size[2])


# pin names of one edge from low to high coordinate, with pins at the same position reported
def edge_order(path, edges, edge, failures):
    placed = sorted((position, name) for name, (side, position) in edges.items() if side == edge)
    for (position, name), (next_position, next_name) in zip(placed, placed[1:]):
        if position == next_position:
            failures.append(f"{path}: pins {name} and {next_name} at the same position {position} of the {edge} edge")
    return [name for _, name in placed]


# header, size, class, pins in order with their shapes and layers, obstructions
def compare_abstract(reference, views, design, failures):
    notes = []
    lef = f"{design}.lef"
    reference_header, reference_pins, reference_obstructions = read_lef(reference / lef)
    header, pins, obstructions = read_lef(views / lef)
    compare_lists("LEF header and macro", reference_header, header, failures)
    compare_lists("LEF pin order", list(reference_pins), list(pins), failures)
    moved = [name for name in pins if name in reference_pins and pins[name] != reference_pins[name]]
    for name in moved[:10]:
        first = next((index for index, pair in enumerate(zip(reference_pins[name], pins[name]))
                      if pair[0] != pair[1]), min(len(pins[name]), len(reference_pins[name])))
        was = reference_pins[name][first] if first < len(reference_pins[name]) else "nothing"
        now = pins[name][first] if first < len(pins[name]) else "nothing"
        failures.append(f"LEF pin {name}: {was} in the reference, {now} in the views")
    if len(moved) > 10:
        failures.append(f"LEF: {len(moved)} pins differ in all")
    compare_lists("LEF obstructions", reference_obstructions, obstructions, failures)
    rectangles = sum(statement.startswith(("RECT", "POLYGON")) for shapes in pins.values() for statement in shapes)
    layers = sorted({statement.split()[1] for shapes in pins.values() for statement in shapes
                     if statement.startswith("LAYER")})
    notes.append(f"LEF: {len(pins)} pins, {rectangles} shapes on {', '.join(layers)}, "
                 f"{len(obstructions)} obstruction statements")
    return notes


def compare_pin_order(reference, views, design, failures):
    notes = []
    lef = f"{design}.lef"
    reference_header, reference_pins, _ = read_lef(reference / lef)
    header, pins, _ = read_lef(views / lef)
    compare_lists("LEF pin order", list(reference_pins), list(pins), failures)

    # direction and use
    def kind(statements):
        return " ".join(statement for statement in statements if statement.startswith(("DIRECTION", "USE")))
    changed = [name for name in pins if name in reference_pins and kind(pins[name]) != kind(reference_pins[name])]
    for name in changed[:10]:
        failures.append(f"LEF pin {name}: {kind(reference_pins[name]) or 'no direction or use'} in the reference, "
                        f"{kind(pins[name]) or 'no direction or use'} in the views")
    if len(changed) > 10:
        failures.append(f"LEF: {len(changed)} pins differ in direction or use in all")

    # edge of each pin and its rank along that edge
    reference_edges, reference_supplies, reference_size = pin_edges(reference / lef, reference_header, reference_pins,
                                                                    design, failures)
    edges, supplies, size = pin_edges(views / lef, header, pins, design, failures)
    compare_lists("LEF supply pins", reference_supplies, supplies, failures)
    moved = [name for name in edges if name in reference_edges and edges[name][0] != reference_edges[name][0]]
    for name in moved[:10]:
        failures.append(f"LEF pin {name}: on the {reference_edges[name][0]} edge in the reference, on the "
                        f"{edges[name][0]} edge in the views")
    if len(moved) > 10:
        failures.append(f"LEF: {len(moved)} pins on another edge in all")
    counts = []
    for edge in ("west", "east", "south", "north"):
        reference_order = edge_order(reference / lef, reference_edges, edge, failures)
        order = edge_order(views / lef, edges, edge, failures)
        kept = set(reference_order) & set(order)
        compare_lists(f"LEF {edge} edge order", [name for name in reference_order if name in kept],
                      [name for name in order if name in kept], failures)
        counts.append(f"{len(order)} {edge} ({len(reference_order)} in the reference)")
    notes.append(f"LEF: {len(pins)} pins, {', '.join(counts)}, supply pins {' '.join(supplies) or 'none'}")
    notes.append(f"LEF: size {size[0]} by {size[1]}, {reference_size[0]} by {reference_size[1]} in the reference")
    return notes


def compare(reference, views, design, corners, pin_order=False):
    failures = []
    notes = []

    if pin_order:
        notes += compare_pin_order(reference, views, design, failures)
    else:
        notes += compare_abstract(reference, views, design, failures)

    # timing views: pin names, directions and order at each corner
    for corner in corners:
        library = f"{design}_{corner}.lib"
        reference_liberty, reference_types = read_liberty_pins(reference / library)
        liberty, types = read_liberty_pins(views / library)
        compare_lists(f"Liberty {corner} pins", reference_liberty, liberty, failures)
        compare_lists(f"Liberty {corner} bus types", reference_types, types, failures)
        notes.append(f"Liberty {corner}: {len(liberty)} pins and buses, {len(types)} bus types")

    # netlist ports
    netlist = f"{design}.v"
    reference_ports = read_ports(reference / netlist, design)
    ports = read_ports(views / netlist, design)
    compare_lists("netlist ports", reference_ports, ports, failures)
    notes.append(f"netlist: {len(ports)} ports")
    return notes, failures


def main():
    parser = argparse.ArgumentParser(description="pins and abstract of hand-off views against earlier views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True, type=Path, help="folder of the views compared against")
    parser.add_argument("--views", required=True, type=Path, help="folder of the views under check")
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--ports-and-pin-order", action="store_true",
                        help="compare the LEF pins' names, directions, uses, edges and order along each edge, "
                             "not the abstract's size, shapes and obstructions")
    arguments = parser.parse_args()
    try:
        notes, failures = compare(arguments.reference, arguments.views, arguments.design, arguments.corner,
                                  arguments.ports_and_pin_order)
    except (OSError, ValueError) as error:
        print(f"FAIL views not compared: {error}")
        sys.exit(1)
    for note in notes:
        print(f"NOTE {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    if arguments.ports_and_pin_order:
        print(f"PASS views of {arguments.design} in {arguments.views}: netlist ports, Liberty pins and bus types, and "
              f"the LEF pins' names, directions, uses, edges and order along each edge equal those in "
              f"{arguments.reference} (outline and pin shapes not compared)")
    else:
        print(f"PASS views of {arguments.design} in {arguments.views}: LEF, pins and ports equal those in "
              f"{arguments.reference}")


if __name__ == "__main__":
    main()
