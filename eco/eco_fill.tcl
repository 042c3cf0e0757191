# Functional ECO: filler cells around the new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_routed.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set released [dict create]
set channel [open $::env(RESULTS_DIR)/eco_released_cells.txt r]
foreach name [split [string trim [read $channel]] "\n"] { dict set released $name 1 }
close $channel

# Give every cell that the ECO added the ECO's prefix, the repair's buffers among them
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] || [string match eco12_* $name]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { error "eco: filler cell $name is neither released nor the ECO's" }
  $inst rename "eco12_[regsub {^eco_} $name {}]"
  incr renamed
}
puts "eco: $renamed cells renamed with the prefix eco12_"

source eco/eco_gaps.tcl

# Put back every released filler cell that nothing overlaps now, and fill the gaps that are left
set rows [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set db [ord::get_db]
set restored 0
set dropped 0
set left_out {}
set left_out_names {}
set channel [open $::env(RESULTS_DIR)/eco_fillers.txt r]
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient
  set library_cell [$db findMaster $master]
  set x2 [expr {$x + [$library_cell getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x2 && [lindex $span 1] > $x} { set clear 0; break }
    }
  }
  if {!$clear} {
    lappend left_out [list $x $x2 $y]
    lappend left_out_names $name
    incr dropped
    continue
  }
  set filler [odb::dbInst_create $block $library_cell $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
  incr restored
}
close $channel
puts "eco: $restored released filler cells put back, $dropped under new cells left out (eco_fillers_left_out.txt)"
set channel [open $::env(RESULTS_DIR)/eco_fillers_left_out.txt w]
foreach name $left_out_names { puts $channel $name }
close $channel

# Fill what is left of the room that the taken-out cells and the left-out fillers held
set freed $left_out
set channel [open $::env(RESULTS_DIR)/eco_freed.txt r]
while {[gets $channel line] >= 0} { lappend freed $line }
close $channel
set ::eco_fillers_added 0
puts "eco: [eco_fill_spans $freed] filler cells added in the gaps"
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
