# Channel partition sign-off configuration
include = "signoff/fde_chan.limits.toml"
# Tool time-outs scaled for the level's size
patience = 2

design = "designs/fde_chan.json"

[vars]
chan_work = "build/fde_chan"

[files]
synth = "$chan_work/results/ihp-sg13g2/fde_chan/base/1_2_yosys.v"
odb = "$chan_work/results/ihp-sg13g2/fde_chan/base/6_final.odb"
gds = "$chan_work/results/ihp-sg13g2/fde_chan/base/6_final.gds"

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

# Workload power of release 2.0: 15% below release 1.1's 38.68 mW a partition, on the same
# workload run, corner and activity
[[goal]]
figure = "power_mw"
max = 32.8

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

# Clock-gate checks from the specification's table, the equalizer's gates shut while no B bin is
# in flight, and spec_ready after a configuration item that is not a packet's final word
# (interface, Link items), on four of the partition's own runs
[[extra_bench]]
top = "fde_chan_tb"
files = ["tb/fde_chan_tb.sv", "tests/gates/fde_gate_pins.sv", "tests/gates/fde_chan_gate_ports.sv",
         "tests/gates/fde_chan_eq_idle.sv", "tests/gates/fde_chan_gates.sv", "tests/link/fde_chan_link_ready.sv"]
plusargs = [
  "+test=chan_workload +pressure=0",
  "+test=chan_workload,chan_extreme +pressure=2 +seed=3",
  "+test=chan_config,chan_frames,chan_malformed +pressure=2 +seed=5",
  "+test=chan_reset_pilot,chan_after,chan_reset_block,chan_after,chan_reset_packet,chan_after,chan_reset_discard,chan_after_pilot"
]
