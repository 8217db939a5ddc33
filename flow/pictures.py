#!/usr/bin/env python3
import argparse
import glob
import os
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)')
DEF_COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
DEF_PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')

# tile groups by register name, first match wins
TILE_GROUPS = [
    ('FMA 0', re.compile(r'^u_fma_0\.'), 0x3b7dd8, 0x9cc0ee),
    ('FMA 1', re.compile(r'^u_fma_1\.'), 0x2e9e4f, 0x9bd8aa),
    ('FMA 2', re.compile(r'^u_fma_2\.'), 0xd9822b, 0xf0c295),
    ('operand buffer', re.compile(r'^u_operand_buffer\.'), 0x8a4fbf, 0xcdb1e4),
    ('hit compare', re.compile(r'^u_hit_compare\.'), 0xd23a3a, 0xf0a0a0),
    ('schedule and control', re.compile(r'^(u_schedule|u_in_gate|u_out_gate)\.'), 0xc9a400, 0xf0df8a),
    ('port registers', re.compile(r'^(in|out)_\w+_reg'), 0x4d4d4d, 0xa6a6a6),
]
UNGROUPED = ('other cells', None, 0x808080, 0xdcdcdc)
CONTROL_PINS = {'CLK', 'SE', 'SI', 'clk', 'rclk', 'wclk'}


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro, pin = words[1], None
                    if macro not in macros:
                        macros[macro] = {'size': None, 'outputs': set(), 'block': False}
                elif macro is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    macros[macro]['block'] = words[1] == 'BLOCK'
                elif words[0] == 'SIZE' and pin is None:
                    macros[macro]['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin and words[1] == 'OUTPUT':
                    macros[macro]['outputs'].add(pin)
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return {name: macro for name, macro in macros.items() if macro['size']}


def def_entries(path, section):
    inside = False
    entry = ''
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith(section + ' '):
                    inside = True
                continue
            if line.startswith('END ' + section):
                return
            entry += line
            if entry.rstrip().endswith(';'):
                yield ' '.join(entry.split())
                entry = ''


def read_def(path, macros):
    units = 1000
    die = None
    with open(path) as layout:
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(word) for word in re.findall(r'-?\d+', line)]
                die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                break
    cells = {}
    for entry in def_entries(path, 'COMPONENTS'):
        match = DEF_COMPONENT.match(entry)
        if not match:
            continue
        name, master, status, x, y, orientation = match.groups()
        width, height = macros[master]['size']
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        cells[name.replace('\\', '')] = {
            'master': master, 'fixed': status == 'FIXED',
            'box': db.DBox(left, bottom, left + width, bottom + height)}
    return die, cells


def read_nets(path):
    for entry in def_entries(path, 'NETS'):
        yield [(cell.replace('\\', ''), pin) for cell, pin in DEF_PIN.findall(entry.split('+')[0]) if cell != 'PIN']


def group_of_register(name):
    for group in TILE_GROUPS:
        if group[1].match(name):
            return group[0]
    return None


def label_tile_cells(path, cells, macros):
    # each register takes its group from its name, and every other cell the group that most of its loads have
    sinks = defaultdict(list)
    for pins in read_nets(path):
        drivers = [cell for cell, pin in pins if cell in cells and pin in macros[cells[cell]['master']]['outputs']]
        loads = [cell for cell, pin in pins if cell in cells and pin not in CONTROL_PINS
                 and pin not in macros[cells[cell]['master']]['outputs']]
        for driver in drivers:
            sinks[driver].extend(loads)
    labels = {}
    for name, cell in cells.items():
        if SEQUENTIAL.match(cell['master']):
            labels[name] = group_of_register(name)

    # iterative walk over the cones, loads first
    for start in cells:
        if start in labels or PHYSICAL.match(cells[start]['master']):
            continue
        stack = [start]
        visiting = {start}
        while stack:
            name = stack[-1]
            pending = [load for load in sinks[name] if load not in labels and load not in visiting]
            if pending:
                stack.extend(pending)
                visiting.update(pending)
                continue
            stack.pop()
            votes = Counter(labels.get(load) for load in sinks[name] if labels.get(load))
            labels[name] = votes.most_common(1)[0][0] if votes else None
    return labels


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell('picture')
        self.styles = []

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = len(self.styles) + 1
        self.styles.append((index, fill, frame if frame is not None else fill, hollow, width))
        return self.layout.layer(index, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def label(self, layer, string, x, y, height, align='center'):
        text = db.DText(string, db.DTrans(db.DVector(x, y)), height, 2)
        text.halign = 0 if align == 'left' else 1
        text.valign = 1
        self.top.shapes(layer).insert(text)

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config('background-color', '#ffffff')
        view.set_config('grid-visible', 'false')
        view.set_config('apply-text-trans', 'true')
        view.set_config('text-lazy-rendering', 'false')

        # The view marks every text origin with a dot in the frame colour of its layer, so a text layer takes the
        # colour of what lies under its texts and the letters are drawn in the text colour.
        view.set_config('text-color', '#1a1a1a')
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame_color, hollow, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f'{number}/0@{index + 1}'
            node.fill_color = fill
            node.frame_color = frame_color
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)


def draw_top(arguments, macros):
    die, cells = read_def(arguments.def_file, macros)
    picture = Picture()
    standard = picture.layer(0xd4d4d4)
    tile_fill = picture.layer(0xcfe3d0, 0x2f6b3a)
    tile_ink = picture.layer(0xcfe3d0, width=2)
    memory_fill = picture.layer(0xc8d8ee, 0x27528f)
    outline = picture.layer(0x000000, 0x000000, hollow=True)
    ink = picture.layer(0xffffff, width=2)
    leaders = picture.layer(0x27528f, 0x27528f, hollow=True)

    spare = picture.layer(0xd7301f, 0xd7301f)

    picture.box(outline, die)
    for name, cell in cells.items():
        master = macros[cell['master']]
        if master['block']:
            continue
        if not PHYSICAL.match(cell['master']):
            picture.box(standard, cell['box'])

    # spare cells, each drawn 3 um larger so that a cluster shows at the picture's scale
    if arguments.spares:
        for name, cell in cells.items():
            if name.startswith('spare_c'):
                picture.box(spare, cell['box'].enlarged(3.0, 3.0))

    # tiles carry their name inside, the SRAMs in a column of labels west of the die
    margin = arguments.label_margin
    size = arguments.label_size
    blocks = sorted(((name, cell) for name, cell in cells.items() if macros[cell['master']]['block']),
                    key=lambda item: -item[1]['box'].center().y)
    for name, cell in blocks:
        box = cell['box']
        memory = cell['master'].startswith('fake')
        picture.box(memory_fill if memory else tile_fill, box)
        picture.box(outline, box)
        instance = name.removesuffix('.u_macro')
        if not memory:
            picture.label(tile_ink, instance, box.center().x, box.center().y, 2 * size)
            continue
        y = box.center().y
        picture.label(ink, instance, die.left - margin, y + 0.7 * size, size, align='left')
        picture.label(ink, cell['master'], die.left - margin, y - 0.7 * size, 0.8 * size, align='left')
        picture.box(leaders, db.DBox(die.left - 3, y - 0.15, box.left + 1.5, y + 0.15))

    # gcell edges that the global route left over capacity, one shade for one track over and one for more
    if arguments.congestion:
        light = picture.layer(0xfdae61, 0xfdae61)
        heavy = picture.layer(0xd7191c, 0xd7191c)
        text = open(arguments.congestion).read()
        pattern = r'congestion:(\d+)\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)'
        for match in re.finditer(pattern, text):
            over = int(match.group(1))
            left, bottom, right, top = (float(value) for value in match.groups()[1:])
            picture.box(light if over == 1 else heavy, db.DBox(left, bottom, right, top))

    frame = db.DBox(die.left - margin - 5, die.bottom - 4, die.right + 4, die.top + 4)
    picture.save(arguments.png, frame, arguments.width)


def draw_tile(arguments, macros):
    die, cells = read_def(arguments.def_file, macros)
    labels = label_tile_cells(arguments.def_file, cells, macros)
    picture = Picture()
    layers = {}
    for group, _, strong, light in TILE_GROUPS + [UNGROUPED]:
        layers[group] = (picture.layer(light), picture.layer(strong))
    outline = picture.layer(0x000000, 0x000000, hollow=True)
    ink = picture.layer(0xffffff, width=2)

    picture.box(outline, die)
    for name, cell in cells.items():
        if PHYSICAL.match(cell['master']):
            continue
        light, strong = layers[labels.get(name) or UNGROUPED[0]]
        picture.box(strong if cell['fixed'] else light, cell['box'])

    # legend east of the die
    size = arguments.label_size
    x = die.right + 3 * size
    y = die.top - size
    for group, _, strong, light in TILE_GROUPS + [UNGROUPED]:
        light_layer, strong_layer = layers[group]
        picture.box(strong_layer, db.DBox(x, y - size / 2, x + size, y + size / 2))
        picture.box(light_layer, db.DBox(x + size, y - size / 2, x + 2 * size, y + size / 2))
        picture.label(ink, group, x + 2.5 * size, y, size, align='left')
        y -= 2 * size
    y -= size
    notes = ('dark: registers at scripted sites', 'light: cells placed by the placer,', 'logic with the registers it feeds')
    for line in notes:
        picture.label(ink, line, x, y, 0.8 * size, align='left')
        y -= 1.6 * size

    # about 0.83 of the text height per character
    width = max(0.83 * 0.8 * size * max(len(line) for line in notes),
                2.5 * size + 0.83 * size * max(len(group[0]) for group in TILE_GROUPS))
    frame = db.DBox(die.left - 1, die.bottom - 1, x + width + size, die.top + 1)
    picture.save(arguments.png, frame, arguments.width)


def main():
    parser = argparse.ArgumentParser(description='layout pictures for the documents')
    parser.add_argument('level', choices=['top', 'tile'])
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('png', metavar='PNG')
    parser.add_argument('--lef', action='append', default=[], help='LEF of a macro (repeatable)')
    parser.add_argument('--spares', action='store_true', help='mark the spare cells (spare_c*) in red')
    parser.add_argument('--congestion', metavar='RPT', help="the global route's congestion report, drawn over the top")
    parser.add_argument('--width', type=int, help='picture width in pixels (top 600, tile 1000)')
    parser.add_argument('--label-size', type=float, help='text height in um (top 5, tile 2)')
    parser.add_argument('--label-margin', type=float, default=66.0, help='label column west of the top in um')
    arguments = parser.parse_args()
    if arguments.width is None:
        arguments.width = 600 if arguments.level == 'top' else 1000
    if arguments.label_size is None:
        arguments.label_size = 5.0 if arguments.level == 'top' else 2.0

    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef')
    macros = read_lefs(arguments.lef + sorted(glob.glob(os.path.join(platform, 'asap7sc7p5t_28_*.lef')))
                       + sorted(glob.glob(os.path.join(platform, 'fake*.lef'))))
    if arguments.level == 'top':
        draw_top(arguments, macros)
    else:
        draw_tile(arguments, macros)


if __name__ == '__main__':
    main()
