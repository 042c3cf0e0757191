# Setup repair at placement

# Move cells whose nets would cross an SRAM, and legalise them
source [file join [file dirname [info script]] sram_shadow.tcl]
if {[sram_shadow_nets]} {
  detailed_placement
}

# Repair setup on the placed netlist, and leave hold for after the tree, when clock arrivals are known
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Connect and check the supplies of every new cell
source [file join [file dirname [info script]] check_supplies.tcl]
