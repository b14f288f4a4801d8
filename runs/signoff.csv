name,figure,value
nurbs_chip,bench_channel_cycles,525
nurbs_chip,bench_step_cycles,122
nurbs_chip,bench_tick_cycles,3050
nurbs_chip,cell_area_um2,2.36262e+06
nurbs_chip,core_area_um2,7.07773e+06
nurbs_chip,die_area_um2,1.12896e+07
nurbs_chip,excepted_endpoints,22380
nurbs_chip,exceptions,23
nurbs_chip,hold_slack_ns,-0.019303
nurbs_chip,max_delays_ns,118.333
nurbs_chip,period_ns,8.333
nurbs_chip,power_mw,110.042
nurbs_chip,setup_slack_ns,-2.00358
nurbs_chip,synth_cells,197277
nurbs_chip,timed_endpoints,135473
nurbs_chip,wire_length_um,9.02891e+06
