# gundi_ecp after the clock tree

# Estimate clock wires as Metal5, where the global router keeps them
set_wire_rc -clock -layer Metal5

# Split clock nets over the fanout limit, and give every register on a branch net a buffer of its own
# A register hung on a branch net is no leaf, so the balancing below cannot reach it: in run top-26 such registers of
# u_lane_align were the top's earliest, 0.39 ns ahead of the east region's latest.
source flow/scripts/clock_fanout.tcl
split_clock_fanout 8
buffer_distant_clock_registers 0

# Balance the regions' leaves by size and delay, then the taps to the stripes
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source flow/scripts/clock_balance.tcl
if {[info exists ::env(CLOCK_BALANCE_SETUP_GUARD)]} { set ::clock_balance_setup_guard $::env(CLOCK_BALANCE_SETUP_GUARD) }
balance_clock_leaves {*}$::env(CLOCK_BALANCE_LEAVES) core_clk {clock_tap_* clock_spine_*}
source flow/gundi_ecp/clock_balance.tcl

# Read the SDC again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Leave the crossings between core_clk and axi_clk out of this hold repair only
# With both corners loaded, axi_clk at the fast corner takes the slow corner's latency up to the divider's clock
# gate (a reconvergence term of -2.62 ns), so the repair saw hold misses of about 2.6 ns on every crossing, and
# its delay cells then failed setup at the slow corner (-0.71 ns). Sign-off times each corner alone, crossings
# included, and the exceptions are removed again before the database is written.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Repair setup and hold, then legalise and connect the new cells
repair_timing_helper
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
detailed_placement
check_placement -verbose
global_connect
