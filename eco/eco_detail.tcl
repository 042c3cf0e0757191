# Functional ECO: detailed routing of the touched nets

if {![info exists ::eco_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design eco_3_global.odb eco_0_start.sdc
} else {
  # Let the antenna repair put diodes on released nets too
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

# Route the touched nets, with the rest of the routing held
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 3
set round 0
while {$round < $rounds && [repair_antennas]} {
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/eco_4_routed.odb
