include = ["signoff/ecp_stripe.limits.toml", "signoff/ecp_stripe.power.toml"]
design = "designs/ecp_stripe.json"

[files]
synth = "build/flow/results/ihp-sg13g2/ecp_stripe/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ecp_stripe/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ecp_stripe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ecp_stripe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ecp_stripe/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The stripe is tested where it stands, in the top's bench, which also needs the FIFO SRAM.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the timed core reset from the top is retimed by the two release flops of u_reset_release"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 3.7]

[[timing.port]]
name = "lane_w_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "lane_e_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_w_req_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_e_rsp_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_e_req_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_w_rsp_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "halo_*_in_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "halo_*_out_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.5]

# Release 1.1: power and area recovered from the clock tree, hold cells and tie cells
# Release 1.0 (run stripe-22): clock 32.86 mW of 67.86 mW, cell area 770,233 um2, setup +0.527 ns, hold +0.094 ns.
[[goal]]
figure = "clock_power_mw"
max = 24.6

[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "cell_area_um2"
max = 700000

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.094
