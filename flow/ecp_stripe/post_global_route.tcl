# ecp_stripe hook after global routing

# Repair antennas with a margin of 30% under the ratio, after the flow's own repair on the global routes
# The flow repairs to the ratio itself, and detailed routing then lengthened enough wires to leave 84 nets over it
# in run stripe-13. Each round inserts diodes, legalises them and routes the changed nets again.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
