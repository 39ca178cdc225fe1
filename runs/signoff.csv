name,figure,value
gas_tile,bench_cycles,6819
gas_tile,bench_edges_per_cycle,9.666
gas_tile,cell_area_um2,4920.05
gas_tile,core_area_um2,7185.02
gas_tile,die_area_um2,7579.27
gas_tile,excepted_endpoints,0
gas_tile,exceptions,2
gas_tile,hold_slack_ns,0.007935
gas_tile,period_ns,0.941
gas_tile,power_mw,4.66739
gas_tile,setup_slack_ns,0.005068
gas_tile,synth_cells,28533
gas_tile,timed_endpoints,20018
gas_tile,wire_length_um,201902
gas_top,bench_cycles,6819
gas_top,bench_edges_per_cycle,9.666
gas_top,cell_area_um2,9824.27
gas_top,core_area_um2,168176
gas_top,die_area_um2,170061
gas_top,excepted_endpoints,904
gas_top,exceptions,20
gas_top,hold_slack_ns,-0.006092
gas_top,max_delays_ns,10.941
gas_top,multicycles,19
gas_top,period_ns,0.941
gas_top,power_mw,245.305
gas_top,setup_slack_ns,-0.095715
gas_top,synth_cells,34544
gas_top,timed_endpoints,58294
gas_top,wire_length_um,2.1252e+06
