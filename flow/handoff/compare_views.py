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


def compare(reference, views, design, corners):
    failures = []
    notes = []

    # abstract: header, size, class, pins in order with their shapes and layers, obstructions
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
    arguments = parser.parse_args()
    try:
        notes, failures = compare(arguments.reference, arguments.views, arguments.design, arguments.corner)
    except (OSError, ValueError) as error:
        print(f"FAIL views not compared: {error}")
        sys.exit(1)
    for note in notes:
        print(f"NOTE {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS views of {arguments.design} in {arguments.views}: LEF, pins and ports equal those in "
          f"{arguments.reference}")


if __name__ == "__main__":
    main()
