# Setup repair at placement

# Move cells whose nets would cross an SRAM, and legalise them
source [file join [file dirname [info script]] sram_shadow.tcl]
if {[sram_shadow_nets]} {
  detailed_placement
}

# Split long nets with repeaters where the level sets a longest wire
# A long wire into a small gate breaks the antenna ratio after detailed routing: in run stripe-16 six nets of 540 to
# 1,050 um into scan and multiplexer inputs stayed over it (worst 303 against 200 on 663 um of Metal3), and the
# flow's repair left them whole since their slew and capacitance were under the limits at placement.
estimate_parasitics -placement
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  estimate_parasitics -placement
}

# Repair setup on the placed netlist, and leave hold for after the tree, when clock arrivals are known
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Share tie cells between nearby loads, within the cells' fanout limit
source [file join [file dirname [info script]] share_ties.tcl]
share_tie_cells 8 40 {sg13g2_tiehi sg13g2_tielo}

# Connect and check the supplies of every new cell
source [file join [file dirname [info script]] check_supplies.tcl]
