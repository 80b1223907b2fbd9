name,figure,value
inter_pred,bench_columns,4
inter_pred,bench_cu_cycles,671
inter_pred,bench_stream_cycles,1409
inter_pred,cell_area_um2,8923.4
inter_pred,core_area_um2,35278.9
inter_pred,cu_cycles_times_columns,2684
inter_pred,die_area_um2,37294.5
inter_pred,excepted_endpoints,3708
inter_pred,exceptions,23
inter_pred,hold_slack_ns,0.007545
inter_pred,max_delays_ns,0.909
inter_pred,multicycles,3
inter_pred,period_ns,0.909
inter_pred,power_mw,51.4949
inter_pred,setup_slack_ns,0.098837
inter_pred,synth_cells,47796
inter_pred,timed_endpoints,120913
inter_pred,wire_length_um,509520
inter_pred_1200,bench_columns,4
inter_pred_1200,bench_cu_cycles,671
inter_pred_1200,bench_stream_cycles,1409
inter_pred_1200,cell_area_um2,8923.4
inter_pred_1200,core_area_um2,35278.9
inter_pred_1200,cu_cycles_times_columns,2684
inter_pred_1200,die_area_um2,37294.5
inter_pred_1200,excepted_endpoints,3708
inter_pred_1200,exceptions,23
inter_pred_1200,hold_slack_ns,0.007545
inter_pred_1200,max_delays_ns,0.833
inter_pred_1200,multicycles,3
inter_pred_1200,period_ns,0.833
inter_pred_1200,power_mw,53.9642
inter_pred_1200,setup_slack_ns,0.030416
inter_pred_1200,synth_cells,47796
inter_pred_1200,timed_endpoints,120913
inter_pred_1200,wire_length_um,509520
inter_pred_eco,bench_columns,4
inter_pred_eco,bench_cu_cycles,671
inter_pred_eco,bench_stream_cycles,1409
inter_pred_eco,cell_area_um2,8629.92
inter_pred_eco,core_area_um2,35278.9
inter_pred_eco,cu_cycles_times_columns,2684
inter_pred_eco,die_area_um2,37294.5
inter_pred_eco,excepted_endpoints,1224
inter_pred_eco,exceptions,23
inter_pred_eco,hold_slack_ns,0.007431
inter_pred_eco,max_delays_ns,0.909
inter_pred_eco,multicycles,3
inter_pred_eco,period_ns,0.909
inter_pred_eco,power_mw,79.8312
inter_pred_eco,setup_slack_ns,0.046004
inter_pred_eco,synth_cells,46599
inter_pred_eco,timed_endpoints,115739
inter_pred_eco,wire_length_um,495020
inter_pred_square,bench_columns,4
inter_pred_square,bench_cu_cycles,671
inter_pred_square,bench_stream_cycles,1409
inter_pred_square,cell_area_um2,8932.57
inter_pred_square,core_area_um2,35313.9
inter_pred_square,cu_cycles_times_columns,2684
inter_pred_square,die_area_um2,36956.2
inter_pred_square,excepted_endpoints,3708
inter_pred_square,exceptions,23
inter_pred_square,hold_slack_ns,0.006841
inter_pred_square,max_delays_ns,0.909
inter_pred_square,multicycles,3
inter_pred_square,period_ns,0.909
inter_pred_square,power_mw,51.4127
inter_pred_square,setup_slack_ns,0.068502
inter_pred_square,synth_cells,47796
inter_pred_square,timed_endpoints,120913
inter_pred_square,wire_length_um,538047
inter_pred_square_1200,bench_columns,4
inter_pred_square_1200,bench_cu_cycles,671
inter_pred_square_1200,bench_stream_cycles,1409
inter_pred_square_1200,cell_area_um2,8932.57
inter_pred_square_1200,core_area_um2,35313.9
inter_pred_square_1200,cu_cycles_times_columns,2684
inter_pred_square_1200,die_area_um2,36956.2
inter_pred_square_1200,excepted_endpoints,3708
inter_pred_square_1200,exceptions,23
inter_pred_square_1200,hold_slack_ns,0.006841
inter_pred_square_1200,max_delays_ns,0.833
inter_pred_square_1200,multicycles,3
inter_pred_square_1200,period_ns,0.833
inter_pred_square_1200,power_mw,53.8694
inter_pred_square_1200,setup_slack_ns,0.021739
inter_pred_square_1200,synth_cells,47796
inter_pred_square_1200,timed_endpoints,120913
inter_pred_square_1200,wire_length_um,538047
