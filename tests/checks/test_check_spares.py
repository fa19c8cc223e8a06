import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "spares"
CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

# Three modules 100 um apart, so the grid and reach are scaled down.
ARGUMENTS = ["--revision", "0x02", "--grid-um", "100", "--reach-um", "80", "--min-modules", "3", "--keepout-um", "7.56"]


def recount(text):
    for section in ("REGIONS", "COMPONENTS", "NETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.M | re.S)
        if body:
            count = len(re.findall(r"^    - ", body.group(1), re.M))
            text = re.sub(rf"^{section} \d+ ;", f"{section} {count} ;", text, flags=re.M)
    return text


def edit(text, changes):
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    return text


def check(tmp_path, layout_changes=(), spare_changes=(), arguments=ARGUMENTS, drop=None):
    text = recount(edit((CASES / "layout.def").read_text(), layout_changes))
    if drop:
        text = text.replace(drop, "")
    layout = tmp_path / "layout.def"
    layout.write_text(text)
    spares = tmp_path / "spares.txt"
    spares.write_text(edit((CASES / "spares.txt").read_text(), spare_changes))
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--def", str(layout),
                          "--lef", str(CELL_LEF), "--lef", str(CASES / "macro.lef"), "--spares", str(spares),
                          *arguments], cwd=ROOT, capture_output=True, text=True, timeout=60)
    return run.returncode, run.stdout


def test_cell_lef_present():
    assert CELL_LEF.is_file(), f"{CELL_LEF} is missing"


def test_spare_layout_passes(tmp_path):
    code, out = check(tmp_path)
    assert code == 0, out
    assert "PASS module contents: every module holds its 13 cells within 40 um" in out
    assert "PASS tie fanout: 9 tie nets, the largest (spare_00_00_tie_1) drives 8 pins, limit 8" in out
    assert "PASS revision bit 1: reads 1 from the high cell on net u_register_file.revision[1], " \
           "read by u_register_file.read_1/A" in out
    assert "PASS revision code: reads 0x02, expected 0x02" in out
    assert "FAIL" not in out
    assert out.rstrip().endswith("30 passed, 0 failed")


def test_tie_net_with_nine_loads_fails(tmp_path):
    # The mux's select moves from the third tie onto the second, which then holds 9 inputs.
    code, out = check(tmp_path, [
        ("( spare_00_00_tie_2 L_LO ) ( spare_00_00_mux2_0 S )", "( spare_00_00_tie_2 L_LO )"),
        ("( spare_00_00_tie_1 L_LO )", "( spare_00_00_tie_1 L_LO ) ( spare_00_00_mux2_0 S )"),
    ])
    assert code != 0
    assert "FAIL tie fanout: 1 tie net past 8 pins: spare_00_00_tie_1 (9)" in out


def test_missing_pair_cell_fails(tmp_path):
    code, out = check(tmp_path, [
        ("    - u_register_file.u_revision_code.pair\\[5\\].high sg13g2_tiehi + PLACED ( 64320 64260 ) N ;\n", ""),
    ])
    assert code != 0
    assert "FAIL revision cells: 1 of 16 tie cells missing: u_register_file.u_revision_code.pair[5].high" in out
    assert "FAIL revision bit 5: lacks a cell" in out
    assert "FAIL revision code: cannot be read" in out


def test_bit_read_from_both_cells_fails(tmp_path):
    code, out = check(tmp_path, [
        ("( u_register_file.read_3 B ) ", ""),
        ("END NETS", "    - u_register_file.stray ( u_register_file.u_revision_code.pair\\[3\\].high L_HI ) "
                     "( u_register_file.read_3 B ) + USE SIGNAL ;\nEND NETS"),
    ])
    assert code != 0
    assert "FAIL revision bit 3: both cells drive loads; high reads u_register_file.read_3/B; " \
           "low reads u_register_file.read_3/A" in out
    assert "FAIL revision code: cannot be read" in out


def test_wrong_code_fails(tmp_path):
    # Bit 0 reads its high cell, so the layout holds 0x03.
    code, out = check(tmp_path, [
        ("( u_register_file.u_revision_code.pair\\[0\\].low L_LO )", "( u_register_file.u_revision_code.pair\\[0\\].high L_HI )"),
    ])
    assert code != 0
    assert "PASS revision bit 0: reads 1 from the high cell" in out
    assert "FAIL revision code: reads 0x03, expected 0x02" in out


def test_pair_apart_fails(tmp_path):
    code, out = check(tmp_path, [
        ("pair\\[6\\].low sg13g2_tielo + PLACED ( 70560 64260 )", "pair\\[6\\].low sg13g2_tielo + PLACED ( 71520 64260 )"),
    ])
    assert code != 0
    assert "FAIL revision pair 6: cells at (68.64, 64.26) and (71.52, 64.26) are not side by side" in out


def test_spare_in_eco_room_fails(tmp_path):
    code, out = check(tmp_path, [
        ("- density_eco ( 150240 64260 ) ( 200160 94500 )", "- density_eco ( 118080 7560 ) ( 160320 30240 )"),
    ])
    assert code != 0
    assert "FAIL ECO room: 13 spare cells in region density_eco: spare_01_00_inv_0" in out


def test_spare_in_macro_keepout_fails(tmp_path):
    code, out = check(tmp_path, [
        ("u_store.u_macro test_sram + FIXED ( 230400 71820 )", "u_store.u_macro test_sram + FIXED ( 230400 24570 )"),
    ])
    assert code != 0
    assert "FAIL macro keep-out:" in out and "spare_02_00_xor2_0 (u_store.u_macro)" in out


def test_free_gate_driving_a_load_fails(tmp_path):
    code, out = check(tmp_path, [
        ("( u_logic.stage_0 Y ) ( u_logic.stage_1 A )", "( spare_01_00_nand2_0 Y ) ( u_logic.stage_1 A )"),
    ])
    assert code != 0
    assert "FAIL open outputs: 1 free spare gate with loads: spare_01_00_nand2_0/Y drives 1 pin of u_logic.net_0" in out


def test_input_off_its_tie_fails(tmp_path):
    code, out = check(tmp_path, [
        ("( spare_01_00_tie_2 L_LO ) ( spare_01_00_mux2_0 S )", "( spare_01_00_tie_2 L_LO )"),
    ])
    assert code != 0
    assert "FAIL tied inputs: 1 input of free spare gates off their module's tie nets: spare_01_00_mux2_0/S on no net" in out


def test_module_missing_a_cell_fails(tmp_path):
    code, out = check(tmp_path, [
        ("    - spare_02_00_xor2_0 sg13g2_xor2_1 + PLACED ( 224160 15120 ) N ;\n", ""),
        ("( spare_02_00_xor2_0 A ) ( spare_02_00_xor2_0 B ) ", ""),
    ], [("spare_02_00_xor2_0 sg13g2_xor2_1 02_00 224.160 15.120 free\n", "")])
    assert code != 0
    assert "FAIL module 02_00: lacks xor2_0" in out


def test_spare_list_off_the_layout_fails(tmp_path):
    code, out = check(tmp_path, spare_changes=[("spare_01_00_buf_0 sg13g2_buf_2 01_00 127.680", "spare_01_00_buf_0 sg13g2_buf_2 01_00 127.200")])
    assert code != 0
    assert "FAIL spare list: 1 disagreement: spare_01_00_buf_0 lies at (127.680, 15.120) in the layout" in out


@pytest.mark.parametrize("option, value, message", [
    ("--grid-um", "200", "FAIL grid: median distance to the nearest module 99.8 um, grid 200 um"),
    ("--reach-um", "50", "FAIL reach: 12 standard cells, farthest 67.6 um from a module centre"),
    ("--min-modules", "4", "FAIL modules: 3 spare modules, at least 4"),
])
def test_limits_fail(tmp_path, option, value, message):
    arguments = list(ARGUMENTS)
    arguments[arguments.index(option) + 1] = value
    code, out = check(tmp_path, arguments=arguments)
    assert code != 0
    assert message in out


@pytest.mark.parametrize("section", ["REGIONS", "COMPONENTS", "NETS"])
def test_missing_section_fails(tmp_path, section):
    text = (CASES / "layout.def").read_text()
    header = re.search(rf"^{section} \d+ ;\n", text, re.M).group(0)
    code, out = check(tmp_path, drop=header)
    assert code != 0
    assert f"FAIL input: {tmp_path / 'layout.def'} has no {section} section" in out
    assert out.rstrip().endswith("failed") and "0 failed" not in out


def test_short_section_fails(tmp_path):
    code, out = check(tmp_path, drop="    - FILLER_0_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 290400 56700 ) N ;\n")
    assert code != 0
    assert "COMPONENTS holds 69 statements, not 70" in out


def test_spare_list_without_header_fails(tmp_path):
    code, out = check(tmp_path, spare_changes=[("# instance master module x_um y_um state\n", "")])
    assert code != 0
    assert "FAIL input:" in out and "expected the header" in out
