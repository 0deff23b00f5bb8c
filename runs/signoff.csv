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
