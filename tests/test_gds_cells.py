import subprocess
import sys
from pathlib import Path

import klayout.db as db

FLOW = Path(__file__).resolve().parent.parent / "flow"
CHECK = FLOW / "handoff" / "check_gds.py"
CUT_BACK = FLOW / "gds_cells.py"

DEF = """DESIGN top ;
COMPONENTS 2 ;
    - u_tile tile + FIXED ( 0 0 ) N ;
    - u_inv INVx1_TEST + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
"""


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(layer, 0)).insert(db.Box(left, bottom, right, top))


def library_cells(layout, extra_shape=False):
    inverter = layout.create_cell("INVx1_TEST")
    box(inverter, 1, 0, 0, 162, 270)
    box(inverter, 2, 20, 20, 60, 250)
    # the kit's own cells repeat some shapes
    box(inverter, 2, 20, 20, 60, 250)
    if extra_shape:
        box(inverter, 2, 100, 20, 140, 250)
    buffer = layout.create_cell("BUFx2_TEST")
    box(buffer, 1, 0, 0, 270, 270)
    return inverter


def tile_cells(layout, inverter):
    via = layout.create_cell("VIA_VIA12")
    box(via, 3, -10, -10, 10, 10)
    tile = layout.create_cell("tile")
    box(tile, 2, 0, 300, 1000, 320)
    tile.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    tile.insert(db.CellInstArray(via.cell_index(), db.Trans(40, 310)))
    return tile


def write(layout, path):
    layout.write(str(path))
    return path


def make_sources(folder):
    platform = folder / "platform"
    platform.mkdir()
    library = db.Layout()
    library.dbu = 0.001
    library_cells(library)
    write(library, platform / "library.gds")

    block = db.Layout()
    block.dbu = 0.001
    tile_cells(block, library_cells(block))
    block.delete_cell(block.cell("BUFx2_TEST").cell_index())
    write(block, folder / "tile.gds")
    (folder / "top.def").write_text(DEF)
    return platform, folder / "tile.gds"


def good_top(path, extra_shape=False):
    layout = db.Layout()
    layout.dbu = 0.001
    inverter = library_cells(layout, extra_shape)
    tile = tile_cells(layout, inverter)
    layout.delete_cell(layout.cell("BUFx2_TEST").cell_index())
    top = layout.create_cell("top")
    box(top, 2, 0, 0, 3000, 20)
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(2000, 0)))
    return write(layout, path)


def merged_by_name(path, platform, block):
    # as the flow's merge does: the top's own cell, then every file read into the same layout
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    box(top, 2, 0, 0, 3000, 20)
    top.insert(db.CellInstArray(layout.create_cell("tile").cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(layout.create_cell("INVx1_TEST").cell_index(), db.Trans(2000, 0)))
    layout.read(str(platform / "library.gds"))
    layout.read(str(block))
    trimmed = db.Layout()
    trimmed.dbu = layout.dbu
    trimmed.create_cell("top").copy_tree(layout.cell("top"))
    return write(trimmed, path)


def doubled_stream(source, path, name):
    # a second copy of one structure, which no layout object can hold
    data = source.read_bytes()
    position = start = 0
    current = None
    structures = {}
    while True:
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2:position + 4]
        if record == b"\x05\x02":
            start = position
        elif record == b"\x06\x06":
            current = data[position + 4:position + length].rstrip(b"\0").decode()
        elif record == b"\x07\x00":
            structures[current] = data[start:position + length]
        elif record == b"\x04\x00":
            path.write_bytes(data[:position] + structures[name] + data[position:])
            return path
        position += length


def check(gds, folder, platform, block):
    return subprocess.run([sys.executable, str(CHECK), "--gds", str(gds), "--def", str(folder / "top.def"),
                           "--top", "top", "--platform-gds", str(platform), "--block", str(block)],
                          capture_output=True, text=True)


def cut_back(gds, out, platform, block):
    return subprocess.run([sys.executable, str(CUT_BACK), "--gds", str(gds), "--out", str(out),
                           "--platform-gds", str(platform), "--block", str(block)], capture_output=True, text=True)


def test_one_definition_passes(tmp_path):
    platform, block = make_sources(tmp_path)
    result = check(good_top(tmp_path / "good.gds"), tmp_path, platform, block)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL" not in result.stdout
    assert "PASS" in result.stdout


def test_merge_by_name_repeats_and_fails(tmp_path):
    platform, block = make_sources(tmp_path)
    merged = merged_by_name(tmp_path / "merged.gds", platform, block)
    result = check(merged, tmp_path, platform, block)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL INVx1_TEST: content repeated" in result.stdout
    assert "PASS" not in result.stdout


def test_cut_back_gives_one_definition(tmp_path):
    platform, block = make_sources(tmp_path)
    merged = merged_by_name(tmp_path / "merged.gds", platform, block)
    result = cut_back(merged, tmp_path / "final.gds", platform, block)
    assert result.returncode == 0, result.stdout + result.stderr
    result = check(tmp_path / "final.gds", tmp_path, platform, block)
    assert result.returncode == 0, result.stdout + result.stderr
    repeated = db.Layout()
    repeated.read(str(tmp_path / "final.gds"))
    inverter = repeated.cell("INVx1_TEST")
    assert inverter.shapes(repeated.layer(2, 0)).size() == 2


def test_other_content_fails(tmp_path):
    platform, block = make_sources(tmp_path)
    other = good_top(tmp_path / "other.gds", extra_shape=True)
    result = check(other, tmp_path, platform, block)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL INVx1_TEST: differs from its definition" in result.stdout
    result = cut_back(other, tmp_path / "final.gds", platform, block)
    assert result.returncode == 1, result.stdout + result.stderr
    assert not (tmp_path / "final.gds").exists()


def test_structure_twice_fails(tmp_path):
    platform, block = make_sources(tmp_path)
    twice = doubled_stream(good_top(tmp_path / "good.gds"), tmp_path / "twice.gds", "VIA_VIA12")
    result = check(twice, tmp_path, platform, block)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL VIA_VIA12: defined 2 times in the stream" in result.stdout
