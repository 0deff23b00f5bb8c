name,figure,value
cms_tile,bench_tile_latency,7
cms_tile,cell_area_um2,1426.67
cms_tile,core_area_um2,2456.61
cms_tile,die_area_um2,2567.36
cms_tile,excepted_endpoints,0
cms_tile,exceptions,2
cms_tile,hold_slack_ns,0.008262
cms_tile,period_ns,1
cms_tile,power_mw,4.60505
cms_tile,setup_slack_ns,0.035888
cms_tile,synth_cells,8521
cms_tile,timed_endpoints,6310
cms_tile,wire_length_um,38244.6
cms_top,bench_mixed_lost_cycles,0
cms_top,bench_pass_cycles,512
cms_top,bench_pass_cycles_8x8,32
cms_top,cell_area_um2,3629.41
cms_top,core_area_um2,55227.1
cms_top,die_area_um2,55740.1
cms_top,excepted_endpoints,184
cms_top,exceptions,10
cms_top,hold_slack_ns,0.004297
cms_top,max_delays_ns,15
cms_top,own_power_mw,11.0152
cms_top,period_ns,1
cms_top,power_mw,79.3601
cms_top,setup_slack_ns,0.038331
cms_top,synth_cells,18574
cms_top,timed_endpoints,23354
cms_top,wire_length_um,279893
