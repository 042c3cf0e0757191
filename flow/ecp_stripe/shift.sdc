# ecp_stripe scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en high while shifting
# This opens every clock gate and holds every region out of reset.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The hand-off views leave clk undriven, because write_timing_model would count that driver into every arc
# while the top drives the pin with its own tree.
if {[info exists ::env(FLOW_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set outside [at_mean_arrival scan_clk]

# Pixel inputs
set_input_delay {*}$outside -max 3.7 [get_ports pix_*]
set_input_delay {*}$outside -min 0.0 [get_ports pix_*]

# Neighbour links
# The functional budgets are kept, well inside the 40 ns period, so that one view serves both modes.
set link_inputs [get_ports {lane_w_* cfg_w_req_* cfg_e_rsp_* halo_w_in_* halo_e_in_* scan_in*}]
set link_outputs [get_ports {lane_e_* cfg_e_req_* cfg_w_rsp_* halo_w_out_* halo_e_out_* scan_out*}]
set_input_delay {*}$outside -max 4.5 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 4.5 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Bound the core reset into the release flops and drop its hold check
# The release flops retime rst_n, and scan_en holds every region out of reset, so only its arrival matters.
set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
