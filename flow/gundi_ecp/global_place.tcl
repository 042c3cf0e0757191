# gundi_ecp after global placement

# Move each FIFO's cells out of the other FIFOs' bands into the band under its own SRAM
# The placer put 885 cells of u_fifo0 in the band above its SRAM, on the side without pins, and their nets then
# went round the 703 um macro, which has no vertical track across it. A placement region per band made global
# placement stall at an overflow of 0.8. Cells in the routing strip stay where they are.
set block [ord::get_db_block]
set fifos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ecp_stripe"} {
    lappend fifos [list $inst [[$inst getBBox] yMin]]
  }
}
set fifos [lmap entry [lsort -integer -index 1 $fifos] { lindex $entry 0 }]
# Keep clear of the macros' 10 um keep-out (MACRO_PLACE_HALO), which this stage's environment does not carry
set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set floor [[$block getCoreArea] yMin]
set bands {}
foreach fifo $fifos {
  set box [$fifo getBBox]
  set owner [lindex [split [$fifo getName] /] 0]
  lappend bands [list $owner [$box xMin] [expr {$floor + $halo}] [$box xMax] [expr {[$box yMin] - $halo}]]
  set floor [$box yMax]
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set owner [lindex [split [$inst getName] /] 0]
  set home [lsearch -index 0 -inline $bands $owner]
  if {$home eq ""} continue
  lassign [$inst getLocation] x y
  foreach band $bands {
    lassign $band name x_low y_low x_high y_high
    if {$name eq $owner || $x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
    lassign $home name x_low y_low x_high y_high
    set height [[$inst getMaster] getHeight]
    $inst setLocation $x [expr {min(max($y, $y_low), $y_high - $height)}]
    incr moved
    break
  }
}
puts "fifo_bands: moved $moved cells into the bands of their own FIFOs"

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl
