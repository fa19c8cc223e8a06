import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def leaf_lines(group, prefix, flops, leaf, master, sinks):
    return [f"sink {group} {prefix}[{k}]$_DFF_P_ {leaf} {master} {sinks}" for k in range(flops)]


def facts(tmp_path, lines, stage="cts"):
    path = tmp_path / "leaves.facts"
    path.write_text("\n".join([f"stage {stage}"] + lines + ["end"]) + "\n")
    return path


def good():
    return (leaf_lines("register_file", "u_register_file.flags", 7, "clkbuf_leaf_1_axi_clk", "sg13g2_buf_8", 7)
            + leaf_lines("register_file", "u_register_file.count", 4, "eco_leaf_2", "sg13g2_buf_4", 4)
            + leaf_lines("pass_end", "u_fit_solver.pass_weight_count", 6, "eco_leaf_9", "sg13g2_buf_4", 7))


def leaves(path):
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_clock_leaves.py"), "--facts", str(path)],
                         cwd=ROOT, capture_output=True, text=True, timeout=60)
    return run.returncode, run.stdout


def test_leaves_with_a_free_slot_pass(tmp_path):
    code, out = leaves(facts(tmp_path, good()))
    assert code == 0, out
    assert "PASS leaf eco_leaf_2: sg13g2_buf_4 drives 4 sinks (at most 7), 4 free slots" in out
    assert "PASS leaf clkbuf_leaf_1_axi_clk: sg13g2_buf_8 drives 7 sinks (at most 7), 1 free slots" in out


def test_full_leaf_fails(tmp_path):
    lines = good() + leaf_lines("register_file", "u_register_file.status", 8, "clkbuf_leaf_4_axi_clk",
                                "sg13g2_buf_8", 8)
    code, out = leaves(facts(tmp_path, lines))
    assert code != 0
    assert "FAIL leaf clkbuf_leaf_4_axi_clk: sg13g2_buf_8 drives 8 sinks (at most 7), 0 free slots" in out


def test_flops_on_the_port_fail(tmp_path):
    lines = good() + leaf_lines("register_file", "u_register_file.status", 3, "port:axi_clk", "port", 133)
    code, out = leaves(facts(tmp_path, lines))
    assert code != 0
    assert "FAIL leaf port:axi_clk: is a port, not a clock-tree cell" in out


def test_stand_in_pass_logic_is_judged(tmp_path):
    lines = [line for line in good() if " pass_end " not in line]
    lines += leaf_lines("pass_logic", "u_fit_solver.step", 3, "clkbuf_leaf_7__000330_", "sg13g2_buf_2", 8)
    code, out = leaves(facts(tmp_path, lines))
    assert code != 0
    assert "NOTE no pass_end or pass_weight_count flops" in out
    assert "FAIL leaf clkbuf_leaf_7__000330_: sg13g2_buf_2 drives 8 sinks" in out


def test_missing_group_fails(tmp_path):
    lines = [line for line in good() if "register_file" not in line]
    code, out = leaves(facts(tmp_path, lines))
    assert code != 0
    assert "FAIL group register_file: 0 flops" in out


def test_database_without_a_tree_fails(tmp_path):
    code, out = leaves(facts(tmp_path, good(), stage="place"))
    assert code != 0
    assert "FAIL input:" in out


def test_unparsed_line_fails(tmp_path):
    code, out = leaves(facts(tmp_path, good() + ["leaf eco_leaf_2 4"]))
    assert code != 0
    assert "unparsed line" in out
