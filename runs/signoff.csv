name,figure,value
sdm_tile,bench_cycles_per_block,33
sdm_tile,cell_area_um2,6756.21
sdm_tile,core_area_um2,21230.8
sdm_tile,die_area_um2,21882.4
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,-0.004664
sdm_tile,period_ns,0.888
sdm_tile,setup_slack_ns,-0.005956
sdm_tile,synth_cells,40716
sdm_tile,timed_endpoints,35278
sdm_tile,wire_length_um,370038
