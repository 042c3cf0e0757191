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

proc eco_fill_gap {x end y orient masters} {
  set block [ord::get_db_block]
  while {$x < $end} {
    set placed 0
    foreach master $masters {
      if {$x + [$master getWidth] <= $end} {
        set filler [odb::dbInst_create $block $master "eco12_filler_[incr ::eco_fillers_added]"]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        set placed 1
        break
      }
    }
    if {!$placed} { error "eco: a gap of [expr {$end - $x}] at $x $y fits no filler cell" }
  }
  return $x
}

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
# Only that room is filled, since the rows also run under the macros, where no filler belongs.
set freed [dict create]
set channel [open $::env(RESULTS_DIR)/eco_freed.txt r]
while {[gets $channel line] >= 0} {
  lassign $line x1 x2 y
  dict lappend freed $y [list $x1 $x2]
}
close $channel
foreach span $left_out {
  lassign $span x1 x2 y
  dict lappend freed $y [list $x1 $x2]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $freed [$box yMin]]} { dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]] }
}
set orients [dict create]
foreach row [$block getRows] { dict set orients [[$row getBBox] yMin] [$row getOrient] }
set fill_masters [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} \
  [lmap name $::env(FILL_CELLS) { $db findMaster $name }]]
set ::eco_fillers_added 0
dict for {y spans} $freed {
  set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  set orient [dict get $orients $y]
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x2, [lindex $merged end 1])}]
    } else {
      lappend merged [list $x1 $x2]
    }
  }
  foreach span $merged {
    lassign $span x end
    foreach block_span $taken {
      lassign $block_span start stop
      if {$stop <= $x} continue
      if {$start >= $end} break
      set x [eco_fill_gap $x [expr {min($start, $end)}] $y $orient $fill_masters]
      set x [expr {max($x, $stop)}]
    }
    if {$x < $end} { set x [eco_fill_gap $x $end $y $orient $fill_masters] }
  }
}
puts "eco: $::eco_fillers_added filler cells added in the gaps"
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
