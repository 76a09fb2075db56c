name,figure,value
rid_imager,bench_core_cycles_per_distribution,16
rid_imager,cell_area_um2,8834.09
rid_imager,core_area_um2,30258.3
rid_imager,die_area_um2,31811.3
rid_imager,excepted_endpoints,2850
rid_imager,exceptions,13
rid_imager,hold_slack_ns,0.013188
rid_imager,max_delays_ns,10.909
rid_imager,period_ns,0.909
rid_imager,power_mw,173.768
rid_imager,setup_slack_ns,0.027409
rid_imager,synth_cells,51318
rid_imager,timed_endpoints,51919
rid_imager,wire_length_um,357751
