# Stripe clock leaves balanced again on the routed parasitics

# Balance on sign-off's extraction
# The tree stage balances on placement estimates, whose clock arrivals in run stripe-23 lay 0.12 to 0.40 ns above
# sign-off's (1st to 99th percentile), so the routed registers spread over 0.409 ns where the tree stage had 0.179 ns.
set ::clock_balance_routed 1
source flow/scripts/clock_balance.tcl
if {[info exists ::env(ECO_CLOCK_BALANCE_SETUP_GUARD)]} { set ::clock_balance_setup_guard $::env(ECO_CLOCK_BALANCE_SETUP_GUARD) }
balance_clock_leaves {*}$::env(ECO_CLOCK_BALANCE_LEAVES)
