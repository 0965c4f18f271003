include = ["signoff/ofe.limits.toml", "signoff/ofe.sources.toml"]
design = "design.json"
related_clocks = [["clk", "s_axi_aclk"]]
# About 80,000 cells and eight macros on a 3.6 mm2 die
patience = 4

[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/ofe/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/ofe/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/ofe/base/6_final.gds"

# The kit's extra DRC rules run for hours on a die of this size, and a release of over 10,000 cells leaves them out
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Resets by mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop synchronizers and sampled by the reset pipes"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers and reset pipes, so the raw resets reach every flop; the tester changes them only between shift cycles, and the shift constraints bound them to one 40 ns period with no hold check"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the flow; the RTL declares the ports and ties scan_out low"
