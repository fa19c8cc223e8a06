import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MACROS = [f"u_reference_store.u_bank{k}.u_macro" for k in range(8)] + \
    [f"u_test_store.u_strip{k}.u_macro" for k in range(2)]


def facts(tmp_path, lead_ns=0.5, stage="final", clocks="propagated", macros=MACROS):
    lines = [f"stage {stage}", "parasitics extracted", f"clocks {clocks}"]
    for scene, scale in (("slow", 1.0), ("fast", 0.5)):
        for k in range(4):
            flop = 2.0 * scale + 0.01 * k
            lines.append(f"register {scene} clk u_core.r[{k}]$_DFF_P_/CLK {flop - 0.05:.4f} {flop + 0.05:.4f}")
            lines.append(f"register {scene} axi_clk u_register_file.r[{k}]$_DFF_P_/CLK {flop:.4f} {flop:.4f}")
        for macro in macros:
            pin = (2.0 + 0.015) * scale - lead_ns * scale
            lines.append(f"macro {scene} clk {macro}/A_CLK {pin:.4f} {pin:.4f}")
    for macro in macros:
        lines += [f"near {macro} u_core.r[{k}]$_DFF_P_/CLK" for k in range(4)]
    lines += ["crossing axi_clk u_register_file.r[0]$_DFF_P_/CLK", "crossing clk u_core.r[1]$_DFF_P_/CLK", "end"]
    path = tmp_path / "timing.facts"
    path.write_text("\n".join(lines) + "\n")
    return path


def figures(path):
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_figures.py"), "--facts", str(path)],
                         cwd=ROOT, capture_output=True, text=True, timeout=60)
    return run.returncode, run.stdout


def test_early_sram_branch_passes(tmp_path):
    code, out = figures(facts(tmp_path))
    assert code == 0, out
    assert "FIGURE insertion_clk_slow: min 2.000 mean 2.015 max 2.030, skew 0.030 over 4 registers" in out
    assert "PASS sram u_reference_store.u_bank0.u_macro slow:" in out
    assert "lead 0.500" in out
    assert "FIGURE sram_lead u_reference_store.u_bank0.u_macro fast:" in out
    assert "FIGURE crossing_balance_slow: axi_clk 2.000 at 1 registers, clk 2.010 at 1 registers" in out


def test_late_sram_branch_fails(tmp_path):
    code, out = figures(facts(tmp_path, lead_ns=0.2))
    assert code != 0
    assert "FAIL sram u_test_store.u_strip1.u_macro slow:" in out
    assert "lead 0.200 (at least 0.3" in out


def test_missing_sram_fails(tmp_path):
    code, out = figures(facts(tmp_path, macros=MACROS[:9]))
    assert code != 0
    assert "FAIL sram count: 9 SRAM clock pins found (expected 10)" in out


def test_database_without_a_tree_fails(tmp_path):
    code, out = figures(facts(tmp_path, stage="place", clocks="ideal"))
    assert code != 0
    assert "FAIL input:" in out


def test_bad_number_fails(tmp_path):
    path = facts(tmp_path)
    text = path.read_text()
    assert "register slow clk u_core.r[0]$_DFF_P_/CLK 1.9500" in text
    path.write_text(text.replace("register slow clk u_core.r[0]$_DFF_P_/CLK 1.9500",
                                             "register slow clk u_core.r[0]$_DFF_P_/CLK early"))
    code, out = figures(path)
    assert code != 0
    assert "is not a number" in out
