#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
SCAN_FLOP = re.compile(r'^SDFH')
BUFFER = re.compile(r'^BUFx')
LAYER_NUMBER = re.compile(r'^M(\d+)$')


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1]
                elif words[:1] == ['SIZE'] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    """Assignments of a flow settings file, with the files that it includes read in place (paths from the project's root)."""
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r'^\s*include\s+(\S+)\s*$', line)
            if included:
                settings.update(read_settings(included.group(1)))
                continue
            match = re.match(r'^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def sections(text):
    found = {}
    for name in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
        match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
        found[name] = match.group(1) if match else ''
    return found


def read_def(path):
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    die = [int(value) / units for value in re.search(r'^DIEAREA (.*?) ;', text, re.M).group(1).replace('(', ' ').replace(')', ' ').split()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0', text, re.M)]
    parts = sections(text)

    components = {}
    for entry in parts['COMPONENTS'].split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?', entry, re.S)
        if match:
            name, master, status = match.group(1), match.group(2), match.group(3)
            components[name] = (master, status)

    pins = {}
    for entry in parts['PINS'].split(';\n'):
        name = re.search(r'-\s+(\S+)', entry)
        place = re.search(r'(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        layer = re.search(r'\+\s+LAYER\s+(\S+)', entry)
        if name and place:
            pins[name.group(1)] = (int(place.group(2)) / units, int(place.group(3)) / units, layer.group(1) if layer else None)

    nets = {}
    for entry in parts['NETS'].split(';\n'):
        name = re.search(r'-\s+(\S+)', entry)
        if name:
            nets[name.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry)
    special_layers = set(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', parts['SPECIALNETS']))
    return {'die': die, 'rows': rows, 'components': components, 'pins': pins, 'nets': nets,
            'special_layers': special_layers}


def trace_chains(layout):
    """Each chain from its scan_in port through buffers and the SI pins of scan flops to a scan_out port."""
    components, nets = layout['components'], layout['nets']
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    chains = {}
    for port in sorted(name for name in layout['pins'] if name.startswith('scan_in')):
        net, flops, visited = net_of.get(('PIN', port)), [], set()
        ending = None
        while net and net not in visited:
            visited.add(net)
            ports = [pin for instance, pin in nets[net] if instance == 'PIN' and pin.startswith('scan_out')]
            if ports:
                ending = ports[0]
                break
            step = None
            for instance, pin in nets[net]:
                master = components.get(instance, ('', None))[0]
                if pin == 'SI' and SCAN_FLOP.match(master):
                    flops.append(instance)
                    step = net_of.get((instance, 'QN'))
                elif pin == 'A' and BUFFER.match(master):
                    step = net_of.get((instance, 'Y'))
            net = step
        chains[port] = (flops, ending)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file', help='placed tile as DEF')
    parser.add_argument('--config', default='flow/tile/config.mk', help='flow settings of the tile')
    parser.add_argument('--lef', nargs='*', help='cell LEF files (default: the asap7 platform of FLOW_HOME)')
    parser.add_argument('--utilization', type=float, default=58.0, help='target utilization in percent')
    parser.add_argument('--chains', type=int, default=2, help='scan chains expected')
    parser.add_argument('--scripted', type=float, default=85.0, help='least share of flops at fixed sites in percent')
    arguments = parser.parse_args()

    lef_files = arguments.lef or glob.glob(os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef'))
    sizes = cell_sizes(lef_files)
    layout = read_def(arguments.def_file)
    settings = read_settings(arguments.config)
    failures = []

    # outline
    die = layout['die']
    if len(die) != 4:
        failures.append(f'die outline has {len(die) // 2} corners, not a rectangle')
    left, bottom, right, top = min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2])
    width, height = right - left, top - bottom
    print(f'outline: {width:.3f} x {height:.3f} um')
    if width <= height:
        failures.append('outline is not wider than tall')

    # utilization of the rows by the placed cells, tap cells left out
    core = (min(x for x, _, _ in layout['rows']), min(y for _, y, _ in layout['rows']),
            max(x + length for x, _, length in layout['rows']), max(y for _, y, _ in layout['rows']))
    row_height = min(size[1] for size in sizes.values())
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    missing = sorted({master for master, _ in layout['components'].values() if master not in sizes})
    if missing:
        failures.append(f'no LEF size for {len(missing)} cells, such as {missing[0]}')
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in layout['components'].values()
                    if master in sizes and not PHYSICAL_ONLY.match(master))
    utilization = 100.0 * cell_area / core_area
    print(f'utilization: {utilization:.1f}% ({cell_area:.1f} of {core_area:.1f} um2)')
    if abs(utilization - arguments.utilization) > 1.0:
        failures.append(f'utilization {utilization:.1f}% is not within a point of {arguments.utilization:.0f}%')

    # pin sides
    west_ports = [name for name in layout['pins'] if re.match(r'(op_|clk$|rst_sync$|scan_)', name)]
    east_ports = [name for name in layout['pins'] if name.startswith('res_')]
    off_west = [name for name in west_ports if abs(layout['pins'][name][0] - left) > 0.5]
    off_east = [name for name in east_ports if abs(layout['pins'][name][0] - right) > 0.5]
    print(f'pins: {len(west_ports)} west, {len(east_ports)} east')
    if off_west:
        failures.append(f'{len(off_west)} operand, clock, reset or scan pins are not on the west edge, such as {off_west[0]}')
    if off_east:
        failures.append(f'{len(off_east)} result pins are not on the east edge, such as {off_east[0]}')

    # routing layers
    lowest, highest = settings.get('MIN_ROUTING_LAYER', ''), settings.get('MAX_ROUTING_LAYER', '')
    print(f'routing layers: {lowest} to {highest}')
    if highest != 'M6' or lowest not in ('M1', 'M2'):
        failures.append(f'routing layers are {lowest} to {highest}, not within M1 to M6')
    used = {layer for _, _, layer in layout['pins'].values() if layer} | layout['special_layers']
    above = sorted(layer for layer in used if LAYER_NUMBER.match(layer) and int(LAYER_NUMBER.match(layer).group(1)) > 6)
    if above:
        failures.append(f'pins or power straps on {", ".join(above)}, above M6')

    # datapath registers at fixed sites
    flops = [status for master, status in layout['components'].values() if SCAN_FLOP.match(master)]
    fixed = sum(1 for status in flops if status == 'FIXED')
    share = 100.0 * fixed / len(flops) if flops else 0.0
    print(f'flops: {len(flops)} scan flops, {fixed} at fixed sites ({share:.1f}%)')
    if share < arguments.scripted:
        failures.append(f'only {share:.1f}% of the flops are at fixed sites, under {arguments.scripted:.0f}%')

    # scan chains
    chains = trace_chains(layout)
    lengths = [len(flops_in) for flops_in, _ in chains.values()]
    for port, (flops_in, ending) in chains.items():
        print(f'chain {port}: {len(flops_in)} flops, ends at {ending}')
        if ending is None:
            failures.append(f'chain from {port} reaches no scan_out port')
    stitched = defaultdict(int)
    for flops_in, _ in chains.values():
        for flop in flops_in:
            stitched[flop] += 1
    if len(chains) != arguments.chains:
        failures.append(f'{len(chains)} chains, not {arguments.chains}')
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f'chain lengths {lengths} differ by more than one flop')
    if len(stitched) != len(flops) or any(count > 1 for count in stitched.values()):
        failures.append(f'{len(stitched)} of {len(flops)} scan flops are in a chain, or some in two')

    for failure in failures:
        print(f'FAIL: {failure}')
    if failures:
        sys.exit(1)
    print('floorplan and scan targets met')


if __name__ == '__main__':
    main()
