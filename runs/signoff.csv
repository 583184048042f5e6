name,figure,value
maule_trg,bench_latency_cycles,24
maule_trg,bench_throughput_pct,100
maule_trg,cell_area_um2,699222
maule_trg,core_area_um2,4.97755e+06
maule_trg,die_area_um2,5.02941e+06
maule_trg,excepted_endpoints,2152
maule_trg,exceptions,12
maule_trg,hold_slack_ns,-3.60512
maule_trg,max_delays_ns,13.333
maule_trg,period_ns,13.333
maule_trg,power_mw,147.096
maule_trg,setup_slack_ns,-11.3267
maule_trg,synth_cells,64019
maule_trg,timed_endpoints,54580
maule_trg,wire_length_um,4.77619e+06
