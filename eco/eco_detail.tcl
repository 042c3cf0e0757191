# Functional ECO: detailed routing of the touched nets

if {![info exists ::eco_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design eco_3_global.odb eco_0_start.sdc
}

# Clear the repair's hold on the released cells and nets, which the database keeps
# The antenna repair may then put diodes on released nets too, and no later tool finds a cell or net held.
foreach inst [[ord::get_db_block] getInsts] { $inst setDoNotTouch 0 }
foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch 0 }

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
