name,figure,value
maule_trg,bench_latency_cycles,24
maule_trg,bench_throughput_pct,100
maule_trg,cell_area_um2,765337
maule_trg,core_area_um2,4.99049e+06
maule_trg,die_area_um2,5.04242e+06
maule_trg,excepted_endpoints,2150
maule_trg,exceptions,12
maule_trg,hold_slack_ns,0.050411
maule_trg,max_delays_ns,13.333
maule_trg,period_ns,13.333
maule_trg,power_mw,155.08
maule_trg,setup_slack_ns,0.121343
maule_trg,synth_cells,65900
maule_trg,timed_endpoints,54574
maule_trg,wire_length_um,5.17358e+06
