# Top clock balance

# Put a chain of buffers in front of a tap buffer
proc balance_chain {tap count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set input [$tap findITerm A]
  set net [$input getNet]
  lassign [$tap getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "[$tap getName]_delay_[incr ::balance_count]"
    set buffer [odb::dbInst_create $block $master $name]
    if {$::balance_first eq ""} { set ::balance_first $name }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $input disconnect
  $input connect $net
}

# Average the late arrival over a set of clock pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / max(1, [llength $pins])}]
}

# Time the tree with its clocks propagated
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Read the stripe's own insertion delay from its slow view, the mean of its shortest and longest clock path
set stripe_latency ""
foreach file $::env(SLOW_LIB_FILES) {
  if {![string match *ecp_stripe_slow.lib $file]} continue
  set text [read [set channel [open $file]]]
  close $channel
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\)[^v]*values\("([0-9.]+)"}]
    regexp $pattern $text match value
    lappend paths $value
  }
  set stripe_latency [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}
if {$stripe_latency eq ""} { utl::error FLW 920 "No slow view of ecp_stripe in SLOW_LIB_FILES." }

# Sort the register clock pins into the regions
set block [ord::get_db_block]
set west_pins {}
set east_pins {}
set fifo_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] getName] eq "ecp_stripe"} continue
  if {[[$inst getMaster] isBlock]} {
    lappend fifo_pins $pin
    continue
  }
  set tap [expr {[[$inst getBBox] xMin] < [[[$block findInst u_stripe0] getBBox] xMin] ? "west" : "east"}]
  lappend ${tap}_pins $pin
}

# Delay the nearer stripes to the farthest, then both regions to the stripes' registers
# The first round fills four fifths of each gap at a guessed buffer delay. Later rounds measure the delay of a
# chain buffer where it stands and add what is still missing, so no chain overshoots by more than one buffer.
set ::balance_count 0
set ::balance_first ""
for {set round 0} {$round < 4} {incr round} {
  set stripe_arrivals {}
  foreach stripe {u_stripe0 u_stripe1 u_stripe2 u_stripe3} {
    dict set stripe_arrivals $stripe [get_property [get_pins $stripe/clk] arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[dict values $stripe_arrivals]]
  set target [expr {$latest + $stripe_latency}]
  set west [mean_arrival $west_pins]
  set east [mean_arrival $east_pins]
  set fifo [mean_arrival $fifo_pins]
  puts [format "clock_balance: round %d, stripes %s ns, target %.3f ns, west %.3f ns, east %.3f ns, SRAMs %.3f ns" \
    $round [join [lmap value [dict values $stripe_arrivals] { format %.3f $value }] " "] $target $west $east $fifo]

  set step 0.105
  set share 0.8
  if {$::balance_first ne ""} {
    set step [expr {[get_property [get_pins $::balance_first/X] arrival_max_rise] -
      [get_property [get_pins $::balance_first/A] arrival_max_rise]}]
    set share 1.0
  }
  set added 0
  dict for {stripe arrival} $stripe_arrivals {
    set count [expr {int($share * ($latest - $arrival) / $step)}]
    if {$count > 0} {
      balance_chain [$block findInst "clock_tap_$stripe"] $count
      incr added $count
    }
  }
  foreach region {west east fifo} {
    set count [expr {int($share * ($target - [set $region]) / $step)}]
    if {$count > 0} {
      balance_chain [$block findInst "clock_tap_$region"] $count
      incr added $count
    }
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}
