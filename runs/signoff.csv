name,figure,value
sdm_engine,bench_cycles_per_block,33
sdm_engine,cell_area_um2,6045.95
sdm_engine,core_area_um2,228481
sdm_engine,die_area_um2,231303
sdm_engine,excepted_endpoints,4
sdm_engine,exceptions,6
sdm_engine,hold_slack_ns,0.004776
sdm_engine,max_delays_ns,0.888
sdm_engine,period_ns,0.888
sdm_engine,power_mw,403.388
sdm_engine,setup_slack_ns,0.011071
sdm_engine,synth_cells,22369
sdm_engine,timed_endpoints,49652
sdm_engine,wire_length_um,849153
sdm_tile,bench_cycles_per_block,33
sdm_tile,cell_area_um2,6665.39
sdm_tile,core_area_um2,21230.8
sdm_tile,die_area_um2,21882.4
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.005642
sdm_tile,period_ns,0.888
sdm_tile,power_mw,46.3758
sdm_tile,setup_slack_ns,0.008757
sdm_tile,synth_cells,41561
sdm_tile,timed_endpoints,35916
sdm_tile,wire_length_um,359619
