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
    """Size of each macro and the side of its outline that its signal pins lie on."""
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
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pin_x": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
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
    memories = {name: item for name, item in components.items() if item["master"] in MEMORY_MASTERS}
    if len(memories) != 7:
        failures.append(f"found {len(memories)} SRAMs, not 7")
    tile_left = min((tile["x"] for tile in tiles), default=die_right)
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
        if memory["x"] + width > tile_left:
            failures.append(f"{name} is not west of the tiles")

    # pins by edge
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

    # routing layers
    settings = read_config(config_path)
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer = settings.get(key)
        if layer not in LAYERS[:LAYERS.index(TOP_LAYER) + 1]:
            failures.append(f"{key} is {layer}, outside M1 to {TOP_LAYER}")
    for layer in sorted(wired):
        if LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            failures.append(f"signal wiring on {layer}")

    if reference_path:
        failures += same_places(components, reference_path)
    return failures


def main():
    parser = argparse.ArgumentParser(description="rtu_top floorplan: tile column, SRAM column, pin edges, layers")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="tile and SRAM LEF files")
    parser.add_argument("--config", required=True, help="flow settings (make syntax)")
    parser.add_argument("--same-places", metavar="DEF", help="layout of the top whose tiles and SRAMs must be "
                        "placed alike")
    arguments = parser.parse_args()
    failures = check(arguments.def_path, arguments.lef, arguments.config, arguments.same_places)
    for failure in failures:
        print(f"FAIL {failure}")
    print("top floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
