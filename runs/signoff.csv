name,figure,value
caller,cell_area_um2,8294.75
caller,core_area_um2,25360.1
caller,die_area_um2,26059.2
caller,excepted_endpoints,0
caller,exceptions,2
caller,hold_slack_ns,0.001513
caller,period_ns,1
caller,power_mw,51.8178
caller,setup_slack_ns,0.01109
caller,synth_cells,54437
caller,timed_endpoints,22906
caller,wire_length_um,319147
euphonium,bench_subtile_cycles,21219
euphonium,cell_area_um2,5405.81
euphonium,core_area_um2,255165
euphonium,die_area_um2,257559
euphonium,excepted_endpoints,0
euphonium,exceptions,2
euphonium,hold_slack_ns,0.001971
euphonium,period_ns,1
euphonium,power_mw,425.86
euphonium,setup_slack_ns,0.001289
euphonium,synth_cells,28604
euphonium,timed_endpoints,21018
euphonium,wire_length_um,552777
caller_stepping,cell_area_um2,8294.75
caller_stepping,core_area_um2,25360.1
caller_stepping,die_area_um2,26059.2
caller_stepping,excepted_endpoints,0
caller_stepping,exceptions,2
caller_stepping,hold_slack_ns,0.00114
caller_stepping,period_ns,1
caller_stepping,power_mw,51.8187
caller_stepping,setup_slack_ns,0.01216
caller_stepping,synth_cells,54505
caller_stepping,timed_endpoints,22906
caller_stepping,wire_length_um,319263
euphonium_stepping,bench_subtile_cycles,21219
euphonium_stepping,cell_area_um2,5405.81
euphonium_stepping,core_area_um2,255165
euphonium_stepping,die_area_um2,257559
euphonium_stepping,excepted_endpoints,0
euphonium_stepping,exceptions,2
euphonium_stepping,hold_slack_ns,0.002957
euphonium_stepping,period_ns,1
euphonium_stepping,power_mw,425.869
euphonium_stepping,setup_slack_ns,0.00106
euphonium_stepping,synth_cells,28632
euphonium_stepping,timed_endpoints,21024
euphonium_stepping,wire_length_um,553359
