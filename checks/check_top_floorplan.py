#!/usr/bin/env python3
import argparse
import re
import sys

CHANNEL_LIMIT_UM = 12.0
TILE_COUNT = 8
MEMORY_MASTERS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeram_256x64")
LAYERS = [f"M{index}" for index in range(1, 10)]
TOP_LAYER = "M7"
EDGES = [
    ("west", re.compile(r"^(clk|rst_n|ray_\w+|tri_\w+|req_\w+)(\[\d+\])?$")),
    ("east", re.compile(r"^(hit_\w+|tmax_\w+)(\[\d+\])?$")),
    ("north", re.compile(r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)(\[\d+\])?$")),
    ("south", re.compile(r"^(scan_en|scan_in|scan_out)(\[\d+\])?$")),
]


def read_lef(paths):
    """Size of each macro and site, and where across its width each signal pin of a macro lies."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None and len(words) == 2):
                    name = words[1]
                    macros[name] = {"size": None, "pin_x": [], "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                    macros[name]["pins"].setdefault(pin, []).append(macros[name]["pin_x"][-1])
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if placed:
            components[match.group(1).replace("\\", "")] = {
                "master": match.group(2),
                "x": float(placed.group(1)) / scale,
                "y": float(placed.group(2)) / scale,
                "orient": placed.group(3),
            }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in re.split(r"\n\s*- ", section):
        name = block.split()[0] if block.split() else ""
        if "+ USE POWER" in block or "+ USE GROUND" in block or not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        pins[name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(1)) / scale if placed else None,
            "y": float(placed.group(2)) / scale if placed else None,
        }
    wired = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        wired = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", nets.group(1)))
    return die, components, pins, wired


def read_rows(path):
    """Site, origin, count and step of each row."""
    rows = []
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^\s*ROW (\S+) (\S+) (-?\d+) (-?\d+) \w+"
                             r"(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)? ;", text, re.M):
        name, site, x, y, across, up, step_x, step_y = match.groups()
        rows.append({"name": name, "site": site, "x": float(x) / scale, "y": float(y) / scale,
                     "across": int(across or 1), "up": int(up or 1),
                     "step_x": float(step_x or 0) / scale, "step_y": float(step_y or 0) / scale})
    return rows


def read_config(path):
    settings = {}
    for line in open(path):
        included = re.match(r"^\s*include\s+(\S+)\s*$", line)
        if included:
            settings.update(read_config(included.group(1)))
            continue
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def same_places(components, reference_path):
    """Master, place and orientation of every tile and SRAM against another layout of the top."""
    failures = []
    _, reference, _, _ = read_def(reference_path)
    macros = sorted(name for name, item in reference.items()
                    if item["master"] == "rtu_tile" or item["master"] in MEMORY_MASTERS)
    if len(macros) != TILE_COUNT + 7:
        failures.append(f"{reference_path} holds {len(macros)} tiles and SRAMs, not {TILE_COUNT + 7}")
    moved = 0
    for name in macros:
        was = reference[name]
        now = components.get(name)
        if now is None:
            failures.append(f"{name} is missing or not placed, {reference_path} has it")
            moved += 1
        elif (now["master"] != was["master"] or now["orient"] != was["orient"]
              or abs(now["x"] - was["x"]) > 1e-6 or abs(now["y"] - was["y"]) > 1e-6):
            failures.append(f"{name} is {now['master']} at ({now['x']:.3f}, {now['y']:.3f}) {now['orient']}, "
                            f"{reference_path} has {was['master']} at ({was['x']:.3f}, {was['y']:.3f}) "
                            f"{was['orient']}")
            moved += 1
    print(f"macros: {len(macros) - moved} of {len(macros)} tiles and SRAMs placed as in {reference_path}")
    return failures


def check_memories(components, macros, west_edge, west_of):
    """Every SRAM mirrored, its pins toward the feeder, and west of the given edge."""
    failures = []
    memories = {name: item for name, item in components.items() if item["master"] in MEMORY_MASTERS}
    if len(memories) != 7:
        failures.append(f"found {len(memories)} SRAMs, not 7")
    for name, memory in sorted(memories.items()):
        width, height = macros[memory["master"]]["size"]
        pin_x = macros[memory["master"]]["pin_x"]
        west_pins = all(x < width / 2 for x in pin_x)
        # FN is the DEF name of MY: a master with its pins on the west edge then shows them on the east
        faces_east = (memory["orient"] == "FN" and west_pins) or (memory["orient"] == "N" and not west_pins)
        if memory["orient"] != "FN":
            failures.append(f"{name} is {memory['orient']}, not mirrored (MY)")
        if not faces_east:
            failures.append(f"{name} does not face east")
        if memory["x"] + width > west_edge:
            failures.append(f"{name} is not west of {west_of}")
    return failures


def check_pins(pins, die):
    failures = []
    die_left, die_bottom, die_right, die_top = die
    counts = {edge: 0 for edge, _ in EDGES}
    for name, pin in pins.items():
        edge = next((edge for edge, pattern in EDGES if pattern.match(name)), None)
        if edge is None:
            failures.append(f"pin {name} has no edge")
            continue
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        found = {"west": pin["x"] <= die_left + 0.5, "east": pin["x"] >= die_right - 0.5,
                 "south": pin["y"] <= die_bottom + 0.5, "north": pin["y"] >= die_top - 0.5}
        if not found[edge]:
            failures.append(f"pin {name} is not on the {edge} edge")
        if pin["layer"] not in LAYERS[:LAYERS.index(TOP_LAYER) + 1]:
            failures.append(f"pin {name} is on {pin['layer']}")
        counts[edge] += 1
    print("pins: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    return failures


def check_layers(settings, wired):
    failures = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer = settings.get(key)
        if layer not in LAYERS[:LAYERS.index(TOP_LAYER) + 1]:
            failures.append(f"{key} is {layer}, outside M1 to {TOP_LAYER}")
    for layer in sorted(wired):
        if LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            failures.append(f"signal wiring on {layer}")
    return failures


def check(def_path, lef_paths, config_path, reference_path=None):
    failures = []
    macros = read_lef(lef_paths)
    die, components, pins, wired = read_def(def_path)
    die_left, die_bottom, die_right, die_top = die

    # tile column
    tiles = []
    for index in range(TILE_COUNT):
        tile = components.get(f"u_tile_{index}")
        if not tile:
            failures.append(f"u_tile_{index} is missing or not placed")
            continue
        if tile["orient"] != "N":
            failures.append(f"u_tile_{index} is {tile['orient']}, not R0")
        tiles.append(tile)
    if len(tiles) == TILE_COUNT:
        width, height = macros["rtu_tile"]["size"]
        if len({tile["x"] for tile in tiles}) != 1:
            failures.append("the tiles are not in one column")
        for index in range(1, TILE_COUNT):
            channel = tiles[index - 1]["y"] - (tiles[index]["y"] + height)
            if channel <= 0:
                failures.append(f"u_tile_{index} is not south of u_tile_{index - 1}")
            elif channel > CHANNEL_LIMIT_UM + 1e-6:
                failures.append(f"channel between u_tile_{index - 1} and u_tile_{index} is {channel:.3f} um")
        print(f"tiles: x {tiles[0]['x']:.3f} um, channels "
              f"{min(tiles[i - 1]['y'] - tiles[i]['y'] - height for i in range(1, TILE_COUNT)):.3f} to "
              f"{max(tiles[i - 1]['y'] - tiles[i]['y'] - height for i in range(1, TILE_COUNT)):.3f} um")

    # SRAM column, pin edge toward the feeder
    tile_left = min((tile["x"] for tile in tiles), default=die_right)
    failures += check_memories(components, macros, tile_left, "the tiles")

    failures += check_pins(pins, die)
    failures += check_layers(read_config(config_path), wired)

    if reference_path:
        failures += same_places(components, reference_path)
    return failures


def outline(item, size):
    width, height = size
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (item["x"], item["y"], item["x"] + width, item["y"] + height)


def overlaps(first, second):
    return (first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6
            and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6)


def facing(macro, pin_names, orient):
    """Edges that the named pins of a macro face in a placement of the given orientation."""
    width = macro["size"][0]
    sides = set()
    for name in pin_names:
        for x in macro["pins"][name]:
            side = "west" if x < width / 2 else "east"
            # FN and S flip the macro east to west
            if orient in ("FN", "S"):
                side = "east" if side == "west" else "west"
            sides.add(side)
    return sides


def check_columns(def_path, lef_paths, config_path, reference_path=None):
    failures = []
    macros = read_lef(lef_paths)
    die, components, pins, wired = read_def(def_path)
    rows = read_rows(def_path)
    settings = read_config(config_path)

    # sizes and settings that every later step needs
    masters = {"rtu_tile"} | {item["master"] for item in components.values() if item["master"] in MEMORY_MASTERS}
    for master in sorted(masters):
        if master not in macros or macros[master]["size"] is None:
            failures.append(f"no LEF size for {master}")
    for key in ("CORE_MARGIN", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        try:
            float(settings.get(key, ""))
        except ValueError:
            failures.append(f"{key} is {settings.get(key)}, not a number")
    if not rows:
        failures.append("the DEF has no rows")
    if failures:
        return failures
    width, height = macros["rtu_tile"]["size"]
    margin = float(settings["CORE_MARGIN"])
    core_bottom, core_top = die[1] + margin, die[3] - margin
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])

    # two columns of tiles, column A mirrored with its operand pins east and column B in R0 with them west
    row_count = TILE_COUNT // 2
    columns = (("A", "FN", "east", "west"), ("B", "N", "west", "east"))
    operand_pins = [name for name in macros["rtu_tile"]["pins"] if not name.startswith("res_")]
    result_pins = [name for name in macros["rtu_tile"]["pins"] if name.startswith("res_")]
    if not operand_pins or not result_pins:
        failures.append("the tile's LEF has no operand or no result pins")
    tiles = {}
    for column, (label, orient, operand_side, result_side) in enumerate(columns):
        for row in range(row_count):
            name = f"u_tile_{column * row_count + row}"
            tile = components.get(name)
            if not tile or tile["master"] != "rtu_tile":
                failures.append(f"{name} is missing, not placed or not an rtu_tile")
                continue
            tiles[name] = tile
            if tile["orient"] != orient:
                failures.append(f"{name} is {tile['orient']}, not {orient} as column {label} must be")
            for group, pin_names, side in (("operand", operand_pins, operand_side),
                                           ("result", result_pins, result_side)):
                sides = facing(macros["rtu_tile"], pin_names, tile["orient"])
                if pin_names and sides != {side}:
                    failures.append(f"{name} has its {group} pins facing {' and '.join(sorted(sides))}, not {side}")
    if len(tiles) != TILE_COUNT:
        return failures + check_memories(components, macros, die[2], "the tiles") + check_pins(pins, die) \
            + check_layers(settings, wired)
    column_a = [tiles[f"u_tile_{row}"] for row in range(row_count)]
    column_b = [tiles[f"u_tile_{row_count + row}"] for row in range(row_count)]
    for label, column in (("A", column_a), ("B", column_b)):
        if len({tile["x"] for tile in column}) != 1:
            failures.append(f"column {label} is not straight")
    for row in range(row_count):
        if abs(column_a[row]["y"] - column_b[row]["y"]) > 1e-6:
            failures.append(f"u_tile_{row} and u_tile_{row + row_count} are not at the same height")
    print(f"tiles: column A {column_a[0]['orient']} at x {column_a[0]['x']:.3f} um, column B {column_b[0]['orient']} "
          f"at x {column_b[0]['x']:.3f} um, rows at y " + ", ".join(f"{tile['y']:.3f}" for tile in column_a) + " um")

    # channels, each more than zero and at most the limit
    def limit(label, channel):
        if channel <= 1e-6:
            failures.append(f"{label} is {channel:.3f} um, the tiles overlap or touch")
        elif channel > CHANNEL_LIMIT_UM + 1e-6:
            failures.append(f"{label} is {channel:.3f} um, more than {CHANNEL_LIMIT_UM:.3f} um")
        return channel

    centre_west = max(tile["x"] for tile in column_a) + width
    centre_east = min(tile["x"] for tile in column_b)
    centre = limit("centre channel between column A and column B", centre_east - centre_west)
    between = []
    north = []
    south = []
    for label, column, first in (("A", column_a, 0), ("B", column_b, row_count)):
        for row in range(1, row_count):
            between.append(limit(f"channel between u_tile_{first + row - 1} and u_tile_{first + row}",
                                 column[row - 1]["y"] - (column[row]["y"] + height)))
        north.append(limit(f"north channel of column {label}", core_top - (column[0]["y"] + height)))
        south.append(limit(f"south channel of column {label}", column[-1]["y"] - core_bottom))
    print(f"channels: centre {centre:.3f} um, between rows {min(between):.3f} to {max(between):.3f} um, "
          f"north {min(north):.3f} to {max(north):.3f} um, south {min(south):.3f} to {max(south):.3f} um")

    # SRAM column west of column A, pins toward the feeder
    failures += check_memories(components, macros, min(tile["x"] for tile in column_a), "column A")

    failures += check_pins(pins, die)
    failures += check_layers(settings, wired)

    # keep-outs: the macros with their halo, and the centre channel beside each row of tiles
    keepouts = []
    for name, item in sorted(components.items()):
        if item["master"] == "rtu_tile" or item["master"] in MEMORY_MASTERS:
            left, bottom, right, top = outline(item, macros[item["master"]]["size"])
            keepouts.append((f"the halo of {name}", (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)))
    for row in range(row_count):
        bottom = min(column_a[row]["y"], column_b[row]["y"])
        top = max(column_a[row]["y"], column_b[row]["y"]) + height
        if centre_east > centre_west:
            keepouts.append((f"the centre channel beside u_tile_{row} and u_tile_{row + row_count}",
                             (centre_west, bottom, centre_east, top)))
    cells = {}
    unsized = {}
    for name, item in components.items():
        if item["master"] == "rtu_tile" or item["master"] in MEMORY_MASTERS:
            continue
        macro = macros.get(item["master"])
        if macro is None or macro["size"] is None:
            unsized[item["master"]] = unsized.get(item["master"], 0) + 1
            continue
        cells[name] = (item["master"], outline(item, macro["size"]))
    for master, count in sorted(unsized.items()):
        failures.append(f"no LEF size for {master}, {count} cells unchecked")
    row_boxes = {}
    for row in rows:
        site = macros.get(row["site"])
        if site is None or site["size"] is None:
            failures.append(f"no LEF size for site {row['site']} of {row['name']}")
            continue
        row_boxes[row["name"]] = (row["x"], row["y"], row["x"] + (row["across"] - 1) * row["step_x"] + site["size"][0],
                                  row["y"] + (row["up"] - 1) * row["step_y"] + site["size"][1])
    cells_in = set()
    rows_in = set()
    for label, box in keepouts:
        found = sorted(name for name, (_, cell) in cells.items() if overlaps(cell, box))
        if found:
            master, cell = cells[found[0]]
            failures.append(f"standard cells in {label}: {len(found)}, first {found[0]} ({master}) "
                            f"at ({cell[0]:.3f}, {cell[1]:.3f})")
            cells_in.update(found)
        found = sorted(name for name, row_box in row_boxes.items() if overlaps(row_box, box))
        if found:
            failures.append(f"rows in {label}: {len(found)}, first {found[0]} at "
                            f"({row_boxes[found[0]][0]:.3f}, {row_boxes[found[0]][1]:.3f})")
            rows_in.update(found)
    print(f"keep-outs: {len(cells_in)} of {len(cells)} standard cells and {len(rows_in)} of {len(row_boxes)} rows "
          f"in the halos ({halo_x:.3f} by {halo_y:.3f} um) of {len(keepouts) - row_count} macros "
          f"or in the centre channel beside the tiles")

    if reference_path:
        failures += same_places(components, reference_path)
    return failures


def main():
    parser = argparse.ArgumentParser(description="rtu_top floorplan: tile columns, SRAM column, pin edges, layers, "
                                                 "keep-outs of the two-column top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="tile and SRAM LEF files, and with --columns 2 "
                        "the standard cell LEF files")
    parser.add_argument("--config", required=True, help="flow settings (make syntax)")
    parser.add_argument("--same-places", metavar="DEF", help="layout of the top whose tiles and SRAMs must be "
                        "placed alike")
    parser.add_argument("--columns", type=int, choices=(1, 2), default=1, help="one column of eight tiles "
                        "(release 1.0) or two of four (the compact top)")
    arguments = parser.parse_args()
    if arguments.columns == 2:
        failures = check_columns(arguments.def_path, arguments.lef, arguments.config, arguments.same_places)
    else:
        failures = check(arguments.def_path, arguments.lef, arguments.config, arguments.same_places)
    for failure in failures:
        print(f"FAIL {failure}")
    print("top floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
