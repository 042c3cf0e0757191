# gundi_ecp scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
# axi_clk is not defined here: scan_en opens the divider's gate, so scan_clk reaches the AXI flops through it.
create_clock -name scan_clk -period 40.0 [get_ports clk]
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

# Hold scan_en high while shifting
# This opens every clock gate and holds every region and the divider out of reset.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports at their functional budgets, far inside the scan period
set_input_delay {*}$outside -max 3.3 [get_ports pix*]
set_input_delay {*}$outside -min 0.0 [get_ports pix*]
set_input_delay {*}$outside -max 3.75 [get_ports evt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports evt_ready]
set_output_delay {*}$outside -max 3.75 [get_ports {evt_data* evt_valid evt_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {evt_data* evt_valid evt_last}]
set_input_delay {*}$outside -max 8.3 [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
  s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
  s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_output_delay {*}$outside -max 8.3 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
  s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
  s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$outside -max 4.0 [get_ports axi_phase]
set_output_delay {*}$outside -min 0.0 [get_ports axi_phase]

# Bound both reset pins into their synchronisers and drop their hold checks
# Both pins are asynchronous outside and are held high while shifting.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
