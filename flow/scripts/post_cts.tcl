# Timing repair after the tree

# Drive clock loads across an SRAM from its end, then split clock nets over the fanout limit
source flow/scripts/clock_fanout.tcl
split_clock_across_srams
split_clock_fanout 8
buffer_distant_clock_registers $::env(CLOCK_FAR_REGISTER)

# Route the clock on the default rule where the level asks for it
if {[info exists ::env(CLOCK_DEFAULT_RULE)] && $::env(CLOCK_DEFAULT_RULE)} {
  remove_clock_rules
}

# Read the level's SDC again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Shorten the delay chains in front of late branches, where the level asks for it
if {[info exists ::env(CLOCK_TRIM_CHAINS)] && $::env(CLOCK_TRIM_CHAINS)} {
  trim_clock_delay_chains
}

# Balance the leaves by size and delay, where the level asks for it
if {[info exists ::env(CLOCK_BALANCE_LEAVES)]} {
  source flow/scripts/clock_balance.tcl
  if {[info exists ::env(CLOCK_BALANCE_SETUP_GUARD)]} { set ::clock_balance_setup_guard $::env(CLOCK_BALANCE_SETUP_GUARD) }
  balance_clock_leaves {*}$::env(CLOCK_BALANCE_LEAVES)
}


# Repair setup and hold, then legalise and connect the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
