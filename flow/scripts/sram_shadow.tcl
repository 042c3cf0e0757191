# Cells in an SRAM's shadow

# Move a cell off any net that would have to cross an SRAM from edge to edge inside its own width
# The SRAMs block Metal1 to Metal4, and the global router gives up on the 800 um detour that such a net needs
# (GRT-0116 on three corrected_data nets at the offset map). The cell on the side away from the SRAM's pins goes
# to the corner on the pins' side at the SRAM's end that has more core beyond it. The net then turns round that
# corner inside its own box, and reaches the SRAM's pins from outside the SRAM.
# With keep_registers set (after the clock tree), registers and clock gates stay where the tree reached them: moving
# one stretches its clock net, which showed as a -0.273 ns hold miss at global routing in an earlier run.
proc sram_shadow_nets {{keep_registers 0}} {
  set block [ord::get_db_block]

  set core [$block getCoreArea]
  set edge [expr {2 * [$block getDbUnitsPerMicron]}]
  set srams {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set pin_y 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      incr pin_y $y
      incr pin_count
    }
    set pins_high [expr {$pin_count && $pin_y / $pin_count > ([$box yMin] + [$box yMax]) / 2}]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_high]
  }

  set moves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 16 || [llength [$net getBTerms]]} continue
    set points {}
    set scan 0
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set scan 1 }
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend points [list $x $y [$iterm getInst]] }
    }
    if {$scan || [llength $points] < 2} continue
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    foreach sram $srams {
      lassign $sram left bottom right top pins_high
      # Count the SRAM's own pins, which stand just inside its edge, as beyond it
      if {$x_low < $left || $x_high > $right || $y_low > $bottom + $edge || $y_high < $top - $edge} continue
      foreach point $points {
        lassign $point x y inst
        if {[[$inst getMaster] isBlock]} continue
        if {$keep_registers && [[$inst getMaster] isSequential]} {
          puts "sram_shadow: register [$inst getName] left across an SRAM on net [$net getName]"
          continue
        }
        if {($pins_high && $y < $bottom - $edge) || (!$pins_high && $y > $top + $edge)} {
          set width [[$inst getMaster] getWidth]
          if {[$core xMax] - $right >= $left - [$core xMin]} {
            set x [expr {$right + 2 * $width}]
          } else {
            set x [expr {$left - 3 * $width}]
          }
          if {$pins_high} {
            set y [expr {$top + $edge}]
          } else {
            set y [expr {$bottom - $edge - [[$inst getMaster] getHeight]}]
          }
          dict set moves $inst [list $x $y]
        }
      }
    }
  }

  dict for {inst location} $moves {
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "sram_shadow: moved [dict size $moves] cells out of SRAM shadows"
  return [dict size $moves]
}
