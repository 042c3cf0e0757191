# Scan chains by location

# Follow a net forward through single buffers, as buffer_ports leaves them behind an input
proc scan_logic_net {net} {
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm X] getNet]
  }
}

# Follow a net back through buffers to the net that its tie cell drives
proc scan_tied_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list $net ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return [list $net $inst] }
    if {![string match sg13g2_buf_* $master]} { return [list $net ""] }
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Put a buffer between a chain and a port where buffer_ports left none, as it does for unread and tied ports
proc scan_port_buffer {name input output inst} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

proc scan_output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $output connect $net
  }
  return $net
}

# Order flops in a snake through 30 um strips from west to east, up in one strip and down in the next
# With rows set, the strips run from the bottom up instead, east in one and west in the next, so that a chain
# never crosses a column of SRAMs upright.
proc scan_snake {flops left {rows 0}} {
  set strip [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set members {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$rows} { lassign [list $y $x] x y }
    set column [expr {($x - $left) / $strip}]
    lappend members [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set members [lsort -integer -index 2 $members]
  return [lmap member [lsort -integer -index 1 $members] { lindex $member 0 }]
}

# Cut flops into bands of equal count from the bottom up
proc scan_bands {flops count} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    lappend bands [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
  }
  return $bands
}

# Stitch flops from a head net and let the last one drive the sinks of a tail net, whose driver is gone
proc scan_stitch {name head flops tail} {
  set previous $head
  foreach inst $flops {
    scan_connect [$inst findITerm SCE] $::scan_enable
    scan_connect [$inst findITerm SCD] $previous
    set previous [scan_output_net $inst]
  }
  if {[llength [$tail getBTerms]]} {
    scan_port_buffer "${name}_buffer" $previous $tail [lindex $flops end]
  } else {
    foreach iterm [$tail getITerms] { scan_connect $iterm $previous }
    odb::dbNet_destroy $tail
  }
  puts $::scan_report [format "%-14s %5d flops  %s -> %s" $name [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set ::scan_enable [scan_logic_net [[$block findBTerm scan_en] getNet]]
set ::scan_report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# Collect the scan flops at their global placement, and the hardened blocks that the chains pass through
set flops {}
set blocks {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend blocks [list $inst [$box xMin] [$box xMax]]
  }
  if {[$inst findITerm SCD] eq "NULL"} continue
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set blocks [lsort -integer -index 1 $blocks]

# Take the chains in the order of their scan_in pins, lowest first
set ports {}
for {set index 0} {$index < $chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 902 "Scan port scan_in\[$index\] or scan_out\[$index\] is missing."
  }
  lappend ports [list $index [[$scan_in getBBox] yMin] $scan_in $scan_out]
}
set ports [lsort -integer -index 1 $ports]

if {![llength $blocks]} {
  # Run each chain from its scan_in across the block to its scan_out, in place of the tie cell
  set bands [scan_bands $flops $chains]
  foreach port $ports band $bands {
    lassign $port index y scan_in scan_out
    if {![llength $band]} { utl::error FLW 901 "Scan chain $index has no flops." }
    set head [scan_logic_net [$scan_in getNet]]
    if {$head eq [$scan_in getNet]} {
      set head [odb::dbNet_create $block "scan_head_$index"]
      scan_port_buffer "scan_in_buffer_$index" [$scan_in getNet] $head [lindex [scan_snake $band 0] 0]
    }
    lassign [scan_tied_net [$scan_out getNet]] tail tie
    if {$tie eq ""} { utl::error FLW 903 "scan_out\[$index\] is not driven by a tie cell." }
    odb::dbInst_destroy $tie
    scan_stitch "chain_$index" $head [scan_snake $band [[$block getCoreArea] xMin]] $tail
  }
} else {
  # Chain the flops of the west region ahead of the first block, and those of the east region after the last
  # A flop that the placer left above or below the blocks joins the nearer end.
  set first [lindex $blocks 0]
  set last [lindex $blocks end]
  set middle [expr {([lindex $first 1] + [lindex $last 2]) / 2}]
  set west {}
  set east {}
  set stray 0
  foreach flop $flops {
    if {[lindex $flop 1] > [lindex $first 1] && [lindex $flop 1] < [lindex $last 2]} { incr stray }
    if {[lindex $flop 1] < $middle} { lappend west $flop } else { lappend east $flop }
  }
  if {$stray} { utl::warn FLW 904 "$stray scan flops lie between the blocks and join the nearer end." }
  foreach port $ports west_band [scan_bands $west $chains] east_band [scan_bands $east $chains] {
    lassign $port index y scan_in scan_out
    set entry [[lindex $first 0] findITerm "scan_in\[$index\]"]
    set exit [[lindex $last 0] findITerm "scan_out\[$index\]"]
    set head [scan_logic_net [$scan_in getNet]]
    set tail [odb::dbNet_create $block "scan_west_$index"]
    scan_connect $entry $tail
    scan_stitch "west_$index" $head [scan_snake $west_band [[$block getCoreArea] xMin]] $tail
    set tail [$exit getNet]
    set head [odb::dbNet_create $block "scan_east_$index"]
    scan_connect $exit $head
    scan_stitch "east_$index" $head [scan_snake $east_band [[$block getCoreArea] yMin] 1] $tail
  }
}

close $::scan_report
global_connect
puts "Stitched [llength $flops] scan flops into $chains chains"
