# Channel partition sign-off configuration, release 1.1: the functional ECO on release 1.0's routed partition
include = "signoff/fde_chan_eco.limits.toml"
# Tool time-outs scaled for the level's size
patience = 2

design = "designs/fde_chan_eco.json"

[vars]
chan_work = "build/fde_chan"
eco_work = "build/eco/fde_chan"

# The patched RTL's synthesis is the netlist that the ECO copied its cones from
[files]
synth = "$eco_work/results/ihp-sg13g2/fde_chan/eco/1_2_yosys.v"
odb = "$eco_work/results/ihp-sg13g2/fde_chan/eco/6_final.odb"
gds = "$eco_work/results/ihp-sg13g2/fde_chan/eco/6_final.gds"

# Release 1.0's routed partition, which the ECO starts from
[frozen]
start = "$chan_work/results/ihp-sg13g2/fde_chan/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the saturation change is made on the routed partition; the top places and routes against its pins, outline and clock latency. The cells under except are the ECO's dead gates, which the patched synthesis no longer reads and the ECO removes"
# The ECO's dead gates: the patched synthesis no longer reads them, so
# flow/eco/eco_cones.py lists them and flow/eco/eco_apply.tcl removes them
# (build/eco/edits/edits.json, 'dead'); placement counts a removed cell as changed
except = ["_162699_", "_162701_", "_162703_", "_162704_", "_162715_", "_166363_", "_166364_", "_166556_", "_167476_", "_170153_", "_171177_", "rebuffer25913", "rebuffer25914", "rebuffer25915", "rebuffer25916"]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/fde_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_chan.shift.sdc"]

# Port budgets: every input reaches a register within 1.5 ns of its pin, and every
# output leaves a register, so each side keeps the period less 1.5 ns and the setup
# uncertainty.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.58]
output_ns = [0.0, 6.58]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 38.25]
output_ns = [0.0, 38.25]
driver = "sg13g2_buf_2"
load_ff = 10

# The kit's extra DRC rules had run for almost two hours on the partition without an
# end (run 010). A release run of over 10,000 cells leaves them out too, and the
# main rules run in full.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones and the chains are stitched in the layout; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n straight to every register so that scan can load them"
