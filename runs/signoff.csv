name,figure,value
cms_tile,bench_tile_latency,7
cms_tile,cell_area_um2,1451.44
cms_tile,core_area_um2,2483.21
cms_tile,die_area_um2,2594.42
cms_tile,excepted_endpoints,0
cms_tile,exceptions,2
cms_tile,hold_slack_ns,0.009586
cms_tile,period_ns,1
cms_tile,power_mw,4.63831
cms_tile,setup_slack_ns,0.039012
cms_tile,synth_cells,8521
cms_tile,timed_endpoints,6310
cms_tile,wire_length_um,38013.6
cms_tile_1g1,bench_tile_latency,7
cms_tile_1g1,cell_area_um2,1480.63
cms_tile_1g1,core_area_um2,2513.13
cms_tile_1g1,die_area_um2,2624.87
cms_tile_1g1,excepted_endpoints,0
cms_tile_1g1,exceptions,2
cms_tile_1g1,hold_slack_ns,0.008681
cms_tile_1g1,period_ns,0.908
cms_tile_1g1,power_mw,5.14791
cms_tile_1g1,setup_slack_ns,0.037511
cms_tile_1g1,synth_cells,8888
cms_tile_1g1,timed_endpoints,6310
cms_tile_1g1,wire_length_um,39321.2
cms_top,bench_mixed_lost_cycles,0
cms_top,bench_pass_cycles,512
cms_top,bench_pass_cycles_8x8,32
cms_top,cell_area_um2,3797.68
cms_top,core_area_um2,55792.6
cms_top,die_area_um2,56307.8
cms_top,excepted_endpoints,184
cms_top,exceptions,10
cms_top,hold_slack_ns,0.003854
cms_top,max_delays_ns,15
cms_top,own_power_mw,11.4223
cms_top,period_ns,1
cms_top,power_mw,80.0314
cms_top,setup_slack_ns,0.048338
cms_top,synth_cells,18815
cms_top,timed_endpoints,23448
cms_top,wire_length_um,284453
cms_top_1g1,bench_mixed_lost_cycles,0
cms_top_1g1,bench_pass_cycles,512
cms_top_1g1,bench_pass_cycles_8x8,32
cms_top_1g1,cell_area_um2,3775.36
cms_top_1g1,core_area_um2,55792.6
cms_top_1g1,die_area_um2,56307.8
cms_top_1g1,excepted_endpoints,184
cms_top_1g1,exceptions,10
cms_top_1g1,hold_slack_ns,0.004282
cms_top_1g1,max_delays_ns,14.54
cms_top_1g1,own_power_mw,12.5421
cms_top_1g1,period_ns,0.908
cms_top_1g1,power_mw,86.3452
cms_top_1g1,setup_slack_ns,0.041557
cms_top_1g1,synth_cells,19207
cms_top_1g1,timed_endpoints,23448
cms_top_1g1,wire_length_um,285704
cms_top_eco,added_cells,358
cms_top_eco,bench_mixed_lost_cycles,0
cms_top_eco,bench_pass_cycles,512
cms_top_eco,bench_pass_cycles_8x8,32
cms_top_eco,cell_area_um2,3762.21
cms_top_eco,core_area_um2,55792.6
cms_top_eco,die_area_um2,56307.8
cms_top_eco,excepted_endpoints,184
cms_top_eco,exceptions,10
cms_top_eco,hold_slack_ns,0.001219
cms_top_eco,max_delays_ns,15
cms_top_eco,own_power_mw,11.3591
cms_top_eco,period_ns,1
cms_top_eco,power_mw,79.9683
cms_top_eco,rerouted_nets,675
cms_top_eco,setup_slack_ns,0.040959
cms_top_eco,synth_cells,18974
cms_top_eco,timed_endpoints,23440
cms_top_eco,wire_length_um,286047
cms_top_portrait,bench_mixed_lost_cycles,0
cms_top_portrait,bench_pass_cycles,512
cms_top_portrait,bench_pass_cycles_8x8,32
cms_top_portrait,cell_area_um2,3805.02
cms_top_portrait,core_area_um2,44831.1
cms_top_portrait,die_area_um2,56522.8
cms_top_portrait,excepted_endpoints,184
cms_top_portrait,exceptions,10
cms_top_portrait,hold_slack_ns,0.002053
cms_top_portrait,max_delays_ns,15
cms_top_portrait,own_power_mw,11.3842
cms_top_portrait,period_ns,1
cms_top_portrait,power_mw,79.9956
cms_top_portrait,setup_slack_ns,0.040351
cms_top_portrait,synth_cells,18815
cms_top_portrait,timed_endpoints,23534
cms_top_portrait,wire_length_um,288852
