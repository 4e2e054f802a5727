name,figure,value
tringa,bench_bist_power_from_ns,43957
tringa,bench_bist_power_to_ns,83957
tringa,bench_bypass_latency_cycles,18
tringa,bench_rin_packet_cycles,39
tringa,bench_rout_packet_cycles,39
tringa,cell_area_um2,1.46095e+06
tringa,core_area_um2,3.98561e+06
tringa,die_area_um2,7.3968e+06
tringa,excepted_endpoints,24356
tringa,exceptions,23
tringa,hold_slack_ns,0.08798
tringa,max_delays_ns,10
tringa,period_ns,10
tringa,power_mw,120.498
tringa,setup_slack_ns,0.232978
tringa,synth_cells,45553
tringa,timed_endpoints,121900
tringa,wire_length_um,5.46335e+06
tringa-1.1,bench_bist_power_from_ns,43957
tringa-1.1,bench_bist_power_to_ns,83957
tringa-1.1,bench_bypass_latency_cycles,18
tringa-1.1,bench_rin_packet_cycles,39
tringa-1.1,bench_rout_packet_cycles,39
tringa-1.1,cell_area_um2,1.46095e+06
tringa-1.1,core_area_um2,3.98561e+06
tringa-1.1,die_area_um2,7.3968e+06
tringa-1.1,excepted_endpoints,24392
tringa-1.1,exceptions,23
tringa-1.1,hold_slack_ns,0.087611
tringa-1.1,max_delays_ns,10
tringa-1.1,period_ns,10
tringa-1.1,power_mw,120.544
tringa-1.1,setup_slack_ns,0.232979
tringa-1.1,synth_cells,45526
tringa-1.1,timed_endpoints,133878
tringa-1.1,wire_length_um,5.47123e+06
tringa-1.2,bench_bist_power_from_ns,43957
tringa-1.2,bench_bist_power_to_ns,83957
tringa-1.2,bench_bypass_latency_cycles,18
tringa-1.2,bench_rin_packet_cycles,39
tringa-1.2,bench_rout_packet_cycles,39
tringa-1.2,cell_area_um2,1.50335e+06
tringa-1.2,core_area_um2,3.98561e+06
tringa-1.2,die_area_um2,7.3968e+06
tringa-1.2,excepted_endpoints,24148
tringa-1.2,exceptions,23
tringa-1.2,hold_slack_ns,0.050686
tringa-1.2,max_delays_ns,10
tringa-1.2,period_ns,10
tringa-1.2,power_mw,121.343
tringa-1.2,setup_slack_ns,0.1319
tringa-1.2,synth_cells,48361
tringa-1.2,timed_endpoints,133319
tringa-1.2,wire_length_um,6.04823e+06
tringa-1.3,bench_bist_power_from_ns,43957
tringa-1.3,bench_bist_power_to_ns,83957
tringa-1.3,bench_bypass_latency_cycles,18
tringa-1.3,bench_rin_packet_cycles,39
tringa-1.3,bench_rout_packet_cycles,39
tringa-1.3,cell_area_um2,1.49936e+06
tringa-1.3,core_area_um2,3.98561e+06
tringa-1.3,die_area_um2,7.3968e+06
tringa-1.3,excepted_endpoints,24520
tringa-1.3,exceptions,23
tringa-1.3,hold_slack_ns,0.089656
tringa-1.3,max_delays_ns,10
tringa-1.3,period_ns,10
tringa-1.3,power_mw,120.865
tringa-1.3,setup_slack_ns,0.129237
tringa-1.3,synth_cells,49317
tringa-1.3,timed_endpoints,134594
tringa-1.3,wire_length_um,5.6421e+06
tringa-1.4,bench_bist_power_from_ns,43957
tringa-1.4,bench_bist_power_to_ns,83957
tringa-1.4,bench_bypass_latency_cycles,18
tringa-1.4,bench_rin_packet_cycles,39
tringa-1.4,bench_rout_packet_cycles,39
tringa-1.4,cell_area_um2,1.51245e+06
tringa-1.4,core_area_um2,3.98561e+06
tringa-1.4,die_area_um2,7.3968e+06
tringa-1.4,excepted_endpoints,24520
tringa-1.4,exceptions,23
tringa-1.4,hold_slack_ns,0.06202
tringa-1.4,max_delays_ns,10
tringa-1.4,period_ns,10
tringa-1.4,power_mw,120.958
tringa-1.4,setup_slack_ns,0.098748
tringa-1.4,synth_cells,49417
tringa-1.4,timed_endpoints,134594
tringa-1.4,wire_length_um,6.21339e+06
