# Functional ECO: timing repair of the ECO's own logic on sign-off's extraction of the routed ECO
#
# Reads 5_route.odb of the routed and filled ECO and sign-off's parasitics of its finished database
# (ECO12_PARASITICS, one file a corner), repairs slew, setup and hold on the cells that the ECO added, with every
# released cell and net held as it is, legalises the changed cells in the room of the ECO's own filler cells, routes
# their nets again with the rest of the routing held, fills that room again and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob $::env(ECO12_PARASITICS)/${corner}_*.spef]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# The ECO's cells carry its prefix; every other cell and every net that a released cell drives is held
# Database names keep their escaped brackets, which the timer reads as plain characters, so each is given alone.
set own {}
set own_fillers {}
foreach inst [$block getInsts] {
  if {![string match eco12_* [$inst getName]]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend own_fillers $inst } else { lappend own $inst }
}
set_dont_touch [get_cells *]
foreach inst $own { unset_dont_touch [get_cells [$inst getName]] }
set_dont_touch [get_nets *]
set free_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match eco12_* [$driver getName]] && ![llength [$net getBTerms]]} {
    unset_dont_touch [get_nets [$net getName]]
    incr free_nets
  }
}
puts "eco: [llength $own] of the ECO's cells and $free_nets of its nets open to the repair"

# Note every cell's place and master, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Take out the ECO's own filler cells, whose room the repair's cells may take, noting their spans
set gaps {}
foreach filler $own_fillers {
  set box [$filler getBBox]
  lappend gaps [list [$box xMin] [$box xMax] [$box yMin]]
  odb::dbInst_destroy $filler
}
puts "eco: [llength $gaps] of the ECO's filler cells taken out"

global_route -start_incremental

# Repair on the routed parasitics, with the crossings left out of hold repair as in eco/eco_route.tcl
set crossings [expr {[llength [get_clocks -quiet axi_clk]] > 0 && [llength $::env(CORNERS)] > 1}]
if {$crossings} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
}
repair_design -slew_margin 20 -cap_margin 10
# Only sizing and buffering of the new nets, as in eco/eco_route.tcl
set moves [list -sequence sizeup,sizedown,buffer,split -skip_pin_swap -skip_buffer_removal -skip_gate_cloning]
repair_timing -setup -setup_margin $::env(ECO12_ROUTED_SETUP_MARGIN) -repair_tns 100 {*}$moves
repair_timing -hold -hold_margin $::env(ECO12_HOLD_MARGIN) -setup_margin $::env(ECO12_ROUTED_SETUP_MARGIN) {*}$moves
if {$crossings} {
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalise the new and changed cells with every other cell held
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } elseif {![[$inst getMaster] isBlock]} {
    if {[dict exists $before $name] && ![string match eco12_* $name]} { error "eco: the repair changed released cell $name" }
    lappend changed $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
puts "eco: [llength $changed] cells added or changed by the repair"

# Give the repair's cells the ECO's prefix
foreach inst $changed {
  set name [$inst getName]
  if {![string match eco12_* $name]} { $inst rename "eco12_timing_$name" }
}

# Route the changed cells' nets again, with the rest of the routing held
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
global_route -end_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect
source eco/eco_guides.tcl
puts "eco: [dict size $touched] nets routed again, [eco_guide_unguided $touched] of them given the guides of their own cells"

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_timing_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {$round < 3 && [repair_antennas]} {
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_timing_antennas.log

# Fill the room of the ECO's filler cells again around the cells that now stand in it
source eco/eco_gaps.tcl
set ::eco_fillers_added 0
puts "eco: [eco_fill_spans $gaps] filler cells put in the ECO's room again"
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
