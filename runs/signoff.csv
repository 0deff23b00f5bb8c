name,figure,value
cms_tile,bench_tile_latency,7
cms_tile,cell_area_um2,1457.37
cms_tile,core_area_um2,2503.15
cms_tile,die_area_um2,2614.72
cms_tile,excepted_endpoints,0
cms_tile,exceptions,2
cms_tile,hold_slack_ns,0.006292
cms_tile,period_ns,1
cms_tile,power_mw,4.64554
cms_tile,setup_slack_ns,0.030449
cms_tile,synth_cells,8564
cms_tile,timed_endpoints,6310
cms_tile,wire_length_um,36084.7
cms_top,bench_mixed_lost_cycles,0
cms_top,bench_pass_cycles,512
cms_top,bench_pass_cycles_8x8,32
cms_top,cell_area_um2,4383.27
cms_top,core_area_um2,57452.5
cms_top,die_area_um2,57975.5
cms_top,excepted_endpoints,184
cms_top,exceptions,10
cms_top,hold_slack_ns,0.006195
cms_top,max_delays_ns,15
cms_top,period_ns,1
cms_top,power_mw,81.0505
cms_top,setup_slack_ns,0.037105
cms_top,synth_cells,19204
cms_top,timed_endpoints,23354
cms_top,wire_length_um,290687
