# ecp_stripe functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en low in functional mode
# The flow sets FLOW_SCAN_ENABLE_FREE and leaves it free instead, so that its port gets a buffer and its
# net is repaired like any other.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The hand-off views leave clk undriven, because write_timing_model would count that driver into every arc
# while the top drives the pin with its own tree.
if {[info exists ::env(FLOW_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set outside [at_mean_arrival core_clk]

# Pixel inputs
# The chip pins have 3.3 ns, and the top adds 0.4 ns for its input buffer and the drop to this edge.
set_input_delay {*}$outside -max 3.7 [get_ports pix_*]
set_input_delay {*}$outside -min 0.0 [get_ports pix_*]

# Neighbour links
# Lanes, configuration bus, halo and scan run register to register across a 20 um channel. With 4.5 ns
# outside each pin, each stripe keeps 3.58 ns after uncertainty and 0.92 ns is left for the channel and
# the skew between neighbours.
set link_inputs [get_ports {lane_w_* cfg_w_req_* cfg_e_rsp_* halo_w_in_* halo_e_in_* scan_in*}]
set link_outputs [get_ports {lane_e_* cfg_e_req_* cfg_w_rsp_* halo_w_out_* halo_e_out_* scan_out*}]
set_input_delay {*}$outside -max 4.5 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 4.5 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Leave the free scan enable untimed in the flow
# Its paths into the scan muxes, clock gates and region resets are constant in both modes, so the flow
# must not spend repair on them.
if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_input_delay {*}$outside 0.0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Bound the core reset into the release flops and drop its hold check
# rst_n comes from the top's reset synchroniser and two release flops retime it here, so only its
# arrival within the cycle matters. The top times the net up to this pin through the stripe's view.
set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
