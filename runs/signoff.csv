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
rid_imager_1200,bench_core_cycles_per_distribution,16
rid_imager_1200,cell_area_um2,8993.51
rid_imager_1200,core_area_um2,30258.3
rid_imager_1200,die_area_um2,31811.3
rid_imager_1200,excepted_endpoints,2850
rid_imager_1200,exceptions,13
rid_imager_1200,hold_slack_ns,0.013072
rid_imager_1200,max_delays_ns,10.833
rid_imager_1200,period_ns,0.833
rid_imager_1200,power_mw,189.847
rid_imager_1200,setup_slack_ns,0.023861
rid_imager_1200,synth_cells,53542
rid_imager_1200,timed_endpoints,51919
rid_imager_1200,wire_length_um,363907
rid_imager_1_1,bench_core_cycles_per_distribution,16
rid_imager_1_1,cell_area_um2,8863.91
rid_imager_1_1,core_area_um2,30258.3
rid_imager_1_1,die_area_um2,31811.3
rid_imager_1_1,excepted_endpoints,2850
rid_imager_1_1,exceptions,13
rid_imager_1_1,hold_slack_ns,0.013188
rid_imager_1_1,max_delays_ns,10.909
rid_imager_1_1,period_ns,0.909
rid_imager_1_1,power_mw,173.912
rid_imager_1_1,setup_slack_ns,0.032338
rid_imager_1_1,synth_cells,52255
rid_imager_1_1,timed_endpoints,51919
rid_imager_1_1,wire_length_um,362869
rid_imager_1_4,bench_core_cycles_per_distribution,16
rid_imager_1_4,cell_area_um2,9135
rid_imager_1_4,core_area_um2,30258.3
rid_imager_1_4,die_area_um2,31811.3
rid_imager_1_4,excepted_endpoints,2850
rid_imager_1_4,exceptions,13
rid_imager_1_4,hold_slack_ns,0.013013
rid_imager_1_4,max_delays_ns,10.909
rid_imager_1_4,period_ns,0.909
rid_imager_1_4,power_mw,174.362
rid_imager_1_4,setup_slack_ns,0.024776
rid_imager_1_4,synth_cells,52255
rid_imager_1_4,timed_endpoints,52438
rid_imager_1_4,wire_length_um,367757
rid_imager_1_5,bench_core_cycles_per_distribution,16
rid_imager_1_5,cell_area_um2,9135
rid_imager_1_5,core_area_um2,30258.3
rid_imager_1_5,die_area_um2,31811.3
rid_imager_1_5,excepted_endpoints,2850
rid_imager_1_5,exceptions,13
rid_imager_1_5,hold_slack_ns,0.013013
rid_imager_1_5,max_delays_ns,10.909
rid_imager_1_5,period_ns,0.909
rid_imager_1_5,power_mw,174.362
rid_imager_1_5,setup_slack_ns,0.024776
rid_imager_1_5,synth_cells,51839
rid_imager_1_5,timed_endpoints,52438
rid_imager_1_5,wire_length_um,367904
rid_imager_1_6,bench_core_cycles_per_distribution,16
rid_imager_1_6,cell_area_um2,9056.6
rid_imager_1_6,core_area_um2,30258.3
rid_imager_1_6,die_area_um2,31811.3
rid_imager_1_6,excepted_endpoints,2856
rid_imager_1_6,exceptions,13
rid_imager_1_6,hold_slack_ns,0.012371
rid_imager_1_6,max_delays_ns,10.909
rid_imager_1_6,period_ns,0.909
rid_imager_1_6,power_mw,136.492
rid_imager_1_6,setup_slack_ns,0.027079
rid_imager_1_6,synth_cells,51421
rid_imager_1_6,timed_endpoints,52527
rid_imager_1_6,wire_length_um,360428
rid_imager_lanes3,bench_core_cycles_per_distribution,11
rid_imager_lanes3,bench_egress_occupancy_pct,100
rid_imager_lanes3,cell_area_um2,13105.1
rid_imager_lanes3,core_area_um2,44925.1
rid_imager_lanes3,die_area_um2,46813.1
rid_imager_lanes3,excepted_endpoints,4254
rid_imager_lanes3,exceptions,13
rid_imager_lanes3,hold_slack_ns,0.012647
rid_imager_lanes3,max_delays_ns,10.909
rid_imager_lanes3,period_ns,0.909
rid_imager_lanes3,power_mw,248.817
rid_imager_lanes3,setup_slack_ns,0.023459
rid_imager_lanes3,synth_cells,77083
rid_imager_lanes3,timed_endpoints,75887
rid_imager_lanes3,wire_length_um,558024
