name,figure,value
corona_sag,bench_latency_cycles,12
corona_sag,bench_lost_records,0
corona_sag,bench_round_in_cycles,96
corona_sag,bench_round_out_cycles,51
corona_sag,bench_stabilizers,768
corona_sag,cell_area_um2,9531.57
corona_sag,core_area_um2,24633.8
corona_sag,die_area_um2,25335.9
corona_sag,excepted_endpoints,22678
corona_sag,exceptions,21
corona_sag,hold_slack_ns,0.006875
corona_sag,max_delays_ns,2.1278
corona_sag,period_ns,0.8889
corona_sag,power_mw,52.0414
corona_sag,round_in_excess_cycles,0
corona_sag,round_out_excess_cycles,3
corona_sag,setup_slack_ns,0.057752
corona_sag,synth_cells,51229
corona_sag,timed_endpoints,45374
corona_sag,wire_length_um,599847
corona_sag_1024,bench_latency_cycles,12
corona_sag_1024,bench_lost_records,0
corona_sag_1024,bench_round_in_cycles,128
corona_sag_1024,bench_round_out_cycles,67
corona_sag_1024,bench_stabilizers,1024
corona_sag_1024,cell_area_um2,11490.1
corona_sag_1024,core_area_um2,27947.9
corona_sag_1024,die_area_um2,28695.3
corona_sag_1024,excepted_endpoints,26534
corona_sag_1024,exceptions,21
corona_sag_1024,hold_slack_ns,0.012196
corona_sag_1024,max_delays_ns,2.1278
corona_sag_1024,period_ns,0.8889
corona_sag_1024,power_mw,52.8058
corona_sag_1024,round_in_excess_cycles,0
corona_sag_1024,round_out_excess_cycles,3
corona_sag_1024,setup_slack_ns,0.078917
corona_sag_1024,synth_cells,63145
corona_sag_1024,timed_endpoints,53178
corona_sag_1024,wire_length_um,684870
corona_sag_1024_1250,bench_latency_cycles,12
corona_sag_1024_1250,bench_lost_records,0
corona_sag_1024_1250,bench_round_in_cycles,128
corona_sag_1024_1250,bench_round_out_cycles,67
corona_sag_1024_1250,bench_stabilizers,1024
corona_sag_1024_1250,cell_area_um2,11593.9
corona_sag_1024_1250,core_area_um2,27947.9
corona_sag_1024_1250,die_area_um2,28695.3
corona_sag_1024_1250,excepted_endpoints,26534
corona_sag_1024_1250,exceptions,21
corona_sag_1024_1250,hold_slack_ns,0.008447
corona_sag_1024_1250,max_delays_ns,1.95
corona_sag_1024_1250,period_ns,0.8
corona_sag_1024_1250,power_mw,59.4906
corona_sag_1024_1250,round_in_excess_cycles,0
corona_sag_1024_1250,round_out_excess_cycles,3
corona_sag_1024_1250,setup_slack_ns,0.021147
corona_sag_1024_1250,synth_cells,61850
corona_sag_1024_1250,timed_endpoints,53854
corona_sag_1024_1250,wire_length_um,742383
corona_sag_eco,bench_latency_cycles,12
corona_sag_eco,bench_lost_records,0
corona_sag_eco,bench_round_in_cycles,96
corona_sag_eco,bench_round_out_cycles,51
corona_sag_eco,bench_stabilizers,768
corona_sag_eco,cell_area_um2,9539.18
corona_sag_eco,core_area_um2,24633.8
corona_sag_eco,die_area_um2,25335.9
corona_sag_eco,excepted_endpoints,22694
corona_sag_eco,exceptions,21
corona_sag_eco,hold_slack_ns,0.006829
corona_sag_eco,max_delays_ns,2.1278
corona_sag_eco,period_ns,0.8889
corona_sag_eco,power_mw,52.0577
corona_sag_eco,round_in_excess_cycles,0
corona_sag_eco,round_out_excess_cycles,3
corona_sag_eco,setup_slack_ns,0.057629
corona_sag_eco,synth_cells,51748
corona_sag_eco,timed_endpoints,45406
corona_sag_eco,wire_length_um,601629
