name,figure,value
bnd_carrier,bench_cycles,7544
bnd_carrier,bench_egress_loop24_limit16_bits_per_cycle,19.2
bnd_carrier,bench_egress_loop24_limit32_bits_per_cycle,32
bnd_carrier,bench_egress_min_bits_per_cycle,32
bnd_carrier,bench_grant_to_egress_cycles,5
bnd_carrier,bench_ingress_bits_per_cycle,128
bnd_carrier,bench_key_to_write_cycles,7
bnd_carrier,bench_rebuild_walk_cycles,128
bnd_carrier,cell_area_um2,3295.17
bnd_carrier,core_area_um2,16683.3
bnd_carrier,die_area_um2,17877.3
bnd_carrier,excepted_endpoints,0
bnd_carrier,exceptions,1
bnd_carrier,hold_slack_ns,0.01008
bnd_carrier,period_ns,1.111
bnd_carrier,power_mw,31.2601
bnd_carrier,setup_slack_ns,0.039004
bnd_carrier,synth_cells,20272
bnd_carrier,timed_endpoints,24367
bnd_carrier,wire_length_um,166117
bnd_top,bench_cycles,7544
bnd_top,bench_egress_loop24_limit16_bits_per_cycle,19.2
bnd_top,bench_egress_loop24_limit32_bits_per_cycle,32
bnd_top,bench_egress_min_bits_per_cycle,32
bnd_top,bench_grant_to_egress_cycles,5
bnd_top,bench_ingress_bits_per_cycle,128
bnd_top,bench_key_to_write_cycles,7
bnd_top,bench_rebuild_walk_cycles,128
bnd_top,cell_area_um2,3743.33
bnd_top,core_area_um2,105268
bnd_top,die_area_um2,107495
bnd_top,excepted_endpoints,9398
bnd_top,exceptions,33
bnd_top,hold_slack_ns,0.010139
bnd_top,max_delays_ns,11.111
bnd_top,period_ns,1.111
bnd_top,power_mw,151.556
bnd_top,setup_slack_ns,0.006769
bnd_top,synth_cells,21658
bnd_top,timed_endpoints,24835
bnd_top,wire_length_um,293738
bnd_top_eco,bench_cycles,7544
bnd_top_eco,bench_egress_loop24_limit16_bits_per_cycle,19.2
bnd_top_eco,bench_egress_loop24_limit32_bits_per_cycle,32
bnd_top_eco,bench_egress_min_bits_per_cycle,32
bnd_top_eco,bench_grant_to_egress_cycles,5
bnd_top_eco,bench_ingress_bits_per_cycle,128
bnd_top_eco,bench_key_to_write_cycles,7
bnd_top_eco,bench_rebuild_walk_cycles,128
bnd_top_eco,cell_area_um2,3769.27
bnd_top_eco,core_area_um2,105268
bnd_top_eco,die_area_um2,107495
bnd_top_eco,excepted_endpoints,320
bnd_top_eco,exceptions,30
bnd_top_eco,hold_slack_ns,0.010055
bnd_top_eco,max_delays_ns,1.111
bnd_top_eco,period_ns,1.111
bnd_top_eco,power_mw,151.197
bnd_top_eco,setup_slack_ns,0.021418
bnd_top_eco,synth_cells,21658
bnd_top_eco,timed_endpoints,20296
bnd_top_eco,wire_length_um,292946
