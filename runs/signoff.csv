name,figure,value
nurbs_chip,bench_channel_cycles,525
nurbs_chip,bench_step_cycles,122
nurbs_chip,bench_tick_cycles,3050
nurbs_chip,cell_area_um2,2.25352e+06
nurbs_chip,core_area_um2,7.07773e+06
nurbs_chip,die_area_um2,1.12896e+07
nurbs_chip,excepted_endpoints,23066
nurbs_chip,exceptions,23
nurbs_chip,hold_slack_ns,0.063016
nurbs_chip,max_delays_ns,118.333
nurbs_chip,period_ns,8.333
nurbs_chip,power_mw,98.0777
nurbs_chip,setup_slack_ns,0.009275
nurbs_chip,synth_cells,190179
nurbs_chip,timed_endpoints,141091
nurbs_chip,wire_length_um,8.76495e+06
nurbs_chip-eco,bench_channel_cycles,525
nurbs_chip-eco,bench_step_cycles,122
nurbs_chip-eco,bench_tick_cycles,3050
nurbs_chip-eco,cell_area_um2,2.25352e+06
nurbs_chip-eco,core_area_um2,7.07773e+06
nurbs_chip-eco,die_area_um2,1.12896e+07
nurbs_chip-eco,excepted_endpoints,23066
nurbs_chip-eco,exceptions,23
nurbs_chip-eco,hold_slack_ns,0.063016
nurbs_chip-eco,max_delays_ns,118.333
nurbs_chip-eco,period_ns,8.333
nurbs_chip-eco,power_mw,98.078
nurbs_chip-eco,setup_slack_ns,0.009275
nurbs_chip-eco,synth_cells,189835
nurbs_chip-eco,timed_endpoints,141091
nurbs_chip-eco,wire_length_um,8.76519e+06
