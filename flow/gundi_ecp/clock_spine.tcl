# Top clock spine

# Add a clock buffer at a point on a net and return the net that it drives
proc spine_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Sort the sinks of clk into the stripes' pins and the west and east regions
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecp_stripe"} { lappend stripes [list $inst [[$inst getBBox] xMin]] }
}
set stripes [lmap entry [lsort -integer -index 1 $stripes] { lindex $entry 0 }]
set stripes_left [[[lindex $stripes 0] getBBox] xMin]
set stripes_right [[[lindex $stripes end] getBBox] xMax]
set stripes_bottom [[[lindex $stripes 0] getBBox] yMin]
set west_sinks {}
set east_sinks {}
set fifo_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ecp_stripe"} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend fifo_sinks $iterm
  } elseif {([$box xMin] + [$box xMax]) / 2 < $stripes_left} {
    lappend west_sinks $iterm
  } else {
    lappend east_sinks $iterm
  }
}

# Run the spine along the middle of the bottom channel, from the clock pin to the east region
# Buffers stand about 1 mm apart, where the wire is still fast on Metal5, and each stripe's clk pin gets a node of its own straight below it.
set spine_y [expr {([$core yMin] + $stripes_bottom) / 2 - round(1.89 * $scale)}]
set port_box [$clock_port getBBox]
set start_x [expr {max([$core xMin], ([$port_box xMin] + [$port_box xMax]) / 2)}]
set end_x [expr {$stripes_right + round(30 * $scale)}]
set step [expr {round(1000 * $scale)}]
set nodes {}
for {set x $start_x} {$x < $end_x} {incr x $step} { lappend nodes [list $x ""] }
foreach stripe $stripes {
  set pin [$stripe findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  lappend nodes [list $pin_x $pin]
}
lappend nodes [list $end_x east]
set nodes [lsort -integer -index 0 $nodes]

set index 0
set input $clock_net
foreach node $nodes {
  lassign $node x load
  set input [spine_buffer "clock_spine_$index" sg13g2_buf_16 $input $x $spine_y]
  incr index
  if {$index == 1} {
    # Take the west region from the first node, and the AXI clock gate from a tap of its own beside it
    # Hung on the west region's tree, the gate put the AXI slave's registers 0.33 ns after the rest of the top's
    # registers (4.140 against 3.813 ns at the slow corner in run top-22), and its input budgets, which count
    # from the mean arrival, missed hold by up to 0.19 ns over both levels. Its own tap is balanced like a region.
    set west_net [spine_buffer clock_tap_west sg13g2_buf_8 $input [expr {$x + round(5 * $scale)}] $spine_y]
    set axi_net [spine_buffer clock_tap_axi sg13g2_buf_8 $input [expr {$x + round(10 * $scale)}] $spine_y]
  }
  if {$load eq "east"} {
    # Clock the FIFO SRAMs from a tap of their own, which the tree builder would otherwise put on a short
    # macro branch 1.3 ns ahead of the registers
    set east_net [spine_buffer clock_tap_east sg13g2_buf_8 $input [expr {$x + round(5 * $scale)}] $spine_y]
    set fifo_net [spine_buffer clock_tap_fifo sg13g2_buf_8 $input [expr {$x + round(10 * $scale)}] $spine_y]
  } elseif {$load ne ""} {
    # Give each stripe a tap of its own, driving only its clk pin
    set name "clock_tap_[[$load getInst] getName]"
    set stripe_net [spine_buffer $name sg13g2_buf_8 $input [expr {$x + round(5 * $scale)}] $spine_y]
    $load disconnect
    $load connect $stripe_net
  }
}

# Hang the regions' sinks on their taps
set axi_gate [[$block findInst u_clock_divider/u_axi_clock_gate/u_cell] findITerm CLK]
set west_sinks [lsearch -all -inline -not -exact $west_sinks $axi_gate]
$axi_gate disconnect
$axi_gate connect $axi_net
foreach iterm $west_sinks {
  $iterm disconnect
  $iterm connect $west_net
}
foreach iterm $east_sinks {
  $iterm disconnect
  $iterm connect $east_net
}
foreach iterm $fifo_sinks {
  $iterm disconnect
  $iterm connect $fifo_net
}
puts "clock_spine: [llength $nodes] spine nodes, [llength $west_sinks] west sinks, [llength $east_sinks] east sinks,\
  [llength $fifo_sinks] SRAM clock pins, [llength $stripes] stripes"

# Build the regions' own trees below their taps, and below every clock gate in them
# Naming the nets keeps the tree builder off the spine, and a gated net gets a tree only if it is named.
set tree_nets [list [$west_net getName] [$east_net getName] [$fifo_net getName]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) -dont_use_dummy_load]

detailed_placement
