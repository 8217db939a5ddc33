#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from rtu_model import OPERATIONS, PORT_OPERANDS

TITLE = "Modulo schedule"
BORDER = re.compile(r"^=+( +=+)*\s*$")
IDLE = {"-", "\\-", ""}
UNDERLINE = re.compile(r"^([=\-~^\"'`#*+:.])\1+\s*$")


def section_lines(lines):
    for number in range(len(lines) - 1):
        if lines[number].strip() == TITLE and UNDERLINE.match(lines[number + 1]):
            if len(lines[number + 1].rstrip()) >= len(lines[number].rstrip()):
                return number + 2
    raise ValueError(f"no section titled '{TITLE}'")


def is_heading(lines, number):
    return (
        number + 1 < len(lines)
        and lines[number].strip() != ""
        and not BORDER.match(lines[number])
        and UNDERLINE.match(lines[number + 1]) is not None
    )


def read_table(path):
    lines = path.read_text().splitlines()
    number = section_lines(lines)
    while number < len(lines) and not BORDER.match(lines[number]):
        if is_heading(lines, number):
            raise ValueError(f"no simple table under '{TITLE}'")
        number += 1
    if number == len(lines):
        raise ValueError(f"no simple table under '{TITLE}'")

    spans = [match.span() for match in re.finditer(r"=+", lines[number])]
    borders = 0
    rows = []
    while number < len(lines) and borders < 3:
        line = lines[number]
        number += 1
        if BORDER.match(line):
            borders += 1
            continue
        if not line.strip():
            continue
        cells = []
        for index, (start, end) in enumerate(spans):
            stop = end if index + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip())
        rows.append(cells)
    if borders < 3:
        raise ValueError("table is not closed")
    return rows[0], rows[1:]


def check(path, latency, frame=None, port_copies=()):
    header, rows = read_table(path)
    faults = []
    expected = ["t", "residue"]
    units = [name for name in header[2:]]
    if [name.lower() for name in header[:2]] != expected or not all(re.fullmatch(r"unit \d+", name) for name in units):
        raise ValueError(f"unexpected columns {header}")
    if frame is None:
        frame = max(int(row[1]) for row in rows) + 1
    if frame * len(units) < len(OPERATIONS):
        faults.append(f"{len(units)} units in a frame of {frame} cycles can't issue {len(OPERATIONS)} operations")

    issue = {}
    slots = {}
    for row in rows:
        t = int(row[0])
        residue = int(row[1])
        if residue != t % frame:
            faults.append(f"t = {t}: residue {residue}, expected {t % frame}")
        for unit, name in zip(units, row[2:]):
            if name in IDLE:
                continue
            if name in issue:
                faults.append(f"{name} issues twice (t = {issue[name]} and t = {t})")
                continue
            issue[name] = t
            key = (unit, t % frame)
            if key in slots:
                faults.append(f"{unit} uses residue {t % frame} twice ({slots[key]} and {name})")
            slots[key] = name

    known = {operation.name for operation in OPERATIONS}
    for name in sorted(set(issue) - known):
        faults.append(f"unknown operation {name}")
    for operation in OPERATIONS:
        if operation.name not in issue:
            faults.append(f"{operation.name} is missing")
            continue
        t = issue[operation.name]
        for operand in (operation.a, operation.b, operation.c):
            if operand in known and operand in issue and t < issue[operand] + latency + 1:
                faults.append(f"{operation.name} at t = {t} reads {operand} from t = {issue[operand]} (ready at t = {issue[operand] + latency + 1})")
            # a copy loads in the last cycle of the frame and holds the operand for one more frame
            if operand in PORT_OPERANDS and operand in port_copies and t >= 2 * frame:
                faults.append(f"{operation.name} at t = {t} reads the copy of {operand} after the next test may "
                              "load it")
            elif operand in PORT_OPERANDS and operand not in port_copies and t >= frame:
                faults.append(f"{operation.name} at t = {t} reads the port register after the next test may load it")

    length = max(issue.values()) + latency + 1
    return len(units), frame, length, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document", nargs="?", default=str(ROOT / "doc" / "specification.rst"))
    parser.add_argument("--latency", type=int, default=5)
    parser.add_argument("--frame", type=int, help="cycles between starts, else the largest residue plus one")
    parser.add_argument("--port-copy", action="append", default=[], choices=sorted(PORT_OPERANDS),
                        help="a port operand that the operand buffer copies for one more frame")
    arguments = parser.parse_args()

    try:
        units, frame, length, faults = check(Path(arguments.document), arguments.latency, arguments.frame,
                                             arguments.port_copy)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.document}: {error}")
        return 1
    print(f"{units} units, frame {frame}")
    print(f"schedule length {length}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
