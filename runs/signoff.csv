name,figure,value
voqm,bench_cycles,8471
voqm,bench_deq_latency,9
voqm,bench_desc_per_kcycle,1000
voqm,bench_enq_latency,7
voqm,bench_grant_per_kcycle,1000
voqm,cell_area_um2,11887.8
voqm,core_area_um2,36553.8
voqm,die_area_um2,49622.2
voqm,excepted_endpoints,1598
voqm,exceptions,7
voqm,hold_slack_ns,0.005122
voqm,max_delays_ns,12.92
voqm,period_ns,0.87
voqm,power_mw,245.69
voqm,setup_slack_ns,0.038486
voqm,synth_cells,68635
voqm,timed_endpoints,64156
voqm,wire_length_um,740989
voqm-eco1,bench_cycles,8471
voqm-eco1,bench_deq_latency,9
voqm-eco1,bench_desc_per_kcycle,1000
voqm-eco1,bench_enq_latency,7
voqm-eco1,bench_grant_per_kcycle,1000
voqm-eco1,cell_area_um2,11957.3
voqm-eco1,core_area_um2,36553.8
voqm-eco1,die_area_um2,49622.2
voqm-eco1,excepted_endpoints,1598
voqm-eco1,exceptions,7
voqm-eco1,hold_slack_ns,0.004673
voqm-eco1,max_delays_ns,12.92
voqm-eco1,period_ns,0.87
voqm-eco1,power_mw,245.707
voqm-eco1,setup_slack_ns,0.026981
voqm-eco1,synth_cells,69449
voqm-eco1,timed_endpoints,64156
voqm-eco1,wire_length_um,748223
voqm_1g25,bench_cycles,8447
voqm_1g25,bench_deq_latency,9
voqm_1g25,bench_desc_per_kcycle,1000
voqm_1g25,bench_enq_latency,7
voqm_1g25,bench_grant_per_kcycle,1000
voqm_1g25,cell_area_um2,12440.3
voqm_1g25,core_area_um2,36553.8
voqm_1g25,die_area_um2,49622.2
voqm_1g25,excepted_endpoints,1640
voqm_1g25,exceptions,9
voqm_1g25,hold_slack_ns,0.008031
voqm_1g25,max_delays_ns,12.78
voqm_1g25,period_ns,0.8
voqm_1g25,power_mw,267.009
voqm_1g25,setup_slack_ns,0.013397
voqm_1g25,synth_cells,70306
voqm_1g25,timed_endpoints,64596
voqm_1g25,wire_length_um,735319
voqm_1g25-eco2,bench_cycles,8447
voqm_1g25-eco2,bench_deq_latency,9
voqm_1g25-eco2,bench_desc_per_kcycle,1000
voqm_1g25-eco2,bench_enq_latency,7
voqm_1g25-eco2,bench_grant_per_kcycle,1000
voqm_1g25-eco2,cell_area_um2,12264.8
voqm_1g25-eco2,core_area_um2,36553.8
voqm_1g25-eco2,die_area_um2,49622.2
voqm_1g25-eco2,excepted_endpoints,1656
voqm_1g25-eco2,exceptions,9
voqm_1g25-eco2,hold_slack_ns,0.005056
voqm_1g25-eco2,max_delays_ns,12.78
voqm_1g25-eco2,period_ns,0.8
voqm_1g25-eco2,power_mw,266.225
voqm_1g25-eco2,setup_slack_ns,0.012259
voqm_1g25-eco2,synth_cells,71056
voqm_1g25-eco2,timed_endpoints,64426
voqm_1g25-eco2,wire_length_um,748245
