name,figure,value
ecp_stripe,bench_idle_stripe_lost_cycles,0
ecp_stripe,bench_measure_from_ns,27515.6
ecp_stripe,bench_measure_to_ns,78721.9
ecp_stripe,bench_output_events_per_cycle,1
ecp_stripe,cell_area_um2,685234
ecp_stripe,core_area_um2,1.8259e+06
ecp_stripe,die_area_um2,1.87257e+06
ecp_stripe,excepted_endpoints,8
ecp_stripe,exceptions,6
ecp_stripe,hold_slack_ns,0.113723
ecp_stripe,max_delays_ns,2
ecp_stripe,period_ns,8.333
ecp_stripe,power_mw,51.775
ecp_stripe,setup_slack_ns,0.354666
ecp_stripe,synth_cells,24398
ecp_stripe,timed_endpoints,26302
ecp_stripe,wire_length_um,2.50432e+06
gundi_ecp,bench_idle_stripe_lost_cycles,0
gundi_ecp,bench_measure_from_ns,27515.6
gundi_ecp,bench_measure_to_ns,78721.9
gundi_ecp,bench_output_events_per_cycle,1
gundi_ecp,cell_area_um2,249366
gundi_ecp,core_area_um2,9.47664e+06
gundi_ecp,die_area_um2,9.60503e+06
gundi_ecp,excepted_endpoints,8
gundi_ecp,exceptions,6
gundi_ecp,hold_slack_ns,0.078918
gundi_ecp,max_delays_ns,4
gundi_ecp,period_ns,8.333
gundi_ecp,power_mw,226.689
gundi_ecp,setup_slack_ns,0.337907
gundi_ecp,synth_cells,10152
gundi_ecp,timed_endpoints,11811
gundi_ecp,wire_length_um,895941
gundi_ecp_eco,bench_idle_stripe_lost_cycles,0
gundi_ecp_eco,bench_measure_from_ns,27473.9
gundi_ecp_eco,bench_measure_to_ns,78680.2
gundi_ecp_eco,bench_output_events_per_cycle,1
gundi_ecp_eco,cell_area_um2,242524
gundi_ecp_eco,core_area_um2,9.48756e+06
gundi_ecp_eco,die_area_um2,9.61607e+06
gundi_ecp_eco,excepted_endpoints,8
gundi_ecp_eco,exceptions,6
gundi_ecp_eco,hold_slack_ns,0.089515
gundi_ecp_eco,max_delays_ns,4
gundi_ecp_eco,period_ns,8.333
gundi_ecp_eco,power_mw,226.842
gundi_ecp_eco,setup_slack_ns,-11.5417
gundi_ecp_eco,synth_cells,9879
gundi_ecp_eco,timed_endpoints,11775
gundi_ecp_eco,wire_length_um,1.27516e+06
