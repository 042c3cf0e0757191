# Flat gundi_ecp with its four stripes

set stripes {u_stripe0 u_stripe1 u_stripe2 u_stripe3}

# Read one corner's cells and SRAMs
# The stripe's own Liberty view is never read, so ecp_stripe links to its netlist.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the stripe netlist under each instance
read_verilog $::env(FLAT_STRIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gundi_ecp
puts "flat_design: linked gundi_ecp with [llength $stripes] stripes"

# Read the parasitics of both levels
proc read_parasitics {} {
  global stripes
  read_spef $::env(FLAT_TOP_SPEF)
  foreach stripe $stripes {
    read_spef -path $stripe $::env(FLAT_STRIPE_SPEF)
  }
}
read_parasitics
puts "flat_design: parasitics read for the top and [llength $stripes] stripe instances"

# Apply the mode's constraints with the clocks propagated
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Read the parasitics again
# The SDC asks for clock arrivals before its loads are final, and the timer keeps the nets it reduced then.
read_parasitics
puts "flat_design: constraints from $::env(FLAT_SDC)"

# Count loaded nets without parasitics
# Drivers that feed nothing (spare outputs, CTS dummy loads) carry no net and are left out.
proc unannotated_loaded_nets {file} {
  report_parasitic_annotation -report_unannotated > $file
  set missing {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  close $stream
  return $missing
}

# Find the first cell inputs behind a stripe port
# A port of the stripe is a hierarchical pin with no timing of its own, so these stand in for it.
# The stripe netlist names the net behind each port after the port.
proc entry_pins {stripe port} {
  return [get_pins -of_objects [get_nets $stripe/$port] -filter "direction == input"]
}
