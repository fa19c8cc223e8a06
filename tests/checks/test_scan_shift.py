import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST = Path(__file__).with_name("scan_fixture.v")
RECORD = Path(__file__).with_name("scan_fixture.json")


def simulator():
    run = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "scan_simulator_command"], cwd=ROOT,
                         capture_output=True, text=True, check=True)
    return run.stdout.split()


def scan(tmp_path, netlist=NETLIST, record=RECORD, chains=2, timeout=120):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--netlist", str(netlist),
               "--top", "scan_fixture", "--chains", str(chains), "--work", str(tmp_path / "work"),
               "--timeout", str(timeout)]
    if record:
        command += ["--record", str(record)]
    run = subprocess.run(command + ["--"] + simulator(), cwd=ROOT, capture_output=True, text=True, timeout=120)
    return run.returncode, run.stdout


def doctored(tmp_path, old, new):
    text = NETLIST.read_text()
    assert old in text
    path = tmp_path / "doctored.v"
    path.write_text(text.replace(old, new))
    return path


def test_good_netlist_passes(tmp_path):
    code, out = scan(tmp_path)
    assert code == 0, out
    assert "PASS chain 0 flush: the pattern leaves scan_out[0] after exactly 4 shifts" in out
    assert "PASS chain 1 unload" in out
    assert out.rstrip().endswith("0 failed")


def test_broken_chain_fails(tmp_path):
    netlist = doctored(tmp_path, ".SCD(\\u_core.c[3] ),", ".SCD(tie_high),")
    code, out = scan(tmp_path, netlist)
    assert code != 0
    assert "FAIL chain 1 trace: the scan data stops after u_core.c[3]$_DFF_P_" in out


def test_shift_count_other_than_the_database_fails(tmp_path):
    # A flop on the falling edge passes its bit on within the same cycle, so
    # the chain shifts one stage short of its length in the database.
    netlist = doctored(tmp_path, " sg13g2_sdfrbpq_1 \\u_core.c[4]$_DFF_P_  (.Q(\\u_core.c[4] ),\n    .CLK(clk),",
                       " sg13g2_inv_1 _109_ (.A(clk),\n    .Y(clk_inverted));\n"
                       " sg13g2_sdfrbpq_1 \\u_core.c[4]$_DFF_P_  (.Q(\\u_core.c[4] ),\n    .CLK(clk_inverted),")
    code, out = scan(tmp_path, netlist)
    assert code != 0
    assert "FAIL chain 1 flush: the pattern leaves after 4 shifts (database 5)" in out


def test_doctored_record_fails(tmp_path):
    record = json.loads(RECORD.read_text())
    record["chains"][1]["length"] = 4
    record["chains"][1]["flops"].pop()
    path = tmp_path / "record.json"
    path.write_text(json.dumps(record))
    code, out = scan(tmp_path, record=path)
    assert code != 0
    assert "FAIL chain 1 record: the stitch record gives 4 flops, the netlist 5" in out


def test_missing_chain_fails(tmp_path):
    code, out = scan(tmp_path, chains=3)
    assert code != 0
    assert "FAIL chains: 2 scan inputs and 2 scan outputs (expected 3)" in out


def test_missing_netlist_fails(tmp_path):
    code, out = scan(tmp_path, netlist=tmp_path / "none.v")
    assert code != 0
    assert "FAIL input:" in out


def test_simulator_error_fails(tmp_path):
    # A cell without a model stops the simulator, while the chains trace.
    netlist = doctored(tmp_path, "sg13g2_nand2_1 _101_", "sg13g2_nocell_1 _101_")
    code, out = scan(tmp_path, netlist)
    assert code != 0
    assert "PASS chain 0 trace" in out
    assert "FAIL simulation: exit code" in out


def test_timeout_fails(tmp_path):
    code, out = scan(tmp_path, timeout=0)
    assert code != 0
    assert "FAIL simulation: timed out" in out
