# gundi_ecp functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.333 [get_ports clk]

# Generate axi_clk at the divider's clock gate, from every second core_clk pulse
# The gate is an integrated cell, so its latency runs from clk alone and not through the enable register.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider/u_axi_clock_gate/u_cell/GCLK]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Pixel inputs
set_input_delay {*}$core_outside -max 3.3 [get_ports pix*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pix*]

# Event stream
set_input_delay {*}$core_outside -max 3.75 [get_ports evt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports evt_ready]
set_output_delay {*}$core_outside -max 3.75 [get_ports {evt_data* evt_valid evt_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {evt_data* evt_valid evt_last}]

# AXI4-Lite on axi_clk
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 8.3 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.3 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# AXI phase
# The master reads axi_phase in the same core cycle to pick its launch edge, so half the period is left outside.
set_output_delay {*}$core_outside -max 4.0 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0.0 [get_ports axi_phase]

# Scan ports, which carry no function in this mode
set_input_delay {*}$core_outside -max 4.5 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.5 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Leave the free scan enable untimed in the flow
# Its paths into the scan muxes, clock gates and region resets are constant in both modes, so the flow
# must not spend repair on them.
if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_input_delay {*}$core_outside 0.0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Bound both reset pins into their synchronisers and drop their hold checks
# rst_n and axi_rst_n are asynchronous outside, and each enters a two-flop reset_sync whose output is timed.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
