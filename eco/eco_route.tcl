# Functional ECO: repair and routing of the new cells

if {![info exists ::eco_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design eco_2_place.odb eco_0_start.sdc
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Name the released cells and nets, which the repair must leave as they are
set released [dict create]
set channel [open $::env(RESULTS_DIR)/eco_released_cells.txt r]
foreach name [split [string trim [read $channel]] "\n"] { dict set released $name 1 }
close $channel
set new {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} { lappend new $inst }
}
set released_nets [dict create]
set channel [open $::env(RESULTS_DIR)/eco_released_nets.txt r]
foreach name [split [string trim [read $channel]] "\n"] { dict set released_nets $name 1 }
close $channel
set touched [dict create]
set channel [open $::env(RESULTS_DIR)/eco_touched_nets.txt r]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
close $channel
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
puts "eco: [llength $new] new cells, [dict size $touched] nets to route again"

# Put the new loads of a released net behind a buffer of their own where they are many
# The repair cannot buffer a released net, whose released loads it must leave alone, so a net such as the
# merger's pop, which feeds about a hundred new head-queue gates, would keep that load on its released driver.
set isolated 0
set buffer_cell [[ord::get_db] findMaster sg13g2_buf_4]
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {![dict exists $released_nets $name]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $released [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  if {[llength $loads] < 8} continue
  set stem [string map {/ _ \\ "" [ _ ] _} $name]
  set buffer [odb::dbInst_create $block $buffer_cell "eco12_load_buffer_$stem"]
  set output [odb::dbNet_create $block "eco12_load_net_$stem"]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  lappend new $buffer
  dict set touched [$output getName] $output
  incr isolated
}
puts "eco: $isolated released nets give their new loads a buffer of their own"

# Hold every released cell and net out of the repair
# A released net that the ECO touched is routed again, but its released loads must stay as they are.
# Database names keep their escaped brackets, which the timer reads as plain characters.
# Each name is given alone, since a Tcl list of them quotes the backslashes again.
set_dont_touch [get_cells *]
foreach inst $new { unset_dont_touch [get_cells [$inst getName]] }
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
foreach name [dict keys $touched] {
  if {![dict exists $released_nets $name]} { unset_dont_touch [get_nets $name] }
}

# Repair slew, capacitance and fanout on the new nets from placement estimates
estimate_parasitics -placement
repair_design
set before [llength $new]
set new {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} { lappend new $inst }
}
puts "eco: repair_design added [expr {[llength $new] - $before}] cells"

# Legalise the repair's cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}

# End the incremental global route of the session, or route the whole top globally again when this step runs alone
# A route of the whole top does not count the released wires, so its guides crossed the FIFOs' Metal4 power pads and
# detailed routing stalled at 1,150 markers (a trial on the databases of this step).
if {[info exists ::eco_session]} {
  global_route -end_incremental
} else {
  source $::env(FASTROUTE_TCL)
  source flow/scripts/global_route_layers.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -allow_congestion
}

# Strip the touched nets' wires and give a net without guides the guides of its own cells
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect
set grid [$block getGCellGrid]
set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set tech [[ord::get_db] getTech]
set guided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getBTerms]]} { error "eco: net $name reaches a port and has no guide" }
  set x1 ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
  set area [odb::new_Rect [expr {($x1 / $step_x) * $step_x}] [expr {($y1 / $step_y) * $step_y}] \
    [expr {(($x2 + $step_x - 1) / $step_x) * $step_x}] [expr {(($y2 + $step_y - 1) / $step_y) * $step_y}]]
  foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $area 0
  }
  incr guided
}
puts "eco: $guided touched nets given the guides of their own cells"
orfs_write_db $::env(RESULTS_DIR)/eco_3_global.odb

