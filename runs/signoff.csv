name,figure,value
wdec_partition,bench_cycles,5031
wdec_partition,bench_cycles_per_word,2
wdec_partition,bench_maxbits_cycles_per_word,2
wdec_partition,bench_skew_cycles_per_word,2
wdec_partition,bench_staging_cycles,233
wdec_partition,bench_table_reads_per_lane_cycle,1
wdec_partition,bench_tensor_gap_cycles,269
wdec_partition,bench_virus_end_ns,1773.3
wdec_partition,bench_virus_start_ns,1322.07
wdec_partition,cell_area_um2,3926.77
wdec_partition,core_area_um2,12013
wdec_partition,die_area_um2,12013
wdec_partition,excepted_endpoints,0
wdec_partition,exceptions,1
wdec_partition,hold_slack_ns,0.009944
wdec_partition,period_ns,0.9434
wdec_partition,power_mw,27.1931
wdec_partition,setup_slack_ns,0.028005
wdec_partition,synth_cells,20676
wdec_partition,timed_endpoints,21826
wdec_partition,wire_length_um,163898
wdec_partition_1200,bench_cycles,5043
wdec_partition_1200,bench_cycles_per_word,2
wdec_partition_1200,bench_maxbits_cycles_per_word,2
wdec_partition_1200,bench_skew_cycles_per_word,2
wdec_partition_1200,bench_staging_cycles,233
wdec_partition_1200,bench_table_reads_per_lane_cycle,1
wdec_partition_1200,bench_tensor_gap_cycles,269
wdec_partition_1200,bench_virus_end_ns,1572.51
wdec_partition_1200,bench_virus_start_ns,1173.86
wdec_partition_1200,cell_area_um2,3918.7
wdec_partition_1200,core_area_um2,12013
wdec_partition_1200,die_area_um2,12013
wdec_partition_1200,excepted_endpoints,0
wdec_partition_1200,exceptions,1
wdec_partition_1200,hold_slack_ns,0.012053
wdec_partition_1200,period_ns,0.8333
wdec_partition_1200,power_mw,30.6774
wdec_partition_1200,setup_slack_ns,0.018204
wdec_partition_1200,synth_cells,20787
wdec_partition_1200,timed_endpoints,21826
wdec_partition_1200,wire_length_um,163949
wdec_partition_compact,bench_cycles,5031
wdec_partition_compact,bench_cycles_per_word,2
wdec_partition_compact,bench_maxbits_cycles_per_word,2
wdec_partition_compact,bench_skew_cycles_per_word,2
wdec_partition_compact,bench_staging_cycles,233
wdec_partition_compact,bench_table_reads_per_lane_cycle,1
wdec_partition_compact,bench_tensor_gap_cycles,269
wdec_partition_compact,bench_virus_end_ns,1773.3
wdec_partition_compact,bench_virus_start_ns,1322.07
wdec_partition_compact,cell_area_um2,3915.05
wdec_partition_compact,core_area_um2,10116
wdec_partition_compact,die_area_um2,10116
wdec_partition_compact,excepted_endpoints,0
wdec_partition_compact,exceptions,1
wdec_partition_compact,hold_slack_ns,0.01382
wdec_partition_compact,period_ns,0.9434
wdec_partition_compact,power_mw,26.7937
wdec_partition_compact,setup_slack_ns,0.04185
wdec_partition_compact,synth_cells,20676
wdec_partition_compact,timed_endpoints,21826
wdec_partition_compact,wire_length_um,162987
wdec_partition_spare,bench_cycles,5031
wdec_partition_spare,bench_cycles_per_word,2
wdec_partition_spare,bench_maxbits_cycles_per_word,2
wdec_partition_spare,bench_skew_cycles_per_word,2
wdec_partition_spare,bench_staging_cycles,233
wdec_partition_spare,bench_table_reads_per_lane_cycle,1
wdec_partition_spare,bench_tensor_gap_cycles,269
wdec_partition_spare,bench_virus_end_ns,1773.3
wdec_partition_spare,bench_virus_start_ns,1322.07
wdec_partition_spare,cell_area_um2,3955.35
wdec_partition_spare,core_area_um2,10116
wdec_partition_spare,die_area_um2,10116
wdec_partition_spare,excepted_endpoints,0
wdec_partition_spare,exceptions,1
wdec_partition_spare,hold_slack_ns,0.008088
wdec_partition_spare,period_ns,0.9434
wdec_partition_spare,power_mw,26.9318
wdec_partition_spare,setup_slack_ns,0.027929
wdec_partition_spare,synth_cells,20676
wdec_partition_spare,timed_endpoints,21826
wdec_partition_spare,wire_length_um,163708
wdec_top,bench_cycles,5031
wdec_top,bench_cycles_per_word,2
wdec_top,bench_maxbits_cycles_per_word,2
wdec_top,bench_skew_cycles_per_word,2
wdec_top,bench_staging_cycles,233
wdec_top,bench_table_reads_per_lane_cycle,1
wdec_top,bench_tensor_gap_cycles,269
wdec_top,bench_virus_end_ns,1773.3
wdec_top,bench_virus_start_ns,1322.07
wdec_top,cell_area_um2,5422.62
wdec_top,core_area_um2,64261.1
wdec_top,die_area_um2,64261.1
wdec_top,excepted_endpoints,436
wdec_top,exceptions,7
wdec_top,hold_slack_ns,0.009629
wdec_top,max_delays_ns,10.9434
wdec_top,period_ns,0.9434
wdec_top,power_mw,137.596
wdec_top,setup_slack_ns,0.050663
wdec_top,synth_cells,22363
wdec_top,timed_endpoints,28014
wdec_top,wire_length_um,339666
wdec_top_1200,bench_cycles,5043
wdec_top_1200,bench_cycles_per_word,2
wdec_top_1200,bench_maxbits_cycles_per_word,2
wdec_top_1200,bench_skew_cycles_per_word,2
wdec_top_1200,bench_staging_cycles,233
wdec_top_1200,bench_table_reads_per_lane_cycle,1
wdec_top_1200,bench_tensor_gap_cycles,269
wdec_top_1200,bench_virus_end_ns,1572.51
wdec_top_1200,bench_virus_start_ns,1173.86
wdec_top_1200,cell_area_um2,5489.38
wdec_top_1200,core_area_um2,64261.1
wdec_top_1200,die_area_um2,64261.1
wdec_top_1200,excepted_endpoints,444
wdec_top_1200,exceptions,7
wdec_top_1200,hold_slack_ns,0.010162
wdec_top_1200,max_delays_ns,10.8333
wdec_top_1200,period_ns,0.8333
wdec_top_1200,power_mw,155.539
wdec_top_1200,setup_slack_ns,0.007738
wdec_top_1200,synth_cells,22413
wdec_top_1200,timed_endpoints,28030
wdec_top_1200,wire_length_um,347841
wdec_top_compact,bench_cycles,5031
wdec_top_compact,bench_cycles_per_word,2
wdec_top_compact,bench_maxbits_cycles_per_word,2
wdec_top_compact,bench_skew_cycles_per_word,2
wdec_top_compact,bench_staging_cycles,233
wdec_top_compact,bench_table_reads_per_lane_cycle,1
wdec_top_compact,bench_tensor_gap_cycles,269
wdec_top_compact,bench_virus_end_ns,1773.3
wdec_top_compact,bench_virus_start_ns,1322.07
wdec_top_compact,cell_area_um2,5414.81
wdec_top_compact,core_area_um2,56136.3
wdec_top_compact,die_area_um2,56136.3
wdec_top_compact,excepted_endpoints,444
wdec_top_compact,exceptions,7
wdec_top_compact,hold_slack_ns,0.010354
wdec_top_compact,max_delays_ns,10.9434
wdec_top_compact,period_ns,0.9434
wdec_top_compact,power_mw,135.568
wdec_top_compact,setup_slack_ns,0.052238
wdec_top_compact,synth_cells,22658
wdec_top_compact,timed_endpoints,28030
wdec_top_compact,wire_length_um,337349
wdec_top_eco,bench_cycles,5031
wdec_top_eco,bench_cycles_per_word,2
wdec_top_eco,bench_maxbits_cycles_per_word,2
wdec_top_eco,bench_skew_cycles_per_word,2
wdec_top_eco,bench_staging_cycles,233
wdec_top_eco,bench_table_reads_per_lane_cycle,1
wdec_top_eco,bench_tensor_gap_cycles,269
wdec_top_eco,bench_virus_end_ns,1773.3
wdec_top_eco,bench_virus_start_ns,1322.07
wdec_top_eco,cell_area_um2,5429.17
wdec_top_eco,core_area_um2,64261.1
wdec_top_eco,die_area_um2,64261.1
wdec_top_eco,excepted_endpoints,444
wdec_top_eco,exceptions,7
wdec_top_eco,hold_slack_ns,0.009629
wdec_top_eco,max_delays_ns,10.9434
wdec_top_eco,period_ns,0.9434
wdec_top_eco,power_mw,137.601
wdec_top_eco,setup_slack_ns,0.050488
wdec_top_eco,synth_cells,22658
wdec_top_eco,timed_endpoints,28030
wdec_top_eco,wire_length_um,340131
wdec_top_repair,bench_cycles,5031
wdec_top_repair,bench_cycles_per_word,2
wdec_top_repair,bench_maxbits_cycles_per_word,2
wdec_top_repair,bench_skew_cycles_per_word,2
wdec_top_repair,bench_staging_cycles,233
wdec_top_repair,bench_table_reads_per_lane_cycle,1
wdec_top_repair,bench_tensor_gap_cycles,269
wdec_top_repair,bench_virus_end_ns,1773.3
wdec_top_repair,bench_virus_start_ns,1322.07
wdec_top_repair,cell_area_um2,5631.01
wdec_top_repair,core_area_um2,56136.3
wdec_top_repair,die_area_um2,56136.3
wdec_top_repair,excepted_endpoints,448
wdec_top_repair,exceptions,7
wdec_top_repair,hold_slack_ns,0.010206
wdec_top_repair,max_delays_ns,10.9434
wdec_top_repair,period_ns,0.9434
wdec_top_repair,power_mw,136.917
wdec_top_repair,setup_slack_ns,0.045789
wdec_top_repair,synth_cells,23304
wdec_top_repair,timed_endpoints,28594
wdec_top_repair,wire_length_um,351018
wdec_top_spare,bench_cycles,5031
wdec_top_spare,bench_cycles_per_word,2
wdec_top_spare,bench_maxbits_cycles_per_word,2
wdec_top_spare,bench_skew_cycles_per_word,2
wdec_top_spare,bench_staging_cycles,233
wdec_top_spare,bench_table_reads_per_lane_cycle,1
wdec_top_spare,bench_tensor_gap_cycles,269
wdec_top_spare,bench_virus_end_ns,1773.3
wdec_top_spare,bench_virus_start_ns,1322.07
wdec_top_spare,cell_area_um2,5495.93
wdec_top_spare,core_area_um2,56136.3
wdec_top_spare,die_area_um2,56136.3
wdec_top_spare,excepted_endpoints,444
wdec_top_spare,exceptions,7
wdec_top_spare,hold_slack_ns,0.009278
wdec_top_spare,max_delays_ns,10.9434
wdec_top_spare,period_ns,0.9434
wdec_top_spare,power_mw,136.346
wdec_top_spare,setup_slack_ns,0.044773
wdec_top_spare,synth_cells,22658
wdec_top_spare,timed_endpoints,28030
wdec_top_spare,wire_length_um,338116
wdec_top_spare_eco,bench_cycles,5031
wdec_top_spare_eco,bench_cycles_per_word,2
wdec_top_spare_eco,bench_maxbits_cycles_per_word,2
wdec_top_spare_eco,bench_skew_cycles_per_word,2
wdec_top_spare_eco,bench_staging_cycles,233
wdec_top_spare_eco,bench_table_reads_per_lane_cycle,1
wdec_top_spare_eco,bench_tensor_gap_cycles,269
wdec_top_spare_eco,bench_virus_end_ns,1773.3
wdec_top_spare_eco,bench_virus_start_ns,1322.07
wdec_top_spare_eco,cell_area_um2,5524
wdec_top_spare_eco,core_area_um2,56136.3
wdec_top_spare_eco,die_area_um2,56136.3
wdec_top_spare_eco,excepted_endpoints,444
wdec_top_spare_eco,exceptions,7
wdec_top_spare_eco,hold_slack_ns,0.010258
wdec_top_spare_eco,max_delays_ns,10.9434
wdec_top_spare_eco,period_ns,0.9434
wdec_top_spare_eco,power_mw,136.57
wdec_top_spare_eco,setup_slack_ns,0.045583
wdec_top_spare_eco,synth_cells,22403
wdec_top_spare_eco,timed_endpoints,28030
wdec_top_spare_eco,wire_length_um,339361
