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
rxcfg-1200,bench_commit_cycles,265
rxcfg-1200,bench_strobe_latency_cycles,8
rxcfg-1200,cell_area_um2,4386.54
rxcfg-1200,core_area_um2,34749.2
rxcfg-1200,die_area_um2,35609.3
rxcfg-1200,die_aspect_ratio,2.00162
rxcfg-1200,excepted_endpoints,2858
rxcfg-1200,exceptions,20
rxcfg-1200,hold_slack_ns,0.015911
rxcfg-1200,max_delays_ns,0.833
rxcfg-1200,period_ns,0.833
rxcfg-1200,power_mw,47.2245
rxcfg-1200,setup_slack_ns,0.034003
rxcfg-1200,synth_cells,18214
rxcfg-1200,timed_endpoints,47047
rxcfg-1200,wire_length_um,243498
rxcfg-131,bench_commit_cycles,265
rxcfg-131,bench_strobe_latency_cycles,8
rxcfg-131,cell_area_um2,4397.74
rxcfg-131,core_area_um2,34749.2
rxcfg-131,die_area_um2,35609.3
rxcfg-131,die_aspect_ratio,2.00162
rxcfg-131,excepted_endpoints,2202
rxcfg-131,exceptions,14
rxcfg-131,hold_slack_ns,0.014998
rxcfg-131,max_delays_ns,0.952
rxcfg-131,period_ns,0.952
rxcfg-131,power_mw,44.6404
rxcfg-131,setup_slack_ns,0.024898
rxcfg-131,synth_cells,17517
rxcfg-131,timed_endpoints,45824
rxcfg-131,wire_length_um,259697
rxcfg-eco1,bench_commit_cycles,265
rxcfg-eco1,bench_strobe_latency_cycles,8
rxcfg-eco1,cell_area_um2,4419.5
rxcfg-eco1,core_area_um2,34749.2
rxcfg-eco1,die_area_um2,35609.3
rxcfg-eco1,die_aspect_ratio,2.00162
rxcfg-eco1,excepted_endpoints,2202
rxcfg-eco1,exceptions,16
rxcfg-eco1,hold_slack_ns,0.01719
rxcfg-eco1,max_delays_ns,0.952
rxcfg-eco1,period_ns,0.952
rxcfg-eco1,power_mw,53.4674
rxcfg-eco1,setup_slack_ns,0.056817
rxcfg-eco1,synth_cells,19845
rxcfg-eco1,timed_endpoints,45497
rxcfg-eco1,wire_length_um,247072
rxcfg-eco2,bench_commit_cycles,265
rxcfg-eco2,bench_strobe_latency_cycles,8
rxcfg-eco2,cell_area_um2,4317.08
rxcfg-eco2,core_area_um2,34749.2
rxcfg-eco2,die_area_um2,35609.3
rxcfg-eco2,die_aspect_ratio,2.00162
rxcfg-eco2,excepted_endpoints,2202
rxcfg-eco2,exceptions,16
rxcfg-eco2,hold_slack_ns,0.017518
rxcfg-eco2,max_delays_ns,0.952
rxcfg-eco2,period_ns,0.952
rxcfg-eco2,power_mw,44.4074
rxcfg-eco2,setup_slack_ns,0.032585
rxcfg-eco2,synth_cells,17889
rxcfg-eco2,timed_endpoints,45849
rxcfg-eco2,wire_length_um,239309
rxcfg-lp,bench_commit_cycles,265
rxcfg-lp,bench_strobe_latency_cycles,8
rxcfg-lp,cell_area_um2,4317.08
rxcfg-lp,core_area_um2,34749.2
rxcfg-lp,die_area_um2,35609.3
rxcfg-lp,die_aspect_ratio,2.00162
rxcfg-lp,excepted_endpoints,2202
rxcfg-lp,exceptions,16
rxcfg-lp,hold_slack_ns,0.017688
rxcfg-lp,max_delays_ns,0.952
rxcfg-lp,period_ns,0.952
rxcfg-lp,power_mw,44.4029
rxcfg-lp,setup_slack_ns,0.03248
rxcfg-lp,synth_cells,17422
rxcfg-lp,timed_endpoints,45849
rxcfg-lp,wire_length_um,238353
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
rxcfg_sc-1200,bench_commit_cycles,265
rxcfg_sc-1200,bench_strobe_latency_cycles,8
rxcfg_sc-1200,cell_area_um2,6942.89
rxcfg_sc-1200,core_area_um2,20720.2
rxcfg_sc-1200,die_area_um2,21362.4
rxcfg_sc-1200,excepted_endpoints,0
rxcfg_sc-1200,exceptions,4
rxcfg_sc-1200,hold_slack_ns,0.015403
rxcfg_sc-1200,period_ns,0.833
rxcfg_sc-1200,power_mw,31.9533
rxcfg_sc-1200,setup_slack_ns,0.026595
rxcfg_sc-1200,synth_cells,34995
rxcfg_sc-1200,timed_endpoints,61924
rxcfg_sc-1200,wire_length_um,388779
rxcfg_sc-131,bench_commit_cycles,265
rxcfg_sc-131,bench_strobe_latency_cycles,8
rxcfg_sc-131,cell_area_um2,6885.54
rxcfg_sc-131,core_area_um2,20720.2
rxcfg_sc-131,die_area_um2,21362.4
rxcfg_sc-131,excepted_endpoints,0
rxcfg_sc-131,exceptions,4
rxcfg_sc-131,hold_slack_ns,0.011835
rxcfg_sc-131,period_ns,0.952
rxcfg_sc-131,power_mw,30.761
rxcfg_sc-131,setup_slack_ns,0.034617
rxcfg_sc-131,synth_cells,33422
rxcfg_sc-131,timed_endpoints,60262
rxcfg_sc-131,wire_length_um,389027
rxcfg_sc-eco1,bench_commit_cycles,265
rxcfg_sc-eco1,bench_strobe_latency_cycles,8
rxcfg_sc-eco1,cell_area_um2,7099.92
rxcfg_sc-eco1,core_area_um2,20720.2
rxcfg_sc-eco1,die_area_um2,21362.4
rxcfg_sc-eco1,excepted_endpoints,0
rxcfg_sc-eco1,exceptions,5
rxcfg_sc-eco1,hold_slack_ns,0.016802
rxcfg_sc-eco1,period_ns,0.952
rxcfg_sc-eco1,power_mw,36.994
rxcfg_sc-eco1,setup_slack_ns,0.034936
rxcfg_sc-eco1,synth_cells,40375
rxcfg_sc-eco1,timed_endpoints,59427
rxcfg_sc-eco1,wire_length_um,401415
rxcfg_sc-eco2,bench_commit_cycles,265
rxcfg_sc-eco2,bench_strobe_latency_cycles,8
rxcfg_sc-eco2,cell_area_um2,6851.01
rxcfg_sc-eco2,core_area_um2,20720.2
rxcfg_sc-eco2,die_area_um2,21362.4
rxcfg_sc-eco2,excepted_endpoints,0
rxcfg_sc-eco2,exceptions,5
rxcfg_sc-eco2,hold_slack_ns,0.016546
rxcfg_sc-eco2,period_ns,0.952
rxcfg_sc-eco2,power_mw,30.455
rxcfg_sc-eco2,setup_slack_ns,0.03581
rxcfg_sc-eco2,synth_cells,33930
rxcfg_sc-eco2,timed_endpoints,60036
rxcfg_sc-eco2,wire_length_um,392279
rxcfg_sc-lp,bench_commit_cycles,265
rxcfg_sc-lp,bench_strobe_latency_cycles,8
rxcfg_sc-lp,cell_area_um2,6851.01
rxcfg_sc-lp,core_area_um2,20720.2
rxcfg_sc-lp,die_area_um2,21362.4
rxcfg_sc-lp,excepted_endpoints,0
rxcfg_sc-lp,exceptions,5
rxcfg_sc-lp,hold_slack_ns,0.016527
rxcfg_sc-lp,period_ns,0.952
rxcfg_sc-lp,power_mw,30.4531
rxcfg_sc-lp,setup_slack_ns,0.03581
rxcfg_sc-lp,synth_cells,33484
rxcfg_sc-lp,timed_endpoints,60036
rxcfg_sc-lp,wire_length_um,391851
