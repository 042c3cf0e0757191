# Rows around macros

# Keep standard cells a halo away from every macro
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Take the rows out of a box, in um, keeping the parts of each row on either side whole sites
proc cut_rows_in_box {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set name [$row getName]
    lassign [$row getOrigin] low y
    set high [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $low) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $low $y $orient HORIZONTAL $west $step
    }
    set start [expr {$low + (($x2 - $low + $step - 1) / $step) * $step}]
    set east [expr {($high - $start) / $step}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east $step
    }
    incr cut
  }
  puts "cut_rows_in_box: $cut rows cut"
}

# Boxes without rows from the level's plan
if {[file exists $::env(OBJECTS_DIR)/plan/rows.tcl]} {
  source $::env(OBJECTS_DIR)/plan/rows.tcl
}
