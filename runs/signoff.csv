name,figure,value
gundi_ecp,bench_measure_from_ns,27473.9
gundi_ecp,bench_measure_to_ns,78680.2
gundi_ecp,bench_output_events_per_cycle,1
gundi_ecp,cell_area_um2,260562
gundi_ecp,core_area_um2,9.47118e+06
gundi_ecp,die_area_um2,9.59952e+06
gundi_ecp,excepted_endpoints,8
gundi_ecp,exceptions,6
gundi_ecp,hold_slack_ns,0.018821
gundi_ecp,max_delays_ns,4
gundi_ecp,period_ns,8.333
gundi_ecp,power_mw,27.8019
gundi_ecp,setup_slack_ns,-0.069964
gundi_ecp,synth_cells,9523
gundi_ecp,timed_endpoints,11775
gundi_ecp,wire_length_um,857518
