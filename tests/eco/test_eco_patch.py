import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "eco"
PATCH_CASES = ROOT / "tests" / "cases" / "eco_patch"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

REVISION_CELLS = ["--source-cells", "u_rev.*"]


def run_patch(tmp_path, layout, synthesis, *options):
    out = tmp_path / "patch.txt"
    out.unlink(missing_ok=True)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/eco_patch.py"), "--layout", str(layout),
         "--synthesis", str(synthesis), "--lib", str(LIBERTY), "--prefix", "eco",
         "--hold", "scan_en=0", "--out", str(out), *options],
        capture_output=True, text=True)
    lines = [line for line in out.read_text().splitlines() if line] if out.exists() else []
    return result, lines


def patch(tmp_path, synthesis):
    return run_patch(tmp_path, CASES / "layout.v", CASES / synthesis)


def patch_case(tmp_path, layout, synthesis, *options):
    return run_patch(tmp_path, PATCH_CASES / layout, PATCH_CASES / synthesis, *options)


def test_liberty_present():
    assert LIBERTY.is_file(), f"{LIBERTY} is missing"


def test_changed_and_new_register(tmp_path):
    result, lines = patch(tmp_path, "synthesis.v")
    assert result.returncode == 0, result.stderr

    # Only the OR and XOR above the cut are new. The new flop's data is the
    # complement of the AND that the layout already has.
    cells = sorted(line.split()[2] for line in lines if line.startswith("cell "))
    assert cells == ["sg13g2_inv_1", "sg13g2_or2_1", "sg13g2_xor2_1"]
    assert "cell eco_cell_6 sg13g2_inv_1 A n1 Y eco_net_5" in lines
    assert "connect r2$_DFF_PN0_ D eco_net_3" in lines
    assert "flop r3$_DFF_PN0_ sg13g2_dfrbpq_1 CLK clk RESET_B rst_n D eco_net_5 Q q3" in lines

    # The layout's XOR drives nothing once r2 takes the new data.
    assert [line for line in lines if line.startswith("delete ")] == ["delete g2"]
    assert "new_registers 1" in result.stdout


@pytest.mark.parametrize("synthesis, message", [
    ("unknown_cell.v", "no Liberty cell sg13g2_nand9_1"),
])
def test_bad_input_fails(tmp_path, synthesis, message):
    result, lines = patch(tmp_path, synthesis)
    assert result.returncode == 1
    assert message in result.stderr
    assert not lines


# REMOVED REGISTERS

def test_unpaired_register_is_removed(tmp_path):
    # r1 is gone from the new netlist, and r2 takes the new data. The XOR
    # that read r1 goes, the AND before r1 stays for the new flop r3, and
    # r2's scan input takes r1's.
    result, lines = patch(tmp_path, "unpaired_register.v")
    assert result.returncode == 0, result.stderr
    assert "connect r2$_DFF_PN0_ SCD c" in lines
    assert sorted(line for line in lines if line.startswith("delete ")) == ["delete g2", "delete r1$_DFF_PN0_"]
    assert "removed_registers 1" in result.stdout


def test_removed_registers_in_a_row_bridge_the_chain(tmp_path):
    # r0 and r1 follow each other on the chain, so r2 takes the scan input
    # from before both.
    result, lines = patch_case(tmp_path, "removal_layout.v", "removal_synthesis.v")
    assert result.returncode == 0, result.stderr
    assert [line for line in lines if " SCD " in line] == ["connect r2$_DFF_PN0_ SCD scan_in"]
    deleted = sorted(line for line in lines if line.startswith("delete "))
    assert deleted == ["delete g1", "delete r0$_DFF_PN0_", "delete r1$_DFF_PN0_"]
    assert "removed_registers 2" in result.stdout


def test_removed_register_still_read_fails(tmp_path):
    # b1 serves r2's scan input and the logic that r2 no longer takes, so
    # it stays, and it would be left reading a removed register.
    result, lines = run_patch(tmp_path, PATCH_CASES / "removal_shared_layout.v", PATCH_CASES / "removal_synthesis.v")
    assert result.returncode == 1
    assert "register r1$_DFF_PN0_ of the layout has no pair in the new netlist, and b1/A still reads it" in result.stderr
    assert not lines


# SOURCE CELLS

def test_source_cells_keep_their_own_value(tmp_path):
    # Bit 1 reads pair 0's low tie in place of its own. Both are 0, so only
    # source cells show the change.
    result, lines = patch_case(tmp_path, "revision_layout.v", "revision_swap.v")
    assert result.returncode == 0, result.stderr
    assert lines == []
    assert "changed_pins 0" in result.stdout

    result, lines = patch_case(tmp_path, "revision_layout.v", "revision_swap.v", *REVISION_CELLS)
    assert result.returncode == 0, result.stderr
    assert r"changed id\[1\]$_DFF_PN0_/D by moving g1/B from rev_low1 to rev_low0" in result.stdout
    assert lines == ["connect g1 B rev_low0"]


def test_tie_pair_survives_flip(tmp_path):
    # ties as constants
    result, lines = patch_case(tmp_path, "revision_layout.v", "revision_flip.v")
    assert result.returncode == 0, result.stderr
    assert r"delete u_rev.pair\[1\].low" in lines

    result, lines = patch_case(tmp_path, "revision_layout.v", "revision_flip.v", *REVISION_CELLS)
    assert result.returncode == 0, result.stderr
    assert not [line for line in lines if line.startswith("delete ")]


def test_source_cell_missing_from_layout(tmp_path):
    result, lines = patch_case(tmp_path, "revision_layout.v", "revision_extra_pair.v", *REVISION_CELLS)
    assert result.returncode == 1
    assert r"patch: source cell u_rev.pair\[2\].high of the new netlist is not in the layout" in result.stderr
    assert not lines


# SOURCE REWIRES

def test_source_rewire(tmp_path):
    result, lines = patch_case(tmp_path, "revision_layout.v", "revision_flip.v", *REVISION_CELLS)
    assert result.returncode == 0, result.stderr
    assert lines == ["connect g1 B rev_high1"]
    assert "source_rewires 1" in result.stdout
    assert "new_cells 0" in result.stdout
    assert "changed_pins 0" in result.stdout


def test_shared_gate_is_not_rewired(tmp_path):
    # g0 also feeds busy
    result, lines = patch_case(tmp_path, "revision_layout.v", "revision_shared.v", *REVISION_CELLS)
    assert result.returncode == 0, result.stderr
    assert not [line for line in lines if line.startswith("connect g0 ")]
    cells = [line.split() for line in lines if line.startswith("cell ")]
    assert len(cells) == 1
    _, master, *pins = cells[0][1:]
    assert master == "sg13g2_and2_1"
    assert pins[:4] == ["A", "rd_en", "B", "rev_high0"]
    assert rf"connect id\[0\]$_DFF_PN0_ D {pins[5]}" in lines
    assert "source_rewires 0" in result.stdout


def test_rewired_net_is_not_matched_for_its_old_value(tmp_path):
    # The rewire makes n1 carry the high tie, so n1 no longer has the old
    # bit that shadow takes.
    result, lines = patch_case(tmp_path, "revision_layout.v", "revision_shadow.v", *REVISION_CELLS)
    assert result.returncode == 0, result.stderr
    assert "connect g1 B rev_high1" in lines
    assert "connect shadow$_DFF_PN0_ D n1" not in lines


# RENAMED REGISTERS

def test_register_kind_renamed(tmp_path):
    result, lines = patch_case(tmp_path, "rename_layout.v", "rename_kind.v")
    assert result.returncode == 0, result.stderr
    assert r"renamed x\[0\]$_DFFE_PP_ to x\[0\]$_SDFFE_PP0P_" in result.stdout
    assert lines == []
    assert "changed_pins 0" in result.stdout


def test_ambiguous_register_not_renamed(tmp_path):
    result, lines = patch_case(tmp_path, "rename_layout.v", "rename_ambiguous.v")
    assert result.returncode == 1
    assert "renamed" not in result.stdout
    assert r"register x\[0\]$_SDFFE_PP0P_ of the layout has no pair in the new netlist" in result.stderr
    assert not lines


# RARE CHANGES

def test_rare_change_reaches_second_register(tmp_path):
    # The decode of a[7:0] changes in 2 of 256 vectors, and sticky sees it
    # only where b[3:0] is also all ones.
    result, lines = patch_case(tmp_path, "rare_layout.v", "rare_decode.v", "--words", "4")
    assert result.returncode == 0, result.stderr
    assert [line.split()[1] for line in lines if line.startswith("connect ")] == ["ended$_DFF_PN0_"]
    assert "rare_changes" not in result.stdout

    result, lines = patch_case(tmp_path, "rare_layout.v", "rare_decode.v", "--words", "4", "--rare-words", "4")
    assert result.returncode == 0, result.stderr
    assert "rare_changes 1" in result.stdout
    assert [line.split()[1] for line in lines if line.startswith("connect ")] == ["ended$_DFF_PN0_", "sticky$_DFF_PN0_"]
    assert "changed_pins 2" in result.stdout
