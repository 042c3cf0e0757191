# Top clock balance on routed parasitics

# Balance the stripes' and regions' taps once more from sign-off's extraction of the routed top
# The balance after the tree works on placement estimates. Routing then moved u_stripe3's clk pin 0.255 ns behind
# the other stripes in run top-20, which gave 0.917 ns of skew over both levels and a flat hold miss at its pixel
# inputs. Chains in front of the taps are lengthened or shortened by whole buffers, measured where they stand.
source flow/gundi_ecp/clock_taps.tcl
set block [ord::get_db_block]
set ::balance_count 1000
set ::balance_first ""
set ::eco_extra_nets {}

# Balance each region's leaves on the extracted wires first
# In run top-26 the east region's registers, balanced on placement estimates, spread over 0.391 ns at sign-off's
# slow corner.
set ::clock_balance_routed 1
source flow/scripts/clock_balance.tcl
if {[info exists ::env(ECO_CLOCK_BALANCE_SETUP_GUARD)]} { set ::clock_balance_setup_guard $::env(ECO_CLOCK_BALANCE_SETUP_GUARD) }
if {[info exists ::env(ECO_CLOCK_BALANCE_CAPTURE_AWARE)]} { set ::clock_balance_capture_aware $::env(ECO_CLOCK_BALANCE_CAPTURE_AWARE) }
balance_clock_leaves {*}$::env(ECO_CLOCK_BALANCE_LEAVES) core_clk {clock_tap_* clock_spine_*}

# Measure a chain buffer's delay in place
set step ""
foreach inst [$block getInsts] {
  if {![string match clock_tap_*_delay_* [$inst getName]]} continue
  set step [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] -
    [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
  break
}
if {$step eq ""} { utl::error FLW 922 "No chain buffer in front of a clock tap to measure." }

# Read the arrivals
set stripe_latency [stripe_insertion_delay]
set regions [region_clock_pins]
set stripe_arrivals [stripe_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $stripe_arrivals]]
set target [expr {$latest + $stripe_latency}]
set region_arrivals [dict create]
foreach region {west east fifo axi} {
  dict set region_arrivals $region [mean_arrival [dict get $regions $region]]
}
puts [format "clock_rebalance: buffer %.3f ns, stripes %s ns, target %.3f ns, west %.3f ns, east %.3f ns, SRAMs %.3f ns,\
  AXI %.3f ns" \
  $step [join [lmap value [dict values $stripe_arrivals] { format %.3f $value }] " "] $target \
  {*}[dict values $region_arrivals]]

# Lengthen the early stripes' chains to the latest stripe
dict for {stripe arrival} $stripe_arrivals {
  set count [expr {int(($latest - $arrival) / $step + 0.5)}]
  if {$count > 0} {
    balance_chain [$block findInst "clock_tap_$stripe"] $count
    puts "clock_rebalance: $stripe [format %+.3f [expr {$arrival - $latest}]] ns, $count buffers added"
  }
}

# Move each region to the stripes' registers, either way
dict for {region arrival} $region_arrivals {
  set count [expr {int(($target - $arrival) / $step + ($target > $arrival ? 0.5 : -0.5))}]
  set tap [$block findInst "clock_tap_$region"]
  if {$count > 0} {
    balance_chain $tap $count
    puts "clock_rebalance: $region [format %+.3f [expr {$arrival - $target}]] ns, $count buffers added"
  } elseif {$count < 0} {
    set removed [shorten_chain $tap [expr {-$count}]]
    lappend ::eco_extra_nets [[[$tap findITerm A] getNet] getName]
    puts "clock_rebalance: $region [format %+.3f [expr {$arrival - $target}]] ns, $removed buffers taken out"
  }
}
