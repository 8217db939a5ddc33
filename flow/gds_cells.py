import argparse
import glob
import sys
from collections import Counter

import klayout.db as db


def properties(item):
    return tuple(sorted((str(key), str(value)) for key, value in item.properties().items())) if item.has_prop_id() else ()


def shape_key(shape, layer):
    if shape.is_box():
        geometry = str(shape.dbox)
    elif shape.is_path():
        geometry = str(shape.dpath)
    elif shape.is_text():
        geometry = str(shape.dtext)
    else:
        geometry = str(shape.dpolygon)
    return layer, geometry, properties(shape)


def instance_key(instance):
    child = instance.cell.name
    if instance.is_regular_array():
        array = (instance.na, instance.nb, str(instance.da), str(instance.db))
    else:
        array = ()
    return child, str(instance.dcplx_trans), array, properties(instance)


def layer_of(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def contents(cell):
    owner = cell.layout()
    keys = Counter()
    for index in owner.layer_indexes():
        layer = layer_of(owner, index)
        keys.update(shape_key(shape, layer) for shape in cell.shapes(index).each())
    keys.update(("instance",) + instance_key(instance) for instance in cell.each_inst())
    return keys


def library_files(folder):
    return sorted(glob.glob(f"{folder}/*.gds"))


def read(path, editable=False):
    layout = db.Layout(editable)
    layout.read(path)
    return layout


def trim(cell, wanted):
    owner = cell.layout()
    left = Counter(wanted)
    extra = []
    for index in owner.layer_indexes():
        layer = layer_of(owner, index)
        for shape in cell.shapes(index).each():
            key = shape_key(shape, layer)
            if left[key]:
                left[key] -= 1
            else:
                extra.append((index, shape))
    for index, shape in extra:
        cell.shapes(index).erase(shape)
    instances = []
    for instance in cell.each_inst():
        key = ("instance",) + instance_key(instance)
        if left[key]:
            left[key] -= 1
        else:
            instances.append(instance)
    for instance in instances:
        cell.erase(instance)
    return len(extra) + len(instances)


def main():
    parser = argparse.ArgumentParser(description="one definition of each library and block cell in a merged GDS")
    parser.add_argument("--gds", required=True, help="GDS written by the flow's merge")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform-gds", required=True, help="folder of the platform's GDS files")
    parser.add_argument("--block", action="append", default=[], metavar="GDS", help="GDS of a hard block merged in")
    args = parser.parse_args()

    libraries = library_files(args.platform_gds)
    if not libraries:
        print(f"FAIL no GDS files in {args.platform_gds}")
        return 1
    merged = read(args.gds, editable=True)
    sources = [(path, read(path)) for path in libraries + args.block]

    # The merge reads every file into one layout and adds the content of a cell that is already there to it,
    # so a cell that two files define comes out with its shapes and instances repeated. The platform's own cells
    # repeat some shapes, so each cell is cut back to its source's counts, never to single shapes.
    failures = []
    definitions = {}
    for path, layout in sources:
        for source in layout.each_cell():
            if merged.cell(source.name) is None:
                continue
            wanted = contents(source)
            if source.name not in definitions:
                definitions[source.name] = (path, wanted)
            elif definitions[source.name][1] != wanted:
                failures.append(f"{source.name}: defined differently in {definitions[source.name][0]} and {path}")

    dropped = Counter()
    for name, (path, wanted) in sorted(definitions.items()):
        cell = merged.cell(name)
        found = contents(cell)
        if set(found) != set(wanted) or any(found[key] < count for key, count in wanted.items()):
            failures.append(f"{name}: differs from its definition in {path}")
        elif found != wanted:
            dropped[name] = trim(cell, wanted)
            if contents(cell) != wanted:
                failures.append(f"{name}: still differs from its definition in {path} after the repeats were dropped")

    print(f"NOTE {len(dropped)} cells held repeated content, {sum(dropped.values())} shapes and instances dropped")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"PASS {args.out}: {len(definitions)} cell definitions equal to their sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
