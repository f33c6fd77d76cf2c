# ----------------------------------------------------------------------------
# test_gds_layer_diff.py
# GDS layer difference on small layouts written by the test
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

import pytest

try:
    import klayout.db as db
except ImportError as error:  # every test fails below, none is skipped
    db = None
    IMPORT_ERROR = error

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "checks" / "gds_layer_diff.py"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"
M1, V1, M2, M3 = (19, 0), (21, 0), (20, 0), (30, 0)
LAYER_MAP = "M1 drawing 19 0\nV1 drawing 21 0\nM2 drawing 20 0\nM3 drawing 30 0\nM3 label 30 2\n"


def needs_klayout():
    assert db is not None, f"klayout.db is not importable by {sys.executable}: {IMPORT_ERROR}"


def write_gds(path, change=None):
    # TOP holds two placements of CELL_A, an array of VIA and an M3 wire.
    # CELL_A holds M1 and M2, VIA holds V1 with M1 and M2 pads.
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {key: layout.layer(*key) for key in (M1, V1, M2, M3, (30, 2))}
    top, cell_a, via = layout.create_cell("TOP"), layout.create_cell("CELL_A"), layout.create_cell("VIA")
    cell_a.shapes(layers[M1]).insert(db.Box(0, 0, 1000, 200))
    cell_a.shapes(layers[M2]).insert(db.Box(0, 0, 200, 1000))
    for key in (M1, V1, M2):
        via.shapes(layers[key]).insert(db.Box(-50, -50, 50, 50))
    top.insert(db.CellInstArray(cell_a.cell_index(), db.Trans(db.Vector(0, 0))))
    top.insert(db.CellInstArray(cell_a.cell_index(), db.Trans(db.Trans.R90, db.Vector(5000, 0))))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(2000, 2000)), db.Vector(500, 0),
                                db.Vector(0, 500), 2, 2))
    top.shapes(layers[M3]).insert(db.Box(0, 3000, 4000, 3100))
    top.shapes(layers[(30, 2)]).insert(db.Text("net_a", db.Trans(db.Vector(100, 3050))))
    if change:
        change(layout, top, layers)
    layout.write(str(path))
    return path


def run_diff(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                            timeout=300)
    return result.returncode, result.stdout.splitlines()


def table(lines, mask=False):
    # rows of the layer table: layer, name, cells, area (or the flat area)
    start = next(index for index, line in enumerate(lines) if line.split()[:2] == ["layer", "name"])
    rows = []
    for line in lines[start + 1:]:
        words = line.split()
        if len(words) != 5 or "/" not in words[0]:
            break
        rows.append((words[0], words[1], int(words[2]), float(words[4 if mask else 3])))
    return rows


def masks(lines):
    line = next(line for line in lines if line.startswith("masks that differ: "))
    return line.split(": ", 1)[1].split()


def compared(tmp_path, change):
    first = write_gds(tmp_path / "first.gds")
    second = write_gds(tmp_path / "second.gds", change)
    layer_map = tmp_path / "asap7.layermap"
    layer_map.write_text(LAYER_MAP)
    code, lines = run_diff(first, second, "TOP", "--layer-map", layer_map)
    assert code == 0, "\n".join(lines)
    assert str(first) in lines[0] and str(second) in lines[0]
    return lines


def test_klayout_imports_in_the_test_interpreter():
    needs_klayout()


def test_same_layout_reports_no_layer(tmp_path):
    needs_klayout()
    lines = compared(tmp_path, None)
    assert table(lines) == []
    assert "no layer differs" in lines


def test_shape_added_in_the_top_reports_its_layer(tmp_path):
    needs_klayout()

    def add_wire(layout, top, layers):
        top.shapes(layers[M3]).insert(db.Box(0, 5000, 2000, 5100))

    lines = compared(tmp_path, add_wire)
    assert table(lines) == [("30/0", "M3", 1, pytest.approx(0.2))]


def test_overlapping_shapes_merge_before_the_xor(tmp_path):
    needs_klayout()

    def split_wire(layout, top, layers):
        top.shapes(layers[M3]).clear()
        top.shapes(layers[M3]).insert(db.Box(0, 3000, 2500, 3100))
        top.shapes(layers[M3]).insert(db.Box(2000, 3000, 4000, 3100))

    assert table(compared(tmp_path, split_wire)) == []


def test_change_in_a_child_is_reported_on_the_child(tmp_path):
    needs_klayout()

    def widen(layout, top, layers):
        layout.cell("CELL_A").shapes(layers[M2]).insert(db.Box(200, 0, 300, 1000))

    lines = compared(tmp_path, widen)
    assert table(lines) == [("20/0", "M2", 1, pytest.approx(0.1))]
    assert any(line.split()[:2] == ["CELL_A", "20/0"] for line in lines), "\n".join(lines)


def test_moved_instance_is_reported_on_its_layers_in_the_parent(tmp_path):
    needs_klayout()

    def move_via_array(layout, top, layers):
        for instance in top.each_inst():
            if instance.cell.name == "VIA":
                instance.transform(db.Trans(db.Vector(0, 1000)))

    lines = compared(tmp_path, move_via_array)
    # four vias of 0.01 um2 leave and four arrive on each of M1, V1 and M2
    assert table(lines) == [("19/0", "M1", 1, pytest.approx(0.08)), ("20/0", "M2", 1, pytest.approx(0.08)),
                            ("21/0", "V1", 1, pytest.approx(0.08))]
    assert masks(lines) == ["M1", "M2", "V1"]
    assert all(line.split()[0] == "TOP" for line in lines[lines.index(next(line for line in lines
                                                                              if line.startswith("details"))) + 1:])


def test_via_moved_inside_a_pin_leaves_that_mask(tmp_path):
    needs_klayout()

    # an M1 pin under the whole via array, so that only V1 and M2 move on
    # the masks when the array moves within it
    def pin(layout, top, layers):
        top.shapes(layers[M1]).insert(db.Box(1900, 1900, 3100, 3100))

    def pin_and_move(layout, top, layers):
        pin(layout, top, layers)
        for instance in top.each_inst():
            if instance.cell.name == "VIA":
                instance.transform(db.Trans(db.Vector(200, 0)))

    first = write_gds(tmp_path / "first.gds", pin)
    second = write_gds(tmp_path / "second.gds", pin_and_move)
    code, lines = run_diff(first, second, "TOP")
    assert code == 0, "\n".join(lines)
    assert [row[1] for row in table(lines)] == ["M1", "M2", "V1"]
    assert table(lines, mask=True)[0] == ("19/0", "M1", 1, 0.0)
    assert masks(lines) == ["M2", "V1"]


def test_cell_in_one_file_only_is_reported(tmp_path):
    needs_klayout()

    def add_cell(layout, top, layers):
        extra = layout.create_cell("CELL_B")
        extra.shapes(layers[M3]).insert(db.Box(0, 0, 100, 100))
        top.insert(db.CellInstArray(extra.cell_index(), db.Trans(db.Vector(8000, 8000))))

    lines = compared(tmp_path, add_cell)
    assert table(lines) == [("30/0", "M3", 2, pytest.approx(0.02))]
    assert any(line.startswith("cells only in ") and line.endswith(": 1: CELL_B") for line in lines), "\n".join(lines)


def test_changed_text_counts_on_its_layer(tmp_path):
    needs_klayout()

    def rename(layout, top, layers):
        top.shapes(layers[(30, 2)]).clear()
        top.shapes(layers[(30, 2)]).insert(db.Text("net_b", db.Trans(db.Vector(100, 3050))))

    assert table(compared(tmp_path, rename)) == [("30/2", "M3.LABEL", 1, 0.0)]


@pytest.mark.skipif(not KIT.is_file(), reason="the kit's KLayout technology is not installed")
def test_kit_layer_names(tmp_path):
    needs_klayout()

    def add_wire(layout, top, layers):
        top.shapes(layers[M3]).insert(db.Box(0, 5000, 2000, 5100))

    first = write_gds(tmp_path / "first.gds")
    second = write_gds(tmp_path / "second.gds", add_wire)
    code, lines = run_diff(first, second, "TOP")
    assert code == 0, "\n".join(lines)
    assert table(lines) == [("30/0", "M3", 1, pytest.approx(0.2))]


def test_missing_top_cell_fails(tmp_path):
    needs_klayout()
    first = write_gds(tmp_path / "first.gds")
    code, lines = run_diff(first, first, "NO_SUCH_TOP")
    assert code != 0
    assert lines[-1].startswith("FAIL cannot run: ") and "NO_SUCH_TOP" in lines[-1]


def test_unreadable_file_fails(tmp_path):
    needs_klayout()
    first = write_gds(tmp_path / "first.gds")
    code, lines = run_diff(first, tmp_path / "none.gds", "TOP")
    assert code != 0 and lines[-1].startswith("FAIL cannot run: ")
    truncated = tmp_path / "truncated.gds"
    truncated.write_bytes(first.read_bytes()[:200])
    code, lines = run_diff(first, truncated, "TOP")
    assert code != 0 and lines[-1].startswith("FAIL cannot run: ")
    text = tmp_path / "text.gds"
    text.write_text("not a layout\n")
    code, lines = run_diff(text, first, "TOP")
    assert code != 0 and lines[-1].startswith("FAIL cannot run: ")
