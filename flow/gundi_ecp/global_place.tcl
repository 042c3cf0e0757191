# gundi_ecp after global placement

# Find the FIFO column and the band under each SRAM
set block [ord::get_db_block]
set fifos {}
set strip_left [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "ecp_stripe"} {
    set strip_left [expr {max($strip_left, [[$inst getBBox] xMax])}]
  } else {
    lappend fifos [list $inst [[$inst getBBox] yMin]]
  }
}
set fifos [lmap entry [lsort -integer -index 1 $fifos] { lindex $entry 0 }]
# Keep clear of the macros' 10 um keep-out (MACRO_PLACE_HALO), which this stage's environment does not carry
set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set strip_left [expr {$strip_left + $halo}]
set floor [[$block getCoreArea] yMin]
set bands {}
foreach fifo $fifos {
  set box [$fifo getBBox]
  set owner [lindex [split [$fifo getName] /] 0]
  lappend bands [list $owner [$box xMin] [expr {$floor + $halo}] [$box xMax] [expr {[$box yMin] - $halo}]]
  set floor [$box yMax]
}

# Collect each FIFO's head queue
# The head queue's loop runs from queue_word[0] through the merger's key comparison and back as pop to every
# queue register, so the queue must stay whole and next to the merger.
source [file join [file dirname [info script]] head_queue.tcl]
set head_queue [dict create]
foreach band $bands {
  set owner [lindex $band 0]
  set queue [head_queue_cells $block $owner]
  if {![dict size $queue]} {
    error "fifo_bands: no queue_word or queue_valid registers found in $owner"
  }
  puts "fifo_bands: $owner head queue of [dict size $queue] cells"
  set head_queue [dict merge $head_queue $queue]
}

# Move each FIFO's cells out of the other FIFOs' bands
# The placer put about 900 cells of u_fifo0 in the band above its SRAM, on the side without pins, and their nets
# then went round the 703 um macro, which has no vertical track across it. A placement region per band made global
# placement stall at an overflow of 0.8. Every cell but the head queue goes into the band under its own SRAM.
proc band_of {bands x y} {
  foreach band $bands {
    lassign $band name x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return $band }
  }
  return ""
}
set to_band 0
set queue_intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set owner [lindex [split [$inst getName] /] 0]
  set home [lsearch -index 0 -inline $bands $owner]
  if {$home eq ""} continue
  set band [band_of $bands {*}[$inst getLocation]]
  if {$band eq "" || [lindex $band 0] eq $owner} continue
  if {[dict exists $head_queue $inst]} {
    lappend queue_intruders $inst $band
    continue
  }
  lassign [$inst getLocation] x y
  lassign $home name x_low y_low x_high y_high
  set height [[$inst getMaster] getHeight]
  $inst setLocation $x [expr {min(max($y, $y_low), $y_high - $height)}]
  incr to_band
}

# Move head queue cells that meet their own band west into the routing strip
# A queue cell in the band above its SRAM that shares a net with a cell in the band under it would have that net
# cross the SRAM, and the SRAM shadow step after detailed placement would pull the queue cell down to the SRAM's
# corner, away from the merger. West of the band at its own height, the net goes round the SRAM's west end.
# Only these cells move, because the strip beside the merger has no room for the whole queue.
# Put them 30 um west of the band, so that legalisation cannot push them back under the SRAM's width.
set mouth [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set to_strip 0
foreach {inst band} $queue_intruders {
  set owner [lindex [split [$inst getName] /] 0]
  set home [lsearch -index 0 -inline $bands $owner]
  set meets_home 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [dict exists $head_queue $cell]} continue
      if {[band_of [list $home] {*}[$cell getLocation]] ne ""} { set meets_home 1 }
    }
  }
  if {!$meets_home} continue
  set y [lindex [$inst getLocation] 1]
  $inst setLocation [expr {max($strip_left, [lindex $band 1] - $mouth - [[$inst getMaster] getWidth])}] $y
  incr to_strip
}
puts "fifo_bands: moved $to_band cells into the bands of their own FIFOs and $to_strip head queue cells into the strip"

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl
