name,figure,value
rxeq,bench_cycles,15740
rxeq,bench_decisions_per_kcycle,968
rxeq,bench_latency_cycles,10
rxeq,cell_area_um2,6600.6
rxeq,core_area_um2,25334.2
rxeq,die_area_um2,26041
rxeq,excepted_endpoints,324
rxeq,exceptions,22
rxeq,hold_slack_ns,0.002552
rxeq,max_delays_ns,1
rxeq,period_ns,1
rxeq,power_mw,38.9523
rxeq,setup_slack_ns,0.043314
rxeq,synth_cells,38913
rxeq,timed_endpoints,28354
rxeq,wire_length_um,361537
rxeq_1100,bench_cycles,16583
rxeq_1100,bench_decisions_per_kcycle,968
rxeq_1100,bench_latency_cycles,10
rxeq_1100,cell_area_um2,6680.41
rxeq_1100,core_area_um2,25334.2
rxeq_1100,die_area_um2,26041
rxeq_1100,excepted_endpoints,332
rxeq_1100,exceptions,26
rxeq_1100,hold_slack_ns,0.009353
rxeq_1100,max_delays_ns,1.909
rxeq_1100,period_ns,0.909
rxeq_1100,power_mw,42.1808
rxeq_1100,setup_slack_ns,0.017323
rxeq_1100,synth_cells,39967
rxeq_1100,timed_endpoints,28434
rxeq_1100,wire_length_um,370668
rxeq_1100_area,bench_cycles,16583
rxeq_1100_area,bench_decisions_per_kcycle,968
rxeq_1100_area,bench_latency_cycles,10
rxeq_1100_area,cell_area_um2,6894.98
rxeq_1100_area,core_area_um2,22239.7
rxeq_1100_area,die_area_um2,22899.5
rxeq_1100_area,excepted_endpoints,332
rxeq_1100_area,exceptions,26
rxeq_1100_area,hold_slack_ns,0.008844
rxeq_1100_area,max_delays_ns,1.909
rxeq_1100_area,period_ns,0.909
rxeq_1100_area,power_mw,35.1981
rxeq_1100_area,setup_slack_ns,0.034112
rxeq_1100_area,synth_cells,39898
rxeq_1100_area,timed_endpoints,28448
rxeq_1100_area,wire_length_um,393789
rxeq_1100_mem,bench_cycles,16583
rxeq_1100_mem,bench_decisions_per_kcycle,968
rxeq_1100_mem,bench_latency_cycles,10
rxeq_1100_mem,cell_area_um2,6910.35
rxeq_1100_mem,core_area_um2,22239.7
rxeq_1100_mem,die_area_um2,22899.5
rxeq_1100_mem,excepted_endpoints,332
rxeq_1100_mem,exceptions,26
rxeq_1100_mem,hold_slack_ns,0.006553
rxeq_1100_mem,max_delays_ns,1.909
rxeq_1100_mem,period_ns,0.909
rxeq_1100_mem,power_mw,37.4206
rxeq_1100_mem,setup_slack_ns,0.025673
rxeq_1100_mem,synth_cells,40021
rxeq_1100_mem,timed_endpoints,29060
rxeq_1100_mem,wire_length_um,408098
rxeq_1100_power,bench_cycles,16583
rxeq_1100_power,bench_decisions_per_kcycle,968
rxeq_1100_power,bench_latency_cycles,10
rxeq_1100_power,cell_area_um2,6792.75
rxeq_1100_power,core_area_um2,25334.2
rxeq_1100_power,die_area_um2,26041
rxeq_1100_power,excepted_endpoints,332
rxeq_1100_power,exceptions,26
rxeq_1100_power,hold_slack_ns,0.008837
rxeq_1100_power,max_delays_ns,1.909
rxeq_1100_power,period_ns,0.909
rxeq_1100_power,power_mw,34.8657
rxeq_1100_power,setup_slack_ns,0.023129
rxeq_1100_power,synth_cells,39898
rxeq_1100_power,timed_endpoints,28448
rxeq_1100_power,wire_length_um,362695
rxeq_1100_spares,bench_cycles,16583
rxeq_1100_spares,bench_decisions_per_kcycle,968
rxeq_1100_spares,bench_latency_cycles,10
rxeq_1100_spares,cell_area_um2,6774.31
rxeq_1100_spares,core_area_um2,25334.2
rxeq_1100_spares,die_area_um2,26041
rxeq_1100_spares,excepted_endpoints,332
rxeq_1100_spares,exceptions,26
rxeq_1100_spares,hold_slack_ns,0.00854
rxeq_1100_spares,max_delays_ns,1.909
rxeq_1100_spares,period_ns,0.909
rxeq_1100_spares,power_mw,42.2335
rxeq_1100_spares,setup_slack_ns,0.018053
rxeq_1100_spares,synth_cells,39967
rxeq_1100_spares,timed_endpoints,28434
rxeq_1100_spares,wire_length_um,371360
rxeq_1100_stop,bench_cycles,16583
rxeq_1100_stop,bench_decisions_per_kcycle,968
rxeq_1100_stop,bench_latency_cycles,10
rxeq_1100_stop,cell_area_um2,6774.31
rxeq_1100_stop,core_area_um2,25334.2
rxeq_1100_stop,die_area_um2,26041
rxeq_1100_stop,excepted_endpoints,332
rxeq_1100_stop,exceptions,26
rxeq_1100_stop,hold_slack_ns,0.008934
rxeq_1100_stop,max_delays_ns,1.909
rxeq_1100_stop,period_ns,0.909
rxeq_1100_stop,power_mw,42.2337
rxeq_1100_stop,setup_slack_ns,0.018053
rxeq_1100_stop,synth_cells,39738
rxeq_1100_stop,timed_endpoints,28434
rxeq_1100_stop,wire_length_um,371599
rxeq_1200,bench_cycles,17434
rxeq_1200,bench_decisions_per_kcycle,968
rxeq_1200,bench_latency_cycles,10
rxeq_1200,cell_area_um2,7090.49
rxeq_1200,core_area_um2,22239.7
rxeq_1200,die_area_um2,22899.5
rxeq_1200,excepted_endpoints,332
rxeq_1200,exceptions,26
rxeq_1200,hold_slack_ns,0.008618
rxeq_1200,max_delays_ns,1.833
rxeq_1200,period_ns,0.833
rxeq_1200,power_mw,41.0928
rxeq_1200,setup_slack_ns,0.007668
rxeq_1200,synth_cells,41034
rxeq_1200,timed_endpoints,29096
rxeq_1200,wire_length_um,423481
rxeq_framing,bench_cycles,15740
rxeq_framing,bench_decisions_per_kcycle,968
rxeq_framing,bench_latency_cycles,10
rxeq_framing,cell_area_um2,6619.7
rxeq_framing,core_area_um2,25334.2
rxeq_framing,die_area_um2,26041
rxeq_framing,excepted_endpoints,332
rxeq_framing,exceptions,26
rxeq_framing,hold_slack_ns,0.002738
rxeq_framing,max_delays_ns,1
rxeq_framing,period_ns,1
rxeq_framing,power_mw,39.0174
rxeq_framing,setup_slack_ns,0.043314
rxeq_framing,synth_cells,39047
rxeq_framing,timed_endpoints,28434
rxeq_framing,wire_length_um,363369
