# Functional ECO: placement of the new cells

if {![info exists ::eco_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design eco_1_netlist.odb eco_0_start.sdc
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Start each new cell at the mean place of the placed pins it connects to
# Nets of more than 30 pins are left out of the mean, a cell that reaches no placed pin yet takes the mean of its
# neighbours in a later round, and from the fifth round on the large nets count too.
set new {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend new $inst }
}
set placed_new [dict create]
for {set round 0} {$round < 10} {incr round} {
  set left 0
  foreach inst $new {
    if {[dict exists $placed_new [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$round < 5 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 30} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour getPlacementStatus] in {NONE UNPLACED} && ![dict exists $placed_new [$neighbour getName]]} continue
        lassign [$other getAvgXY] found x y
        if {!$found} {
          set box [$neighbour getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {!$count} {
      incr left
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  if {!$left} break
}
if {$left} { error "eco: $left new cells reach no placed pin" }
puts "eco: [llength $new] new cells given a start place"

# Legalise the new cells with every released cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_new [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Report how far legalising took the new cells
set largest 0
set total 0
dict for {name start} $placed_new {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])) / double($units)}]
  set largest [expr {max($largest, $distance)}]
  set total [expr {$total + $distance}]
}
puts [format "eco: new cells legalised at most %.1f um and on average %.1f um from their start places" $largest \
  [expr {$total / max(1, [dict size $placed_new])}]]

orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
