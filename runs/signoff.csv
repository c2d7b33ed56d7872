name,figure,value
rxcfg,bench_commit_cycles,265
rxcfg,bench_strobe_latency_cycles,8
rxcfg,cell_area_um2,4412.72
rxcfg,core_area_um2,34749.2
rxcfg,die_area_um2,35609.3
rxcfg,die_aspect_ratio,2.00162
rxcfg,excepted_endpoints,2202
rxcfg,exceptions,16
rxcfg,hold_slack_ns,0.016618
rxcfg,max_delays_ns,0.952
rxcfg,period_ns,0.952
rxcfg,power_mw,53.4751
rxcfg,setup_slack_ns,0.056818
rxcfg,synth_cells,19894
rxcfg,timed_endpoints,45477
rxcfg,wire_length_um,243248
rxcfg_sc,bench_commit_cycles,265
rxcfg_sc,bench_strobe_latency_cycles,8
rxcfg_sc,cell_area_um2,7067.63
rxcfg_sc,core_area_um2,20720.2
rxcfg_sc,die_area_um2,21362.4
rxcfg_sc,excepted_endpoints,0
rxcfg_sc,exceptions,5
rxcfg_sc,hold_slack_ns,0.016664
rxcfg_sc,period_ns,0.952
rxcfg_sc,power_mw,36.9794
rxcfg_sc,setup_slack_ns,0.054393
rxcfg_sc,synth_cells,40388
rxcfg_sc,timed_endpoints,59382
rxcfg_sc,wire_length_um,392137
