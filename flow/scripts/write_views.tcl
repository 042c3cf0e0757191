# Hand-off views

# Load the routed level at one corner, with its extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(FLOW_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Keep the source latency out of the model, so that the top adds its own tree
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
set corner [lindex $::env(CORNERS) 0]
puts "write_views: $::env(DESIGN_NAME) at the $corner corner"
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_clock_latency -include_internal_latency

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
