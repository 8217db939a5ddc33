#!/usr/bin/env python3
import argparse
import re
import sys

FLOP_MASTER = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHL|ASYNC_DFF)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LEAST_SHARE = 0.85


def read_sites(path):
    sites = {}
    with open(path) as sites_file:
        for line in sites_file:
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}: bad line: {line.rstrip()}")
            name, x, y, orientation = fields
            sites[name] = (float(x), float(y), orientation)
    return sites


def read_components(path):
    units = None
    components = {}
    section = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orientation = match.groups()
                    components[name] = (master, status, int(x), int(y), orientation)
    if units is None or not components:
        raise ValueError(f"{path}: no units or no placed components")
    return units, components


def main():
    parser = argparse.ArgumentParser(description="Hold the registers of the datapath list to their sites in a DEF.")
    parser.add_argument("sites", help="datapath_sites.txt written by the placement script")
    parser.add_argument("def_file", help="placed or routed DEF of the tile")
    arguments = parser.parse_args()

    try:
        sites = read_sites(arguments.sites)
        units, components = read_components(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"datapath sites: {error}")
        return 1

    faults = []
    for name, (x, y, orientation) in sites.items():
        if name not in components:
            faults.append(f"{name}: missing")
            continue
        master, status, placed_x, placed_y, placed_orientation = components[name]
        where = (placed_x / units, placed_y / units, placed_orientation)
        # coordinates are compared in database units, since the list rounds them to 1 nm
        if (round(x * units), round(y * units), orientation) != (placed_x, placed_y, placed_orientation):
            faults.append(f"{name}: at {where}, scripted {(x, y, orientation)}")
        elif status != "FIXED":
            faults.append(f"{name}: {status}, not FIXED")

    flops = [name for name, (master, *_) in components.items() if FLOP_MASTER.match(master)]
    scripted = sum(1 for name in flops if name in sites)
    share = scripted / len(flops) if flops else 0.0

    for fault in faults[:20]:
        print(f"datapath sites: {fault}")
    print(f"datapath sites: {len(sites) - len(faults)} of {len(sites)} registers at their scripted sites")
    print(f"datapath sites: {scripted} of {len(flops)} flops scripted ({100 * share:.1f}%, at least {100 * LEAST_SHARE:.0f}%)")
    if faults or share < LEAST_SHARE:
        print("datapath sites: FAIL")
        return 1
    print("datapath sites: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
