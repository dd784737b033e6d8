name,figure,value
pea_tile,bench_coef_latency,5
pea_tile,bench_drain_latency,5
pea_tile,bench_tile_cycles,28
pea_tile,cell_area_um2,10644.8
pea_tile,core_area_um2,31931.4
pea_tile,die_area_um2,33592.3
pea_tile,excepted_endpoints,2888
pea_tile,exceptions,7
pea_tile,hold_slack_ns,0.006115
pea_tile,max_delays_ns,11
pea_tile,period_ns,1
pea_tile,power_mw,63.454
pea_tile,setup_slack_ns,0.002054
pea_tile,synth_cells,74431
pea_tile,timed_endpoints,59136
pea_tile,wire_length_um,501048
pea_tile_eco1,bench_coef_latency,5
pea_tile_eco1,bench_drain_latency,5
pea_tile_eco1,bench_tile_cycles,28
pea_tile_eco1,cell_area_um2,10747
pea_tile_eco1,core_area_um2,31931.4
pea_tile_eco1,die_area_um2,33592.3
pea_tile_eco1,excepted_endpoints,2952
pea_tile_eco1,exceptions,9
pea_tile_eco1,hold_slack_ns,0.006105
pea_tile_eco1,max_delays_ns,11
pea_tile_eco1,multicycles,3
pea_tile_eco1,period_ns,1
pea_tile_eco1,power_mw,63.6624
pea_tile_eco1,setup_slack_ns,0.005097
pea_tile_eco1,synth_cells,75000
pea_tile_eco1,timed_endpoints,59200
pea_tile_eco1,wire_length_um,517532
pea_tile_eco2,bench_coef_latency,5
pea_tile_eco2,bench_drain_latency,5
pea_tile_eco2,bench_tile_cycles,28
pea_tile_eco2,cell_area_um2,10747.5
pea_tile_eco2,core_area_um2,31931.4
pea_tile_eco2,die_area_um2,33592.3
pea_tile_eco2,excepted_endpoints,2958
pea_tile_eco2,exceptions,9
pea_tile_eco2,hold_slack_ns,0.006105
pea_tile_eco2,max_delays_ns,11
pea_tile_eco2,multicycles,3
pea_tile_eco2,period_ns,1
pea_tile_eco2,power_mw,63.6634
pea_tile_eco2,setup_slack_ns,0.00507
pea_tile_eco2,synth_cells,75001
pea_tile_eco2,timed_endpoints,59200
pea_tile_eco2,wire_length_um,517684
