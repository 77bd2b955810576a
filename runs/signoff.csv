name,figure,value
lamprey,bench_burst_end_ns,12057
lamprey,bench_burst_start_ns,2059
lamprey,bench_events_per_us,1000
lamprey,bench_shift_end_ns,6080
lamprey,bench_shift_start_ns,81
lamprey,cell_area_um2,3318.23
lamprey,core_area_um2,20202.5
lamprey,die_area_um2,68124.8
lamprey,excepted_endpoints,5496
lamprey,exceptions,25
lamprey,hold_slack_ns,0.009321
lamprey,max_delays_ns,1
lamprey,period_ns,1
lamprey,power_mw,157.806
lamprey,setup_slack_ns,0.046513
lamprey,synth_cells,15423
lamprey,timed_endpoints,43348
lamprey,wire_length_um,256252
lamprey-1100,bench_burst_end_ns,11877
lamprey-1100,bench_burst_start_ns,1879
lamprey-1100,bench_events_per_us,1000
lamprey-1100,bench_shift_end_ns,5541
lamprey-1100,bench_shift_start_ns,79
lamprey-1100,cell_area_um2,3459.25
lamprey-1100,core_area_um2,11275.8
lamprey-1100,die_area_um2,59198.1
lamprey-1100,excepted_endpoints,6932
lamprey-1100,exceptions,25
lamprey-1100,hold_slack_ns,0.00956
lamprey-1100,max_delays_ns,0.909
lamprey-1100,period_ns,0.909
lamprey-1100,power_mw,176.966
lamprey-1100,setup_slack_ns,0.02996
lamprey-1100,synth_cells,16706
lamprey-1100,timed_endpoints,44756
lamprey-1100,wire_length_um,221059
lamprey-compact,bench_burst_end_ns,12057
lamprey-compact,bench_burst_start_ns,2059
lamprey-compact,bench_events_per_us,1000
lamprey-compact,bench_shift_end_ns,6080
lamprey-compact,bench_shift_start_ns,81
lamprey-compact,cell_area_um2,3391.99
lamprey-compact,core_area_um2,11275.8
lamprey-compact,die_area_um2,59198.1
lamprey-compact,excepted_endpoints,6188
lamprey-compact,exceptions,25
lamprey-compact,hold_slack_ns,0.008392
lamprey-compact,max_delays_ns,1
lamprey-compact,period_ns,1
lamprey-compact,power_mw,160.9
lamprey-compact,setup_slack_ns,0.045566
lamprey-compact,synth_cells,15941
lamprey-compact,timed_endpoints,43644
lamprey-compact,wire_length_um,224280
lamprey-drop-clear,bench_burst_end_ns,12057
lamprey-drop-clear,bench_burst_start_ns,2059
lamprey-drop-clear,bench_events_per_us,1000
lamprey-drop-clear,bench_shift_end_ns,6080
lamprey-drop-clear,bench_shift_start_ns,81
lamprey-drop-clear,cell_area_um2,3346.21
lamprey-drop-clear,core_area_um2,20202.5
lamprey-drop-clear,die_area_um2,68124.8
lamprey-drop-clear,excepted_endpoints,5700
lamprey-drop-clear,exceptions,25
lamprey-drop-clear,hold_slack_ns,0.009463
lamprey-drop-clear,max_delays_ns,1
lamprey-drop-clear,period_ns,1
lamprey-drop-clear,power_mw,157.845
lamprey-drop-clear,setup_slack_ns,0.065104
lamprey-drop-clear,synth_cells,15531
lamprey-drop-clear,timed_endpoints,43604
lamprey-drop-clear,wire_length_um,265789
lamprey-reopen,bench_burst_end_ns,11877
lamprey-reopen,bench_burst_start_ns,1879
lamprey-reopen,bench_events_per_us,1000
lamprey-reopen,bench_shift_end_ns,5541
lamprey-reopen,bench_shift_start_ns,79
lamprey-reopen,cell_area_um2,3456.99
lamprey-reopen,core_area_um2,11275.8
lamprey-reopen,die_area_um2,59198.1
lamprey-reopen,excepted_endpoints,7155
lamprey-reopen,exceptions,25
lamprey-reopen,hold_slack_ns,0.007316
lamprey-reopen,max_delays_ns,0.909
lamprey-reopen,multicycles,2
lamprey-reopen,period_ns,0.909
lamprey-reopen,power_mw,176.686
lamprey-reopen,setup_slack_ns,0.02899
lamprey-reopen,synth_cells,16136
lamprey-reopen,timed_endpoints,49965
lamprey-reopen,wire_length_um,225034
lamprey-spare,bench_burst_end_ns,11877
lamprey-spare,bench_burst_start_ns,1879
lamprey-spare,bench_events_per_us,1000
lamprey-spare,bench_shift_end_ns,5541
lamprey-spare,bench_shift_start_ns,79
lamprey-spare,cell_area_um2,3456.99
lamprey-spare,core_area_um2,11275.8
lamprey-spare,die_area_um2,59198.1
lamprey-spare,excepted_endpoints,7131
lamprey-spare,exceptions,25
lamprey-spare,hold_slack_ns,0.008726
lamprey-spare,max_delays_ns,0.909
lamprey-spare,multicycles,2
lamprey-spare,period_ns,0.909
lamprey-spare,power_mw,176.671
lamprey-spare,setup_slack_ns,0.02916
lamprey-spare,synth_cells,16251
lamprey-spare,timed_endpoints,49893
lamprey-spare,wire_length_um,224672
quadrant,bench_events_per_kcycle,1000
quadrant,bench_shift_end_ns,2003.5
quadrant,bench_shift_start_ns,4.5
quadrant,cell_area_um2,2748.56
quadrant,core_area_um2,10771.9
quadrant,die_area_um2,11220.8
quadrant,excepted_endpoints,0
quadrant,exceptions,12
quadrant,hold_slack_ns,0.009253
quadrant,period_ns,1
quadrant,power_mw,33.5117
quadrant,setup_slack_ns,0.093241
quadrant,synth_cells,15831
quadrant,timed_endpoints,31409
quadrant,wire_length_um,174030
quadrant-1100,bench_events_per_kcycle,1000
quadrant-1100,bench_shift_end_ns,1823.2
quadrant-1100,bench_shift_start_ns,4.1
quadrant-1100,cell_area_um2,2790.32
quadrant-1100,core_area_um2,10771.9
quadrant-1100,die_area_um2,11220.8
quadrant-1100,excepted_endpoints,0
quadrant-1100,exceptions,12
quadrant-1100,hold_slack_ns,0.010476
quadrant-1100,period_ns,0.909
quadrant-1100,power_mw,36.8128
quadrant-1100,setup_slack_ns,0.069779
quadrant-1100,synth_cells,16129
quadrant-1100,timed_endpoints,31409
quadrant-1100,wire_length_um,175430
quadrant-spare,bench_events_per_kcycle,1000
quadrant-spare,bench_shift_end_ns,1823.2
quadrant-spare,bench_shift_start_ns,4.1
quadrant-spare,cell_area_um2,2822
quadrant-spare,core_area_um2,10771.9
quadrant-spare,die_area_um2,11220.8
quadrant-spare,excepted_endpoints,0
quadrant-spare,exceptions,11
quadrant-spare,hold_slack_ns,0.011912
quadrant-spare,period_ns,0.909
quadrant-spare,power_mw,36.7239
quadrant-spare,setup_slack_ns,0.057872
quadrant-spare,synth_cells,16188
quadrant-spare,timed_endpoints,34960
quadrant-spare,wire_length_um,169031
