#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r'^\w+_ASAP7_75t_(L|SL|R|SRAM)$')
PHYSICAL_ONLY = re.compile(r'^(FILLER|FILLERxp5|TAPCELL|DECAP)')
VERILOG_INSTANCE = re.compile(r'^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(', re.MULTILINE)
DEF_COMPONENT = re.compile(r'^\s*-\s+\S+\s+(\S+)')


def masters_from_def(path):
    masters = Counter()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters[match.group(1)] += 1
    return masters


def masters_from_verilog(path):
    with open(path) as netlist:
        return Counter(VERILOG_INSTANCE.findall(netlist.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design', help='Verilog netlist or DEF')
    parser.add_argument('--limit', type=float, default=28.0, help='highest SLVT share in percent')
    arguments = parser.parse_args()

    if arguments.design.endswith('.def'):
        masters = masters_from_def(arguments.design)
    else:
        masters = masters_from_verilog(arguments.design)

    # fill, tap and decap cells carry no logic and are left out of both counts
    excluded = sum(count for name, count in masters.items() if PHYSICAL_ONLY.match(name))
    cells = {name: count for name, count in masters.items()
             if STANDARD_CELL.match(name) and not PHYSICAL_ONLY.match(name)}
    total = sum(cells.values())
    slvt = sum(count for name, count in cells.items() if name.endswith('_ASAP7_75t_SL'))
    if total == 0:
        print(f'{arguments.design}: no standard cells found')
        sys.exit(2)

    share = 100.0 * slvt / total
    print(f'{arguments.design}: {slvt} SLVT of {total} standard cells, {share:.1f}% '
          f'(limit {arguments.limit:.0f}%, {excluded} fill, tap and decap cells not counted)')
    if share > arguments.limit:
        print('FAIL: SLVT share above the limit')
        sys.exit(1)
    print('PASS')


if __name__ == '__main__':
    main()
