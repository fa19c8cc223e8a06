import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path("build/cherkasy_reg")
FAULT_NETLIST = Path("build/equiv_fault/final.v")
FAULT_DIR = BUILD / "equiv_fault"

# Two-input gates and the gate that replaces each, with the same pins.
SWAPS = {
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
}
INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\?\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def doctored_netlist(text):
    # The gate in front of the AXI read valid flop changes its function, so
    # the port differs whenever exactly one of the gate's inputs is high.
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]
    flop = [pins for match, pins in instances
            if match.group(2).startswith(r"\u_register_file.s_axi_rvalid$") and "D" in pins and "Q" in pins]
    assert len(flop) == 1, "no single flop for s_axi_rvalid in the routed netlist"
    data = flop[0]["D"].strip()
    driver = [match for match, pins in instances
              if pins.get("X", "").strip() == data or pins.get("Y", "").strip() == data]
    assert len(driver) == 1, f"no single driver of {data}"
    cell = driver[0].group(1)
    assert cell in SWAPS, f"the flop's data comes from {cell}, which has no swap"
    start = driver[0].start(1)
    return text[:start] + SWAPS[cell] + text[start + len(cell):], driver[0].group(2)


def test_changed_gate_fails():
    for name in ("final.v", "final.odb", "synth.v", "synth_stages/ladder.txt"):
        assert (ROOT / BUILD / name).exists(), f"{BUILD / name} is missing: run make flow first"
    text, gate = doctored_netlist((ROOT / BUILD / "final.v").read_text())
    (ROOT / FAULT_NETLIST).parent.mkdir(parents=True, exist_ok=True)
    (ROOT / FAULT_NETLIST).write_text(text)

    # -o keeps make from rebuilding the flow, which would leave the copy
    # behind the synthesized netlist.
    run = subprocess.run(["make", "equiv", f"EQUIV_NETLIST={FAULT_NETLIST}", f"EQUIV_DIR={FAULT_DIR}",
                          "-o", str(BUILD / "final.odb")],
                         cwd=ROOT, capture_output=True, text=True, timeout=900)
    output = run.stdout + run.stderr
    assert run.returncode != 0, output

    # The RTL against the synthesized netlist still holds, and the routed
    # netlist is found different (exit 1), not undecided or refused.
    assert (ROOT / FAULT_DIR / "synthesis.exit").read_text().strip() == "0", output
    assert (ROOT / FAULT_DIR / "layout.exit").read_text().strip() == "1", output
    assert gate in (ROOT / FAULT_DIR.parent / "equiv_fault.log").read_text(), output
