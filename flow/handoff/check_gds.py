import argparse
import os
import re
import struct
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from gds_cells import contents, library_files  # noqa: E402

parser = argparse.ArgumentParser(description="merged GDS against the masters of the final DEF")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--platform-gds", required=True, help="folder of the platform's GDS files")
parser.add_argument("--block", action="append", default=[], metavar="GDS", help="GDS of a hard block placed in the design")
parser.add_argument("--black-box", default="", help="pattern of masters that may have no layout")
args = parser.parse_args()

failures = []

# masters placed in the DEF
masters = set()
with open(args.def_file) as def_file:
    inside = False
    for line in def_file:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))


# structure names in the stream, as a merge by cell name would see them
def structure_names(path):
    names = Counter()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise ValueError(f"record of {length} bytes at byte {position}")
        if record == 0x0606:
            names[data[position + 4:position + length].rstrip(b"\0").decode()] += 1
        elif record == 0x0400:
            return names
        position += length
    raise ValueError("no end of library record")


try:
    streamed = structure_names(args.gds)
except ValueError as error:
    streamed = Counter()
    failures.append(f"{args.gds}: unreadable stream, {error}")
for name, count in sorted(streamed.items()):
    if count > 1:
        failures.append(f"{name}: defined {count} times in the stream")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    for failure in failures + [f"{args.gds}: not readable, {error}"]:
        print(f"FAIL {failure}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    failures.append(f"top cells {tops}, expected {args.top}")

# every master has layout, apart from the black boxes
black_boxes = []
for master in sorted(masters):
    cell = layout.cell(master)
    if cell is None:
        failures.append(f"{master}: no cell in the GDS")
    elif cell.bbox().empty():
        if args.black_box and re.fullmatch(args.black_box, master):
            black_boxes.append(master)
        else:
            failures.append(f"{master}: cell has no layout")

# a black box is only allowed where the platform has no layout for it either
libraries = []
for path in library_files(args.platform_gds):
    library = db.Layout()
    library.read(path)
    libraries.append((path, library))
if not libraries:
    failures.append(f"{args.platform_gds}: no GDS files")
platform_cells = {cell.name for _, library in libraries for cell in library.each_cell()}
for master in black_boxes:
    if master in platform_cells:
        failures.append(f"{master}: empty here, but the platform has its layout")
    else:
        print(f"NOTE black box {master}: no layout in the platform's GDS ({args.platform_gds})")

# each hard block is merged whole, with every cell it brings
blocks = []
for path in args.block:
    block = db.Layout()
    block.read(path)
    source = block.top_cells()[0]
    blocks.append((path, block))
    missing = [name for name in [source.name] + [block.cell(index).name for index in source.called_cells()]
               if layout.cell(name) is None]
    if missing:
        failures.append(f"{source.name}: cells {' '.join(missing[:5])} of {path} are not in the GDS")
    else:
        print(f"NOTE block {source.name}: {len(source.called_cells()) + 1} cells of {path} in the GDS")

# A cell that the platform or a block also defines must hold exactly that definition. Chip integration merges
# by cell name and keeps one of them, and a merge that adds one to the other repeats every shape.
compared = 0
for path, source_layout in libraries + blocks:
    for source in source_layout.each_cell():
        cell = layout.cell(source.name)
        if cell is None:
            continue
        compared += 1
        found = contents(cell)
        wanted = contents(source)
        if found == wanted:
            continue
        if set(found) == set(wanted):
            over = sum(found.values()) - sum(wanted.values())
            failures.append(f"{source.name}: content repeated against its definition in {path} ({over:+d} shapes and instances)")
        else:
            failures.append(f"{source.name}: differs from its definition in {path}")

for failure in failures:
    print(f"FAIL {failure}")
if not failures:
    others = f", black boxes {' '.join(black_boxes)}" if black_boxes else ""
    print(f"PASS {args.gds}: top cell {args.top}, layout for {len(masters) - len(black_boxes)} masters of the DEF, "
          f"{len(streamed)} cells defined once, {compared} definitions equal to the platform's and the blocks'{others}")
sys.exit(1 if failures else 0)
