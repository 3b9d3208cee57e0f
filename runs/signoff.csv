name,figure,value
dpin_adapter,bench_in_bytes_per_cycle,16
dpin_adapter,bench_out_bytes_per_cycle,16
dpin_adapter,cell_area_um2,7550.12
dpin_adapter,core_area_um2,19906.1
dpin_adapter,die_area_um2,21195.4
dpin_adapter,excepted_endpoints,164
dpin_adapter,exceptions,16
dpin_adapter,hold_slack_ns,0.013846
dpin_adapter,max_delays_ns,0.943
dpin_adapter,period_ns,0.943
dpin_adapter,power_mw,115.697
dpin_adapter,setup_slack_ns,0.07265
dpin_adapter,synth_cells,51604
dpin_adapter,timed_endpoints,32008
dpin_adapter,wire_length_um,359321
dpin_adapter_1_1,bench_in_bytes_per_cycle,16
dpin_adapter_1_1,bench_out_bytes_per_cycle,16
dpin_adapter_1_1,cell_area_um2,7646.45
dpin_adapter_1_1,core_area_um2,19906.1
dpin_adapter_1_1,die_area_um2,21195.4
dpin_adapter_1_1,excepted_endpoints,164
dpin_adapter_1_1,exceptions,16
dpin_adapter_1_1,hold_slack_ns,0.016891
dpin_adapter_1_1,max_delays_ns,0.943
dpin_adapter_1_1,period_ns,0.943
dpin_adapter_1_1,power_mw,115.838
dpin_adapter_1_1,setup_slack_ns,0.010201
dpin_adapter_1_1,synth_cells,51873
dpin_adapter_1_1,timed_endpoints,32264
dpin_adapter_1_1,wire_length_um,374287
dpin_adapter_1_2,bench_in_bytes_per_cycle,16
dpin_adapter_1_2,bench_out_bytes_per_cycle,16
dpin_adapter_1_2,cell_area_um2,7614.87
dpin_adapter_1_2,core_area_um2,19906.1
dpin_adapter_1_2,die_area_um2,21195.4
dpin_adapter_1_2,excepted_endpoints,164
dpin_adapter_1_2,exceptions,16
dpin_adapter_1_2,hold_slack_ns,0.011578
dpin_adapter_1_2,max_delays_ns,0.943
dpin_adapter_1_2,period_ns,0.943
dpin_adapter_1_2,power_mw,115.036
dpin_adapter_1_2,setup_slack_ns,0.088773
dpin_adapter_1_2,synth_cells,52621
dpin_adapter_1_2,timed_endpoints,32336
dpin_adapter_1_2,wire_length_um,343683
dpin_pair,bench_in_bytes_per_cycle,16
dpin_pair,bench_out_bytes_per_cycle,16
dpin_pair,cell_area_um2,597.197
dpin_pair,core_area_um2,54072.4
dpin_pair,die_area_um2,55081.8
dpin_pair,excepted_endpoints,540
dpin_pair,exceptions,24
dpin_pair,hold_slack_ns,0.014369
dpin_pair,max_delays_ns,0.943
dpin_pair,multicycles,3
dpin_pair,period_ns,0.943
dpin_pair,power_mw,233.087
dpin_pair,setup_slack_ns,0.067975
dpin_pair,synth_cells,3591
dpin_pair,timed_endpoints,4302
dpin_pair,wire_length_um,32922.3
dpin_pair_1_1,bench_in_bytes_per_cycle,16
dpin_pair_1_1,bench_out_bytes_per_cycle,16
dpin_pair_1_1,cell_area_um2,597.197
dpin_pair_1_1,core_area_um2,54072.4
dpin_pair_1_1,die_area_um2,55081.8
dpin_pair_1_1,excepted_endpoints,540
dpin_pair_1_1,exceptions,26
dpin_pair_1_1,hold_slack_ns,0.014369
dpin_pair_1_1,max_delays_ns,0.943
dpin_pair_1_1,multicycles,3
dpin_pair_1_1,period_ns,0.943
dpin_pair_1_1,power_mw,233.368
dpin_pair_1_1,setup_slack_ns,0.069592
dpin_pair_1_1,synth_cells,3591
dpin_pair_1_1,timed_endpoints,4302
dpin_pair_1_1,wire_length_um,32922.3
dpin_pair_1_2,bench_in_bytes_per_cycle,16
dpin_pair_1_2,bench_out_bytes_per_cycle,16
dpin_pair_1_2,cell_area_um2,593.975
dpin_pair_1_2,core_area_um2,54072.4
dpin_pair_1_2,die_area_um2,55081.8
dpin_pair_1_2,excepted_endpoints,540
dpin_pair_1_2,exceptions,24
dpin_pair_1_2,hold_slack_ns,0.015465
dpin_pair_1_2,max_delays_ns,0.943
dpin_pair_1_2,multicycles,3
dpin_pair_1_2,period_ns,0.943
dpin_pair_1_2,power_mw,231.763
dpin_pair_1_2,setup_slack_ns,0.051219
dpin_pair_1_2,synth_cells,3591
dpin_pair_1_2,timed_endpoints,4302
dpin_pair_1_2,wire_length_um,32946
