# Functional ECO: guides for touched nets that the incremental global route left without, shared by
# eco/eco_route.tcl and eco/eco_timing.tcl

# Give each net of the dict (name to net) that has pins to join and no guide the global-routing cells of its own
# cells' box on Metal1 to Metal3; returns how many nets took them
proc eco_guide_unguided {touched} {
  set block [ord::get_db_block]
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
  return $guided
}
