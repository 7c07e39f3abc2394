name,figure,value
atc,bench_dist_pipelines,2
atc,bench_hit_latency_cycles,15
atc,bench_hit_latency_spread_cycles,0
atc,bench_passthrough_latency_cycles,2
atc,bench_sustained_lookups_per_cycle,1.941
atc,cell_area_um2,16031.6
atc,core_area_um2,60242.2
atc,die_area_um2,62411.7
atc,excepted_endpoints,0
atc,exceptions,2
atc,hold_slack_ns,0.005034
atc,period_ns,0.8889
atc,power_mw,134.025
atc,setup_slack_ns,0.048635
atc,sustained_rate_ratio,1.07833
atc,synth_cells,86242
atc,timed_endpoints,109818
atc,wire_length_um,1.03191e+06
atc-eco1,bench_dist_pipelines,2
atc-eco1,bench_hit_latency_cycles,15
atc-eco1,bench_hit_latency_spread_cycles,0
atc-eco1,bench_passthrough_latency_cycles,2
atc-eco1,bench_sustained_lookups_per_cycle,1.941
atc-eco1,cell_area_um2,16039.6
atc-eco1,core_area_um2,60242.2
atc-eco1,die_area_um2,62411.7
atc-eco1,excepted_endpoints,0
atc-eco1,exceptions,2
atc-eco1,hold_slack_ns,0.006309
atc-eco1,period_ns,0.8889
atc-eco1,power_mw,134.029
atc-eco1,setup_slack_ns,0.047409
atc-eco1,sustained_rate_ratio,1.07833
atc-eco1,synth_cells,86306
atc-eco1,timed_endpoints,109838
atc-eco1,wire_length_um,1.03439e+06
atc1g25,bench_dist_pipelines,2
atc1g25,bench_hit_latency_cycles,15
atc1g25,bench_hit_latency_spread_cycles,0
atc1g25,bench_passthrough_latency_cycles,2
atc1g25,bench_sustained_lookups_per_cycle,1.941
atc1g25,cell_area_um2,16011.7
atc1g25,core_area_um2,60242.2
atc1g25,die_area_um2,62411.7
atc1g25,excepted_endpoints,0
atc1g25,exceptions,2
atc1g25,hold_slack_ns,0.00684
atc1g25,period_ns,0.8
atc1g25,power_mw,149.331
atc1g25,setup_slack_ns,0.0487
atc1g25,synth_cells,86164
atc1g25,timed_endpoints,109874
atc1g25,wire_length_um,1.01006e+06
atc4p,bench_dist_pipelines,4
atc4p,bench_hit_latency_cycles,15
atc4p,bench_hit_latency_spread_cycles,0
atc4p,bench_passthrough_latency_cycles,2
atc4p,bench_sustained_lookups_per_cycle,3.065
atc4p,cell_area_um2,20747
atc4p,core_area_um2,68052.4
atc4p,die_area_um2,70357.2
atc4p,excepted_endpoints,0
atc4p,exceptions,2
atc4p,hold_slack_ns,0.006519
atc4p,period_ns,0.8889
atc4p,power_mw,144.846
atc4p,setup_slack_ns,0.045151
atc4p,synth_cells,117683
atc4p,timed_endpoints,132210
atc4p,wire_length_um,1.35138e+06
