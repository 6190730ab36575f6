name,figure,value
xic,bench_cycles_per_symbol,13
xic,cell_area_um2,1.41672e+06
xic,core_area_um2,3.42998e+06
xic,die_area_um2,3.53584e+06
xic,excepted_endpoints,35052
xic,exceptions,18
xic,hold_slack_ns,0.006482
xic,max_delays_ns,27.52
xic,period_ns,7.52
xic,power_mw,102.843
xic,setup_slack_ns,-0.344334
xic,synth_cells,163239
xic,timed_endpoints,82668
xic,wire_length_um,6.56518e+06
xic_final,bench_cycles_per_symbol,13
xic_final,cell_area_um2,1.49008e+06
xic_final,core_area_um2,3.42998e+06
xic_final,die_area_um2,3.53584e+06
xic_final,excepted_endpoints,36864
xic_final,exceptions,18
xic_final,hold_slack_ns,-0.015451
xic_final,max_delays_ns,27.52
xic_final,period_ns,7.52
xic_final,power_mw,106.917
xic_final,setup_slack_ns,-3.08756
xic_final,synth_cells,172526
xic_final,timed_endpoints,86724
xic_final,wire_length_um,7.0363e+06
