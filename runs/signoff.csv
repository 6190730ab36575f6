name,figure,value
xic,bench_cycles_per_symbol,13
xic,cell_area_um2,1.35408e+06
xic,core_area_um2,3.42998e+06
xic,die_area_um2,3.53584e+06
xic,excepted_endpoints,34820
xic,exceptions,18
xic,hold_slack_ns,0.050716
xic,max_delays_ns,27.52
xic,period_ns,7.52
xic,power_mw,96.3844
xic,setup_slack_ns,-3.03411
xic,synth_cells,161282
xic,timed_endpoints,82125
xic,wire_length_um,6.35264e+06
