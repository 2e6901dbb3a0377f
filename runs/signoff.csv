name,figure,value
sdm_engine,bench_cycles_per_block,33
sdm_engine,cell_area_um2,5849.98
sdm_engine,core_area_um2,228481
sdm_engine,die_area_um2,231303
sdm_engine,excepted_endpoints,4
sdm_engine,exceptions,6
sdm_engine,hold_slack_ns,0.004034
sdm_engine,max_delays_ns,0.888
sdm_engine,period_ns,0.888
sdm_engine,power_mw,402.074
sdm_engine,setup_slack_ns,0.008681
sdm_engine,synth_cells,22336
sdm_engine,timed_endpoints,49656
sdm_engine,wire_length_um,814050
sdm_tile,bench_cycles_per_block,33
sdm_tile,cell_area_um2,6610.47
sdm_tile,core_area_um2,21230.8
sdm_tile,die_area_um2,21882.4
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.005025
sdm_tile,period_ns,0.888
sdm_tile,power_mw,46.1395
sdm_tile,setup_slack_ns,0.01092
sdm_tile,synth_cells,40861
sdm_tile,timed_endpoints,35622
sdm_tile,wire_length_um,357548
