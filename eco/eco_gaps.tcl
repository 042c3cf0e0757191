# Functional ECO: filler cells for the gaps of given row spans, shared by eco/eco_fill.tcl and eco/eco_timing.tcl

# Fill one gap of a row with the widest filler cells that fit, named eco12_filler_N
proc eco_fill_gap {x end y orient masters} {
  set block [ord::get_db_block]
  while {$x < $end} {
    set placed 0
    foreach master $masters {
      if {$x + [$master getWidth] <= $end} {
        set name "eco12_filler_[incr ::eco_fillers_added]"
        while {[$block findInst $name] ne "NULL"} { set name "eco12_filler_[incr ::eco_fillers_added]" }
        set filler [odb::dbInst_create $block $master $name]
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

# Fill what no cell covers of the given spans ({x1 x2 y} each, y the row's lower edge); returns the cells added
# Only these spans are filled, since the rows also run under the macros, where no filler belongs.
proc eco_fill_spans {spans} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set start $::eco_fillers_added
  set freed [dict create]
  foreach span $spans {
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
  set added 0
  dict for {y row_spans} $freed {
    set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    set orient [dict get $orients $y]
    set merged {}
    foreach span [lsort -integer -index 0 $row_spans] {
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
        lassign $block_span first stop
        if {$stop <= $x} continue
        if {$first >= $end} break
        set before $::eco_fillers_added
        set x [eco_fill_gap $x [expr {min($first, $end)}] $y $orient $fill_masters]
        incr added [expr {$::eco_fillers_added - $before}]
        set x [expr {max($x, $stop)}]
      }
      if {$x < $end} {
        set before $::eco_fillers_added
        set x [eco_fill_gap $x $end $y $orient $fill_masters]
        incr added [expr {$::eco_fillers_added - $before}]
      }
    }
  }
  return $added
}
