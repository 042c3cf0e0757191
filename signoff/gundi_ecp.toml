include = ["signoff/gundi_ecp.limits.toml", "signoff/gundi_ecp.power.toml"]
design = "designs/gundi_ecp.json"

[files]
synth = "build/flow/results/ihp-sg13g2/gundi_ecp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/gundi_ecp/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/gundi_ecp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gundi_ecp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gundi_ecp/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ecp_stripe"
lef = "build/flow/results/ihp-sg13g2/ecp_stripe/base/ecp_stripe.lef"
gds = "build/flow/results/ihp-sg13g2/ecp_stripe/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/ecp_stripe/base/ecp_stripe_slow.lib", typical = "build/flow/results/ihp-sg13g2/ecp_stripe/base/ecp_stripe_typ.lib", fast = "build/flow/results/ihp-sg13g2/ecp_stripe/base/ecp_stripe_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_stripe0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan, and the west and east regions are stitched around the stripes after global placement; stitching drives the first stripe's scan_in pins from the west region's chains in place of the scan_in ports, and the stripe reads them only while scan_en is 1"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is not decoded"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
reason = "each reset pin enters its own two-flop reset_sync, u_core_reset_sync and u_axi_reset_sync"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "axi_phase"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "pix*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# The kit's extra rule decks are left out at this level, as a release run of a design over 10,000 cells leaves them
# out. On the flat 9.6 mm2 top (four stripes and the regions) they had not finished after two hours in two runs, and
# they held the check's workers while the main decks waited. The stripe's own sign-off runs them on the stripe.
[decks]
extra_rules = false

# Release 1.1: the top's clock power 20% below release 1.0's 15.21 mW (run top-25), setup kept at 0.25 ns and hold
# no worse than release 1.0's +0.041 ns
[[goal]]
figure = "clock_power_mw"
max = 12.2

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.041

# No output cycle lost with one stripe idle (tests/cases/idle_stripe)
[[goal]]
figure = "bench_idle_stripe_lost_cycles"
max = 0

# Release 1.1's bypass rule planted back into the event FIFO must fail the idle stripe case of the workload run
[[fault]]
name = "release_1_1_bypass"
patch = "tests/faults/release_1_1_bypass.patch"
fails = "bench:run/test=workload"

# The stripe input's old handling of each stray control, planted back one at a time, must fail the run that
# holds its test
[[fault]]
name = "stray_frame_start"
patch = "tests/faults/stray_frame_start.patch"
fails = "bench:run/test=empty,verilator+rand+reset+1"

[[fault]]
name = "stray_row_start"
patch = "tests/faults/stray_row_start.patch"
fails = "bench:run/test=basic,verilator+rand+reset+2,verilator+seed+18"

[[fault]]
name = "lost_beat"
patch = "tests/faults/lost_beat.patch"
fails = "bench:run/test=edges,verilator+rand+reset+2,verilator+seed+35"

[[fault]]
name = "lost_row_start"
patch = "tests/faults/lost_row_start.patch"
fails = "bench:run/test=axi_reset,verilator+rand+reset+2,verilator+seed+6"

[[fault]]
name = "stray_frame_start_first_beat"
patch = "tests/faults/stray_frame_start_first_beat.patch"
fails = "bench:run/test=registers,verilator+rand+reset+2,verilator+seed+24"

# A frame start taken only outside a frame, planted into the stripe input, must fail the run that holds the test of
# a beat lost from row 127
[[fault]]
name = "lost_beat_last_row"
patch = "tests/faults/lost_beat_last_row.patch"
fails = "bench:run/test=edges,verilator+rand+reset+2,verilator+seed+35"
