include = ["signoff/gundi_ecp.limits.toml", "signoff/gundi_ecp.power.toml", "signoff/gundi_ecp_eco.frozen.toml"]
name = "gundi_ecp_eco"
design = "designs/gundi_ecp_eco.json"

[files]
synth = "build/eco/synth/results/ihp-sg13g2/gundi_ecp/base/1_2_yosys.v"
odb = "build/eco/flow/results/ihp-sg13g2/gundi_ecp/base/6_final.odb"
gds = "build/eco/flow/results/ihp-sg13g2/gundi_ecp/base/6_final.gds"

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

# Release 1.2: no lost output cycle with one stripe idle (eco/cases/idle_stripe)
[[goal]]
figure = "bench_idle_stripe_lost_cycles"
max = 0

# Size of the ECO, bounded from eco/eco_cones.py's count before the first ECO run: 3,019 cone cells to add and a
# quarter more for the repair's buffers and diodes, at most the 3,836 cells of the released cones taken out, and no
# released cell moved or resized
[[goal]]
figure = "cells_added"
max = 3800

[[goal]]
figure = "cells_removed"
max = 3836

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Setup and hold in every mode at every corner no more than 0.05 ns worse than release 1.1's (run top-31b)
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.649

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 2.233

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 2.870

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 3.594

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 3.742

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 3.815

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.055

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.098

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.039

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.047

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.090

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.039

# Release 1.1's bypass rule planted back into the ECO's RTL patch must fail the idle stripe case of the workload run
[[fault]]
name = "release_1_1_bypass"
patch = "eco/faults/release_1_1_bypass.patch"
build = "make eco-sources"
fails = "bench:run/test=workload"
