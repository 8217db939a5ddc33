#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

VERILOG_INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
VERILOG_KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule'}
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
SYNTHESIZED_NAME = re.compile(r'^_\d+_$|.*[.$]')
# spare cells and their tie cells, placed after synthesis and counted apart from the function's cells
SPARE_NAME = re.compile(r'^spare_c\d+_')

# first match wins, so the order matters
NAME_RULES = [
    ('fill and decap', re.compile(r'^FILLER_')),
    ('tap cells', re.compile(r'^(TAP_TAPCELL_|PHY_EDGE_ROW_)')),
    ('clock tree', re.compile(r'^(clkbuf_|clkload|clkinv_|clkgate_|cts_)|_clock_buffer$')),
    ('scan', re.compile(r'^(scan_en_(root|leaf|column|row|spine)|scan_(in|out)_buffer_)')),
    ('hold buffers', re.compile(r'^hold\d+$')),
    ('operand bus taps', re.compile(r'^operand_(tap|inverter)_c\d+_')),
    ('repeaters and resizing', re.compile(
        r'^(rebuffer|split|load_slew|wire|max_cap|max_length|fanout|input|output|place)\d+$')),
    ('logic rebuilt by repair', re.compile(r'^remap\d+$')),
]
MASTER_RULES = [
    ('fill and decap', re.compile(r'^(FILLER|DECAP)')),
    ('tap cells', re.compile(r'^TAPCELL')),
    ('tie cells', re.compile(r'^TIE(HI|LO)')),
]
CLASSES = ['logic', 'flops', 'clock gates', 'tie cells', 'logic rebuilt by repair', 'clock tree', 'scan',
           'repeaters and resizing', 'hold buffers', 'operand bus taps', 'spare cells', 'tap cells', 'fill and decap',
           'macros', 'others']


def read_lefs(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro, block, area = words[1], False, None
                elif macro and words[0] == 'CLASS':
                    block = words[1] in ('BLOCK', 'PAD', 'RING')
                elif macro and words[0] == 'SIZE':
                    area = float(words[1]) * float(words[3])
                elif macro and words[0] == 'END' and words[1:] == [macro]:
                    if area is not None and macro not in sizes:
                        sizes[macro] = (area, block)
                    macro = None
    return sizes


def read_def(path):
    cells = []
    rows = []
    units = 1000
    inside = False
    entry = ''
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith('ROW '):
                    words = line.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((x, y, x + count * step))
                elif line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('COMPONENTS'):
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            entry += line
            if not entry.rstrip().endswith(';'):
                continue
            words = entry.split()
            entry = ''
            if words[0] != '-':
                continue
            status = next((word for word in words if word in ('PLACED', 'FIXED', 'COVER', 'UNPLACED')), 'UNPLACED')
            cells.append((words[1].replace('\\', ''), words[2], status))

    # core as the bounding box of the rows, which are cut around macros
    core = None
    heights = sorted({y for _, y, _ in rows})
    if len(heights) > 1:
        row_height = min(high - low for low, high in zip(heights, heights[1:]))
        width = max(right for _, _, right in rows) - min(left for left, _, _ in rows)
        height = heights[-1] + row_height - heights[0]
        core = width * height / units / units
    return cells, core


def read_verilog(path):
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                cells.append((match.group(2).lstrip('\\'), match.group(1), 'netlist'))
    return cells


def classify(name, master, sizes, reference):
    if sizes[master][1]:
        return 'macros'
    if SPARE_NAME.match(name):
        return 'spare cells'
    for label, rule in MASTER_RULES:
        if rule.match(master):
            return label
    for label, rule in NAME_RULES:
        if rule.search(name):
            return label
    if reference is not None and name not in reference:
        return 'others'
    if reference is None and not SYNTHESIZED_NAME.match(name):
        return 'others'
    if master.startswith('ICG'):
        return 'clock gates'
    if SEQUENTIAL.match(master):
        return 'flops'
    return 'logic'


def account(path, sizes, reference):
    if path.endswith('.def'):
        cells, core = read_def(path)
    else:
        cells, core = read_verilog(path), None
    missing = sorted({master for _, master, _ in cells if master not in sizes})
    if missing:
        sys.exit(f'{path}: no LEF for {", ".join(missing[:10])}')
    counts = Counter()
    areas = defaultdict(float)
    others = []
    for name, master, status in cells:
        label = classify(name, master, sizes, reference)
        counts[label] += 1
        areas[label] += sizes[master][0]
        if label == 'others':
            others.append((name, master))
    return {'counts': counts, 'areas': areas, 'others': others, 'core': core,
            'names': {name for name, _, _ in cells}, 'unplaced': sum(status == 'UNPLACED' for *_, status in cells)}


def main():
    parser = argparse.ArgumentParser(description='placed cells by class, with count and area')
    parser.add_argument('layouts', nargs='+', help='DEF files or Verilog netlists, one column each')
    parser.add_argument('--netlist', help='synthesized netlist whose instance names count as logic and flops')
    parser.add_argument('--lef', action='append', default=[], help='LEF with macro sizes (repeatable)')
    parser.add_argument('--list', type=int, default=20, help='most cells of the class others to list by name')
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef')
    sizes = read_lefs(arguments.lef + sorted(glob.glob(os.path.join(platform, '*.lef'))))
    reference = None
    if arguments.netlist:
        reference = {name for name, _, _ in read_verilog(arguments.netlist)}
    results = [account(path, sizes, reference) for path in arguments.layouts]

    # table
    labels = [label for label in CLASSES if any(result['counts'][label] for result in results)]
    heads = [os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))
             for path in arguments.layouts]
    rows = [['class'] + [item for head in heads for item in (head, 'um2')]]
    for label in labels:
        rows.append([label] + [item for result in results for item in
                               (f'{result["counts"][label]:,}', f'{result["areas"][label]:,.3f}')])
    rows.append(None)
    rows.append(['total'] + [item for result in results for item in
                             (f'{sum(result["counts"].values()):,}', f'{sum(result["areas"].values()):,.3f}')])
    outside = ('fill and decap', 'tap cells', 'macros')
    rows.append(['without fill, taps, macros'] + [item for result in results for item in (
        f'{sum(count for label, count in result["counts"].items() if label not in outside):,}',
        f'{sum(area for label, area in result["areas"].items() if label not in outside):,.3f}')])
    widths = [max(len(row[column]) for row in rows if row) for column in range(len(rows[0]))]
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [item.rjust(width) for item, width in zip(row[1:], widths[1:])]
        return '  '.join(cells).rstrip()

    print(rule)
    print(line(rows[0]))
    print(rule)
    for row in rows[1:]:
        print(rule.replace('=', '-') if row is None else line(row))
    print(rule)

    # utilization as the detailed placer gives it
    for head, result in zip(heads, results):
        if result['core']:
            used = sum(area for label, area in result['areas'].items() if label != 'fill and decap')
            taps = result['areas']['tap cells']
            print(f'{head}: core {result["core"]:,.3f} um2, cells, taps and macros {used:,.3f} um2, '
                  f'utilization {100 * used / result["core"]:.1f}% ({100 * (used - taps) / result["core"]:.1f}% '
                  f'without taps)')
        if result['unplaced']:
            print(f'{head}: {result["unplaced"]} cells not placed')
        if reference is not None and result['core']:
            gone = len(reference - result['names'])
            print(f'{head}: {gone} cells of the netlist are not in the layout')

    # the cells that no rule knows, by name pattern, then each one up to the limit
    for head, result in zip(heads, results):
        others = sorted(result['others'])
        if not others:
            continue
        print(f'{head}: {len(others)} cells match no rule')
        patterns = Counter((re.sub(r'\d+', 'N', name), master) for name, master in others)
        for (pattern, master), count in sorted(patterns.items()):
            print(f'  {count:6d}  {pattern}  {master}')
        for name, master in others[:arguments.list]:
            print(f'  {name} {master}')
        if len(others) > arguments.list:
            print(f'  ... and {len(others) - arguments.list} more (--list)')


if __name__ == '__main__':
    main()
