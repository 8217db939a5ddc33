#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_top_floorplan import read_def, read_lef


class EditError(Exception):
    pass


def component(text, inst):
    pattern = (r"^(\s*-\s+" + re.escape(inst) + r"\s+\S+[^;\n]*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)"
               r"(-?\d+)\s+(-?\d+)(\s*\)\s*)(\w+)")
    matches = list(re.finditer(pattern, text, re.MULTILINE))
    if len(matches) != 1:
        raise EditError(f"component {inst} is not one placed line of its own")
    return matches[0]


def place(text, inst, x=None, y=None, orient=None):
    match = component(text, inst)
    x = match.group(2) if x is None else str(x)
    y = match.group(3) if y is None else str(y)
    orient = match.group(5) if orient is None else orient
    return text[:match.start()] + match.group(1) + f"{x} {y}" + match.group(4) + orient + text[match.end():]


def standard_cells(text, count):
    """The first standard cells of the COMPONENTS section, placed ones ahead of fixed ones such as tap cells."""
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    found = re.findall(r"^\s*-\s+([\w.$]+)\s+\w+_ASAP7_75t_\w+[^;\n]*\+\s+(PLACED|FIXED)\s", section, re.MULTILINE)
    names = [name for name, status in found if status == "PLACED"]
    names += [name for name, status in found if status == "FIXED"]
    if len(names) < count:
        raise EditError(f"found {len(names)} placed standard cells, not {count}")
    return names[:count]


class Layout:
    def __init__(self, def_path, lef_paths):
        self.text = Path(def_path).read_text()
        self.scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        macros = read_lef(lef_paths)
        if macros.get("rtu_tile", {}).get("size") is None:
            raise EditError("no LEF size for rtu_tile")
        self.macros = macros
        self.tile_width, self.tile_height = macros["rtu_tile"]["size"]
        self.die, self.components, _, _ = read_def(def_path)

    def dbu(self, microns):
        return round(microns * self.scale)

    def placed(self, inst):
        item = self.components.get(inst)
        if item is None:
            raise EditError(f"{inst} is not placed")
        return item


# column A in R0 instead of mirrored
def column_a_unmirrored(layout):
    text = layout.text
    for index in range(4):
        text = place(text, f"u_tile_{index}", orient="N")
    return text, "u_tile_0 is N, not FN as column A must be"


# column B 2 um east, which widens the centre channel to 14 um
def centre_wide(layout):
    text = layout.text
    for index in range(4, 8):
        tile = layout.placed(f"u_tile_{index}")
        text = place(text, f"u_tile_{index}", x=layout.dbu(tile["x"] + 2.0))
    channel = layout.placed("u_tile_4")["x"] + 2.0 - layout.placed("u_tile_0")["x"] - layout.tile_width
    return text, f"centre channel between column A and column B is {channel:.3f} um, more than 12.000 um"


# the top row of tiles 2 um north, which widens the channel below it
def rows_apart(layout):
    text = layout.text
    for index in (0, 4):
        tile = layout.placed(f"u_tile_{index}")
        text = place(text, f"u_tile_{index}", y=layout.dbu(tile["y"] + 2.0))
    channel = layout.placed("u_tile_0")["y"] + 2.0 - layout.placed("u_tile_1")["y"] - layout.tile_height
    return text, f"channel between u_tile_0 and u_tile_1 is {channel:.3f} um, more than 12.000 um"


# the tmax store in R0, its pins facing west
def memory_unmirrored(layout):
    inst = "u_tmax_store.u_macro"
    return place(layout.text, inst, orient="N"), f"{inst} is N, not mirrored (MY)"


# clk from the west edge to the middle of the north edge
def pin_north(layout):
    text = layout.text
    start = text.index("\nPINS ")
    match = re.compile(r"^\s*-\s+clk\s+\+\s+NET\b[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                       re.MULTILINE).search(text, start)
    if match is None:
        raise EditError("pin clk is not placed")
    depth = int(match.group(1)) - layout.dbu(layout.die[0])
    x = layout.dbu((layout.die[0] + layout.die[2]) / 2)
    y = layout.dbu(layout.die[3]) - depth
    text = text[:match.start(1)] + f"{x} {y} ) S" + text[match.end(3):]
    return text, "pin clk is not on the west edge"


# a standard cell in the middle of the centre channel, beside the second row of tiles
def cell_in_centre(layout):
    inst = standard_cells(layout.text, 1)[0]
    x = layout.placed("u_tile_1")["x"] + layout.tile_width + 5.0
    y = layout.placed("u_tile_1")["y"] + 30.0
    text = place(layout.text, inst, x=layout.dbu(x), y=layout.dbu(y), orient="N")
    return text, "standard cells in the centre channel beside u_tile_1 and u_tile_5:"


# a standard cell 1 um east of the ray store, inside its halo
def cell_in_halo(layout):
    inst = standard_cells(layout.text, 2)[1]
    memory = layout.placed("u_ray_store.u_macro")
    size = layout.macros.get(memory["master"], {}).get("size")
    if size is None:
        raise EditError(f"no LEF size for {memory['master']}")
    x = memory["x"] + size[0] + 1.0
    y = memory["y"] + size[1] / 2
    text = place(layout.text, inst, x=layout.dbu(x), y=layout.dbu(y), orient="N")
    return text, "standard cells in the halo of u_ray_store.u_macro:"


# a short row in the centre channel beside the third row of tiles
def row_in_centre(layout):
    text = layout.text
    rows = list(re.finditer(r"^ROW (\S+) (\S+) .*\n", text, re.MULTILINE))
    if not rows:
        raise EditError("the DEF has no rows")
    x = layout.dbu(layout.placed("u_tile_2")["x"] + layout.tile_width + 3.0)
    y = layout.dbu(layout.placed("u_tile_2")["y"] + 30.0)
    row = f"ROW ROW_centre {rows[-1].group(2)} {x} {y} N DO 20 BY 1 STEP 54 0 ;\n"
    text = text[:rows[-1].end()] + row + text[rows[-1].end():]
    return text, "rows in the centre channel beside u_tile_2 and u_tile_6: 1, first ROW_centre"


CASES = {"column_a_r0": column_a_unmirrored, "centre_14um": centre_wide, "rows_apart": rows_apart,
         "sram_r0": memory_unmirrored, "clk_north": pin_north, "cell_centre": cell_in_centre,
         "cell_halo": cell_in_halo, "row_centre": row_in_centre}


def main():
    parser = argparse.ArgumentParser(description="Write copies of a compact top's DEF with one floorplan fault each, "
                                                 "and cases.txt naming the FAIL line that the floorplan check must "
                                                 "print for it.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="tile and SRAM LEF files")
    parser.add_argument("--out", required=True, help="folder of the copies")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_file, arguments.lef)
    except (OSError, EditError, AttributeError) as error:
        print(f"compact bad floorplans: {arguments.def_file}: {error}")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for name, edit in CASES.items():
        try:
            bad, expected = edit(layout)
        except (EditError, ValueError) as error:
            print(f"compact bad floorplans: {name}: {error}")
            return 1
        (out / f"{name}.def").write_text(bad)
        lines.append(f"{name} {expected}\n")
        print(f"{out / name}.def: {expected}")
    (out / "cases.txt").write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
