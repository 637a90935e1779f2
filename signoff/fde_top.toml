# Top-level sign-off configuration
include = "signoff/fde_top.limits.toml"
# Tool time-outs scaled for the level's size
patience = 4

design = "design.json"

[vars]
chan_work = "build/fde_chan"
top_work = "build/fde_top"
chan_views = "build/fde_chan/views"
top_variant = "base"

[files]
synth = "$top_work/results/ihp-sg13g2/fde_top/$top_variant/1_2_yosys.v"
odb = "$top_work/results/ihp-sg13g2/fde_top/$top_variant/6_final.odb"
gds = "$top_work/results/ihp-sg13g2/fde_top/$top_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_top.shift.sdc"]

# Port budgets that the specification leaves open: the scan ports in the functional mode,
# and every port in the shift mode, where the tester's timing is not yet known
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Workload power of release 2.0: 15% below release 1.1's 164.62 mW, on the same
# workload run, corner and activity
[[goal]]
figure = "power_mw"
max = 139.9

# The kit's extra DRC rules would run for hours on a die of 9.3 mm2. A release run of
# over 10,000 cells leaves them out too, and the main rules run in full.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "fde_chan"
lef = "$chan_views/fde_chan.lef"
gds = "$chan_work/results/ihp-sg13g2/fde_chan/base/6_final.gds"
lib = { slow = "$chan_views/fde_chan_slow.lib", typical = "$chan_views/fde_chan_typ.lib", fast = "$chan_views/fde_chan_fast.lib" }

# The front end's frame number has 12 bits, of which the partitions take the lower 4
[[allow]]
what = "unread_input"
names = ["fe_rpt_data[4]", "fe_rpt_data[5]", "fe_rpt_data[6]", "fe_rpt_data[7]",
         "fe_rpt_data[8]", "fe_rpt_data[9]", "fe_rpt_data[10]", "fe_rpt_data[11]"]
reason = "bits 11 to 4 of the frame number in a front-end report, which the partitions do not use (Interface, front-end reports)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones and the chains are stitched in the layout; the RTL ties the top's scan_out bits low"

# Report FIFO between fe_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fe_rpt.write_gray_q", "u_fe_rpt.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read, each through a two-flop fde_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fe_rpt.entry_q"]
reason = "FIFO words are written on fe_clk and read on clk only once the synchronized write pointer has passed them, and stay still until then"

# Resets
# Inside each partition, rst_n reaches only its own fde_rst_sync, which the partition's
# own sign-off judges.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
modes = ["func"]
reason = "raw reset into the hardened partitions, each of which releases it through its own fde_rst_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fe_rst_n"]
modes = ["func"]
reason = "asynchronous assertion; each domain releases through its own fde_rst_sync, the partitions' own included"

[[crossing]]
scheme = "other"
from = ["rst_n", "fe_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw resets straight to every register so that scan can load them"

# Clock-gate checks from the specification's table, with each partition's equalizer gates shut
# while no B bin is in flight on its links, on four of the top's own runs
[[extra_bench]]
top = "fde_top_tb"
files = ["tb/fde_top_tb.sv", "tests/gates/fde_gate_pins.sv", "tests/gates/fde_chan_gate_ports.sv",
         "tests/gates/fde_chan_eq_idle.sv", "tests/gates/fde_top_gates.sv"]
plusargs = ["+test=workload", "+test=backpressure", "+test=pilots4,pilot_queue", "+test=rst_core"]

# Core reset with the report FIFO's pointers off zero, whose old entries must not come out again
[[extra_bench]]
top = "fde_report_reset_tb"
files = ["tests/reports/fde_report_reset_tb.sv"]
plusargs = ["+reset_cycles=2"]

# B bin latency behind a short pilot's padding, behind another link's pilot and after cutting a
# configuration packet, the last at the bin period's latest phase as well (C = 6;
# scripts/link_wait.sh runs these at C = 4 as well, with every phase, and the estimator latency
# of a pilot that cuts its own link's packet, which needs a probe inside the design)
[[extra_bench]]
top = "fde_link_wait_tb"
files = ["tests/latency/fde_link_wait_tb.sv"]
plusargs = ["+case=padding", "+case=back_to_back", "+case=forward_wait", "+case=pilot_cut +link=0",
            "+case=pilot_cut +link=1", "+case=pilot_cut +link=2", "+case=pilot_cut +link=3",
            "+case=packet_cut +link=0", "+case=packet_cut +link=1", "+case=packet_cut +link=2",
            "+case=packet_cut +link=3", "+case=packet_cut +link=0 +cut_delay=3"]
