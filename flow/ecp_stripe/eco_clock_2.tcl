# Stripe clock leaves in the ECO's second pass, on the routed result of the first

source flow/scripts/clock_balance.tcl

# Leaves over the slew limit, one size larger each round until none is
# The limit is at the slow corner, which the ECO loads with the fast one. Sign-off bounds clock slew at 150 ps at the
# typical corner, where the stripe's clock pins in run stripe-25 read 0.60 to 0.65 of their slow-corner slew, so
# 0.2 ns here keeps them under about 131 ps. In run stripe-25 the first pass alone left 13 leaves over 0.2 ns, the
# worst at 0.262 ns (157 ps at the typical corner).
upsize_slow_clock_leaves $::env(ECO_CLOCK_SLEW_LIMIT)

# Leaves far from the median only
# In run stripe-25, after one pass, 23 registers on 5 leaves arrived more than 0.1 ns before the median and 20 on 12
# leaves more than 0.1 ns after it, out of 5,760 within 0.384 ns. An early leaf is made smaller or given a buffer in
# front, within the setup guard; a late one is made larger or loses the buffer that a balancing step put in front
# of it. Branch buffers are left as they are.
set ::clock_balance_routed 1
set ::clock_balance_take_back 1
set ::clock_balance_parents 0
if {[info exists ::env(ECO_CLOCK_BALANCE_SETUP_GUARD)]} { set ::clock_balance_setup_guard $::env(ECO_CLOCK_BALANCE_SETUP_GUARD) }
balance_clock_leaves {*}$::env(ECO_CLOCK_OUTLIERS)
