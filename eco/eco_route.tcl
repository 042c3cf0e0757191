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

# Put the new loads of a released net behind a buffer of their own where the released driver would not serve them
# The repair cannot buffer a released net, whose released loads it must leave alone, nor size its driver. In run
# eco-3 the nets with eight or more new loads (the merger's pop among them) had a buffer; three released merger
# gates with fewer new loads then drove 9 pins against the fanout limit of 8, and new gates far from a released
# driver took its slow transition. A net now gets the buffer when it has 8 new loads, when its pins would pass the
# fanout limit, or when a new load lies farther from the driver than ECO12_LOAD_BUFFER_REACH (um).
set reach [expr {round($::env(ECO12_LOAD_BUFFER_REACH) * $units)}]
set isolated 0
set reasons [dict create many 0 fanout 0 far 0]
set buffer_cell [[ord::get_db] findMaster sg13g2_buf_4]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {![dict exists $released_nets $name]} continue
  set loads {}
  set sinks [llength [$net getBTerms]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    incr sinks
    if {![dict exists $released [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  set farthest 0
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {[llength $loads] >= 8} {
    dict incr reasons many
  } elseif {$sinks > 8} {
    dict incr reasons fanout
  } elseif {$farthest > $reach} {
    dict incr reasons far
  } else {
    continue
  }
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
  # Start the buffer between the driver and its new loads' mean place
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  if {$driver ne "" && $farthest > $reach} {
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new $buffer
  dict set touched [$output getName] $output
  incr isolated
}
puts "eco: $isolated released nets give their new loads a buffer of their own\
  ([dict get $reasons many] with 8 new loads or more, [dict get $reasons fanout] over the fanout limit,\
  [dict get $reasons far] with a new load farther than [expr {$reach / double($units)}] um)"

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
set count [llength $new]
set new {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} { lappend new $inst }
}
puts "eco: repair_design added [expr {[llength $new] - $count}] cells"

# Legalise the repair's cells with every other cell held, and note their nets as touched
proc eco_legalise {} {
  upvar #0 released released touched touched new new
  set block [ord::get_db_block]
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} { lappend new $inst }
  }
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
}
eco_legalise

# End the incremental global route of the session, or route the whole top globally again when this step runs alone
# A route of the whole top does not count the released wires, so its guides crossed the FIFOs' Metal4 power pads and
# detailed routing stalled at 1,150 markers (a trial on the databases of this step).
if {[info exists ::eco_session]} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  # Repair setup and hold on the new logic, on its global routes, in an incremental global route of its own
  # Repaired in the window of the netlist change, on placement estimates, the session stopped in
  # global_route -end_incremental (signal 11 in GlobalRouter::updateDirtyRoutes, in a trial of this step).
  # The released cells and nets stay held, so only the ECO's own cells are sized or buffered. Sign-off asks for no
  # less setup slack than release 1.1's 0.649 ns at the slow corner, less 0.05 ns; run eco-3, with no repair, missed
  # by 11.5 ns. The margin also covers the step from global routes to sign-off's extraction. With both corners
  # loaded, a generated clock takes the slow corner's latency at the fast corner too (flow/scripts/eco.tcl), so the
  # crossings between core_clk and axi_clk are left out of hold repair, as in the flow's own ECO.
  set setup_margin $::env(ECO12_SETUP_MARGIN)
  set hold_margin $::env(ECO12_HOLD_MARGIN)
  set crossings [expr {[llength [get_clocks -quiet axi_clk]] > 0 && [llength $::env(CORNERS)] > 1}]
  if {$crossings} {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
    set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
  }
  report_worst_slack -max
  report_worst_slack -min
  # Only sizing and buffering of the new nets: buffer removal, gate cloning and pin swaps connect a new cell's pins
  # to other nets, and on a held released net that stops the session (ODB-0373, on u_fifo3/above_word[79] and on
  # u_fifo3/read_word[10] in trials of this step).
  set moves [list -sequence sizeup,sizedown,buffer,split -skip_pin_swap -skip_buffer_removal -skip_gate_cloning]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$moves
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$moves
  if {$crossings} {
    unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
    unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
  }
  set count [llength $new]
  eco_legalise
  puts "eco: repair_timing added [expr {[llength $new] - $count}] cells"
  global_route -end_incremental
  # Timing on the global routes, to judge the run before detailed routing
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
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
source eco/eco_guides.tcl
puts "eco: [eco_guide_unguided $touched] touched nets given the guides of their own cells"
orfs_write_db $::env(RESULTS_DIR)/eco_3_global.odb

