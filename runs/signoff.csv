name,figure,value
gbp_tile,bench_interval_cycles,48
gbp_tile,bench_latency_cycles,63
gbp_tile,bench_latency_spread_cycles,0
gbp_tile,cell_area_um2,5970.92
gbp_tile,core_area_um2,10161.7
gbp_tile,die_area_um2,10596.5
gbp_tile,excepted_endpoints,0
gbp_tile,exceptions,2
gbp_tile,hold_slack_ns,0.006087
gbp_tile,period_ns,1
gbp_tile,power_mw,10.1189
gbp_tile,setup_slack_ns,0.03007
gbp_tile,synth_cells,38255
gbp_tile,timed_endpoints,20084
gbp_tile,wire_length_um,327918
gbp_top,bench_sweep_cycles,1536
gbp_top,cell_area_um2,9479.51
gbp_top,core_area_um2,138712
gbp_top,die_area_um2,140335
gbp_top,excepted_endpoints,2720
gbp_top,exceptions,23
gbp_top,hold_slack_ns,-0.081211
gbp_top,max_delays_ns,6
gbp_top,period_ns,1
gbp_top,power_mw,74.5491
gbp_top,setup_slack_ns,-0.031762
gbp_top,synth_cells,49151
gbp_top,timed_endpoints,61146
gbp_top,wire_length_um,1.53093e+06
