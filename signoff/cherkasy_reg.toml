include = ["signoff/cherkasy_reg.limits.toml", "signoff/$variant.toml"]
name = "cherkasy_reg-$variant"
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "base"
build = "build/cherkasy_reg"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latch are put in after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the axi_clk and clk flops of chain 0"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port is sampled by its domain's two-stage synchronizer"

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S MODES
# The specification budgets the scan ports in shift and the functional ports
# in func. The other mode keeps the same share of the period at each port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "tst_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "wrp_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
