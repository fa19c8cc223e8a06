import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STANDIN = Path(__file__).with_name("xprop_standin.sv")
BENCH = ROOT / "tests" / "xprop" / "xprop_tb.sv"


def simulator():
    run = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "xprop_simulator_command"], cwd=ROOT,
                         capture_output=True, text=True, check=True)
    return run.stdout.split()


def xprop(tmp_path, design, timeout=120):
    command = [sys.executable, str(ROOT / "scripts" / "xprop_check.py"), "--name", "standin",
               "--log", str(tmp_path / "xprop.log"), "--timeout", str(timeout), "--"]
    run = subprocess.run(command + simulator() + [str(design), str(BENCH)], cwd=ROOT, capture_output=True,
                         text=True, timeout=180)
    return run.returncode, run.stdout


def doctored(tmp_path, old, new):
    text = STANDIN.read_text()
    assert old in text
    path = tmp_path / "standin.sv"
    path.write_text(text.replace(old, new))
    return path


def test_known_outputs_pass(tmp_path):
    code, out = xprop(tmp_path, STANDIN)
    assert code == 0, out
    assert "PASS standin wrp_tvalid: known in all" in out
    assert "PASS standin axi: 14 of 14 register accesses answered" in out


def test_output_without_reset_fails(tmp_path):
    design = doctored(tmp_path, "if (!rst_n) wrp_tvalid <= 1'b0;", "wrp_tvalid <= wrp_tvalid;")
    code, out = xprop(tmp_path, design)
    assert code != 0
    assert "FAIL standin wrp_tvalid: unknown in" in out
    assert "PASS standin tst_tready" in out


def test_unanswered_access_fails(tmp_path):
    design = doctored(tmp_path, "s_axi_arready <= s_axi_arvalid && !s_axi_arready && !s_axi_rvalid;",
                      "s_axi_arready <= 1'b0;")
    code, out = xprop(tmp_path, design)
    assert code != 0
    assert "FAIL standin axi: 5 of 14 register accesses answered" in out
    assert "FAIL standin data: no read data" in out


def test_simulator_error_fails(tmp_path):
    design = doctored(tmp_path, "assign scan_out = 8'd0;", "assign scan_out = missing_signal;")
    code, out = xprop(tmp_path, design)
    assert code != 0
    assert "FAIL standin simulation" in out


def test_timeout_fails(tmp_path):
    code, out = xprop(tmp_path, STANDIN, timeout=0)
    assert code != 0
    assert "FAIL standin simulation: timed out" in out
