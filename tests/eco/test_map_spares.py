import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "eco_map"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def map_patch(tmp_path, patch, *extra, spare_list=CASES / "spares.txt"):
    out = tmp_path / "metal_patch.txt"
    report = tmp_path / "mapping.txt"
    spares = tmp_path / "spares_after.txt"
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/eco_map_spares.py"), "--patch", str(CASES / patch),
         "--spares", str(spare_list), "--def", str(CASES / "start.def"), "--lib", str(LIBERTY),
         "--out", str(out), "--report", str(report), "--spares-out", str(spares), *extra],
        capture_output=True, text=True, timeout=60)
    read = lambda path: path.read_text().splitlines() if path.exists() else []
    return result, read(out), read(report), read(spares)


def states(lines):
    return {line.split()[0]: line.split()[5] for line in lines if not line.startswith("#")}


def test_liberty_present():
    assert LIBERTY.is_file(), f"{LIBERTY} is missing"


def test_two_cells_take_the_nearest_module(tmp_path):
    result, lines, report, spares = map_patch(tmp_path, "two_cells.patch", "--diode", "eco4_net_3")
    assert result.returncode == 0, result.stderr
    assert lines == [
        "net eco4_net_1",
        "net eco4_net_3",
        "connect u_core.flag_reg D eco4_net_3",
        "connect spare_00_00_nand2_1 A u_core.count\\[0\\]",
        "connect spare_00_00_nand2_1 B u_core.count\\[1\\]",
        "connect spare_00_00_nand2_1 Y eco4_net_1",
        "connect spare_00_00_inv_1 A eco4_net_1",
        "connect spare_00_00_inv_1 Y eco4_net_3",
        "connect spare_00_00_diode_0 A eco4_net_3",
    ]
    assert "spare spare_00_00_nand2_1 sg13g2_nand2_1 module 00_00 takes eco4_cell_2 at 39.4 um" in report
    assert "spare spare_00_00_inv_1 sg13g2_inv_1 module 00_00 takes eco4_cell_4 at 23.8 um" in report
    assert "spare spare_00_00_diode_0 sg13g2_antennanp module 00_00 guards eco4_net_3 at 20.9 um" in report
    assert "rewired net spare_00_00_tie_0: drops spare_00_00_inv_1/A spare_00_00_nand2_1/A spare_00_00_nand2_1/B" in report
    after = states(spares)
    assert [name for name, state in after.items() if state == "used"] == \
        ["spare_00_00_inv_1", "spare_00_00_nand2_1", "spare_00_00_diode_0"]
    assert after["spare_01_00_nand2_0"] == "free"


def test_master_without_spare_in_reach_fails(tmp_path):
    result, lines, _, _ = map_patch(tmp_path, "far_master.patch")
    assert result.returncode == 1
    assert "cell eco4_cell_2 (sg13g2_xor2_1): no free spare sg13g2_xor2_1 lies within 300 um; " \
           "the nearest, spare_03_00_xor2_0 in module 03_00, is 592.9 um away" in result.stderr
    assert not lines


def test_far_master_within_a_longer_reach(tmp_path):
    result, lines, _, _ = map_patch(tmp_path, "far_master.patch", "--max-distance-um", "600")
    assert result.returncode == 0, result.stderr
    assert "connect spare_03_00_xor2_0 X eco4_net_1" in lines


def test_flop_fails(tmp_path):
    result, lines, _, _ = map_patch(tmp_path, "flop.patch")
    assert result.returncode == 1
    assert "flop u_core.low_flag_reg (sg13g2_dfrbpq_1) is a new register, which needs a base-layer change" in result.stderr
    assert not lines


def test_fanout_takes_a_spare_buffer(tmp_path):
    # u_core.enable drives 8 loads, and the new NAND2 would be its ninth. The
    # NAND2 and the old load nearest to it go behind the buffer, which leaves
    # the net at 8.
    result, lines, report, spares = map_patch(tmp_path, "fanout.patch")
    assert result.returncode == 0, result.stderr
    assert lines == [
        "net eco4_net_1",
        "net spare_01_00_buf_0_out",
        "connect u_core.flag_reg D eco4_net_1",
        "connect spare_01_00_nand2_1 A spare_01_00_buf_0_out",
        "connect spare_01_00_nand2_1 B u_core.flag",
        "connect spare_01_00_nand2_1 Y eco4_net_1",
        "connect u_core.load_0 A spare_01_00_buf_0_out",
        "connect spare_01_00_buf_0 A u_core.enable",
        "connect spare_01_00_buf_0 X spare_01_00_buf_0_out",
    ]
    assert "spare spare_01_00_buf_0 sg13g2_buf_2 module 01_00 buffers u_core.enable at 37.0 um, " \
           "and 1 new load and 1 old load move to spare_01_00_buf_0_out" in report
    assert "rewired net u_core.enable: adds spare_01_00_buf_0/A; drops u_core.load_0/A" in report
    assert states(spares)["spare_01_00_buf_0"] == "used"


def test_fanout_without_a_buffer_in_reach_fails(tmp_path):
    # The buffer of module 01_00 went to an earlier change.
    spare_list = tmp_path / "spares.txt"
    text = (CASES / "spares.txt").read_text()
    spare_list.write_text(text.replace("spare_01_00_buf_0 sg13g2_buf_2 01_00 226.560 18.900 free",
                                       "spare_01_00_buf_0 sg13g2_buf_2 01_00 226.560 18.900 used"))
    result, _, _, _ = map_patch(tmp_path, "fanout.patch", "--max-distance-um", "100", spare_list=spare_list)
    assert result.returncode == 1
    assert "net u_core.enable with 9 loads: no free spare sg13g2_buf_2 lies within 100 um; " \
           "the nearest, spare_00_00_buf_0 in module 00_00, is 228.1 um away" in result.stderr


def test_tie_joins_a_spare_tie_net(tmp_path):
    result, lines, report, spares = map_patch(tmp_path, "tie.patch")
    assert result.returncode == 0, result.stderr
    assert lines == ["connect u_core.flag_reg D spare_00_00_tie_1"]
    assert "tie eco4_cell_2 sg13g2_tielo: its 1 load join spare_00_00_tie_1 of module 00_00, " \
           "which had 1 load, at 42.5 um" in report
    assert "used" not in states(spares).values()


def test_tie_high_fails(tmp_path):
    result, lines, _, _ = map_patch(tmp_path, "tie_high.patch")
    assert result.returncode == 1
    assert "cell eco4_cell_2 (sg13g2_tiehi) needs a constant 1" in result.stderr
    assert not lines


@pytest.mark.parametrize("text, message", [
    ("drive wrp_tdata[0] eco4_net_1\n", "cannot map the patch line 'drive wrp_tdata[0] eco4_net_1'"),
    ("connect u_core.missing D u_core.flag\n", "no instance u_core.missing"),
    ("cell eco4_cell_2 sg13g2_nand2_1 A u_core.flag Y u_core.flag_next\n", "cell eco4_cell_2 (sg13g2_nand2_1) leaves B open"),
])
def test_unmappable_line_fails(tmp_path, text, message):
    patch = tmp_path / "bad.patch"
    patch.write_text(text)
    result, lines, _, _ = map_patch(tmp_path, patch)
    assert result.returncode == 1
    assert message in result.stderr
    assert not lines


def test_deleted_gate_serves_a_new_one_of_its_master(tmp_path):
    result, lines, report, spares = map_patch(tmp_path, "reuse.patch")
    assert result.returncode == 0, result.stderr
    assert lines == [
        "net eco4_net_1",
        "connect u_core.flag_reg D eco4_net_1",
        "connect u_core.old_gate Y eco4_net_1",
    ]
    assert "reuse u_core.old_gate sg13g2_nand2_1 takes eco4_cell_2 at 3.7 um" in report
    assert "used" not in states(spares).values()


def test_deleted_gate_of_another_master_stays_open(tmp_path):
    result, lines, report, _ = map_patch(tmp_path, "open.patch")
    assert result.returncode == 0, result.stderr
    assert not [line for line in lines if not line.startswith(("net ", "connect "))]
    assert "open u_core.old_gate sg13g2_nand2_1: stays placed with its output open" in report


def test_master_outside_the_modules_takes_a_network(tmp_path):
    result, lines, report, spares = map_patch(tmp_path, "network.patch")
    assert result.returncode == 0, result.stderr
    assert "network eco4_cell_2 sg13g2_and2_1 as sg13g2_nand2_1 sg13g2_inv_1" in report
    assert "net eco4_cell_2_nand" in lines
    assert "connect spare_00_00_inv_1 Y eco4_net_1" in lines or "connect spare_00_00_inv_0 Y eco4_net_1" in lines
    assert sorted(state for state in states(spares).values()).count("used") == 2


def test_master_without_a_network_fails(tmp_path):
    result, lines, _, _ = map_patch(tmp_path, "no_network.patch")
    assert result.returncode == 1
    assert "cell eco4_cell_2 (sg13g2_a22oi_1): no module holds the master, and no network of spare gates builds it" \
        in result.stderr
    assert not lines
