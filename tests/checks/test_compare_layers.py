import os
import subprocess
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")

# Two layouts of one top cell: a standard cell instance, a via cell and a
# Metal3 wire. The changed one moves the wire, adds a via and may move the
# cell.
WRITER = textwrap.dedent("""
    import sys
    import klayout.db as kdb
    path, changed, moved = sys.argv[1], sys.argv[2] == "1", sys.argv[3] == "1"
    layout = kdb.Layout()
    top = layout.create_cell("block")
    gate = layout.create_cell("sg13g2_inv_1")
    gate.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 480, 3780))
    via = layout.create_cell("VIA_Via2_YX")
    via.shapes(layout.layer(29, 0)).insert(kdb.Box(0, 0, 190, 190))
    via.shapes(layout.layer(30, 0)).insert(kdb.Box(-50, -50, 240, 240))
    top.insert(kdb.CellInstArray(gate.cell_index(), kdb.Trans(1000 if moved else 0, 0)))
    top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(5000, 0)))
    if changed:
        top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(9000, 0)))
    top.shapes(layout.layer(30, 0)).insert(kdb.Box(0, 1000, 8000 if changed else 6000, 1200))
    layout.write(path)
""")


def write(tmp_path, name, changed, moved):
    path = tmp_path / name
    subprocess.run([KLAYOUT_PYTHON, "-c", WRITER, str(path), str(int(changed)), str(int(moved))], check=True, timeout=60)
    return path


def compare(before, after):
    return subprocess.run([KLAYOUT_PYTHON, str(ROOT / "scripts/compare_layers.py"), "--before", str(before),
                           "--after", str(after)], capture_output=True, text=True, timeout=60)


def test_metal_change_counts_its_layers(tmp_path):
    result = compare(write(tmp_path, "a.gds", False, False), write(tmp_path, "b.gds", True, False))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS cell instances: every instance that is no via is the same in both" in result.stdout
    assert "LAYER 29/0: 0 shapes removed, 1 added" in result.stdout
    assert "LAYER 30/0: 1 shapes removed, 2 added" in result.stdout
    assert "layers_changed 2" in result.stdout


def test_moved_cell_fails(tmp_path):
    result = compare(write(tmp_path, "a.gds", False, False), write(tmp_path, "b.gds", False, True))
    assert result.returncode == 1
    assert "FAIL cell instance removed: sg13g2_inv_1 (1)" in result.stdout
    assert "FAIL cell instance added: sg13g2_inv_1 (1)" in result.stdout


def test_unreadable_file_fails(tmp_path):
    bad = tmp_path / "bad.gds"
    bad.write_bytes(b"not a stream")
    result = compare(bad, bad)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL input:")
