name,figure,value
hanover_bin,bench_appends_per_kcycle,3999
hanover_bin,bench_cycles,5945
hanover_bin,bench_descriptors_per_kcycle,1001
hanover_bin,bench_lowlocal_appends_per_kcycle,1227
hanover_bin,bench_mbist_cycles,2580
hanover_bin,bench_mixed_descriptors_per_kcycle,674
hanover_bin,bench_shuffled_appends_per_kcycle,1873
hanover_bin,bench_splits_per_kcycle,961
hanover_bin,bench_two_slice_appends_per_kcycle,3922
hanover_bin,cell_area_um2,6470.66
hanover_bin,core_area_um2,160434
hanover_bin,die_area_um2,161313
hanover_bin,die_aspect,1.40942
hanover_bin,excepted_endpoints,0
hanover_bin,exceptions,4
hanover_bin,hold_slack_ns,0.005812
hanover_bin,period_ns,0.952
hanover_bin,power_mw,528.216
hanover_bin,setup_slack_ns,0.032479
hanover_bin,synth_cells,20907
hanover_bin,timed_endpoints,85194
hanover_bin,wire_length_um,874297
hnb_slice,bench_appends_per_kcycle,3999
hnb_slice,bench_cycles,5945
hnb_slice,bench_descriptors_per_kcycle,1001
hnb_slice,bench_lowlocal_appends_per_kcycle,1227
hnb_slice,bench_mbist_cycles,2580
hnb_slice,bench_mixed_descriptors_per_kcycle,674
hnb_slice,bench_shuffled_appends_per_kcycle,1873
hnb_slice,bench_splits_per_kcycle,961
hnb_slice,bench_two_slice_appends_per_kcycle,3922
hnb_slice,cell_area_um2,11113.8
hnb_slice,core_area_um2,26787.3
hnb_slice,die_area_um2,27142.6
hnb_slice,excepted_endpoints,0
hnb_slice,exceptions,1
hnb_slice,hold_slack_ns,0.001785
hnb_slice,period_ns,0.952
hnb_slice,power_mw,114.144
hnb_slice,setup_slack_ns,0.013454
hnb_slice,synth_cells,51549
hnb_slice,timed_endpoints,128850
hnb_slice,wire_length_um,643362
hnb_split,bench_appends_per_kcycle,3999
hnb_split,bench_cycles,5945
hnb_split,bench_descriptors_per_kcycle,1001
hnb_split,bench_lowlocal_appends_per_kcycle,1227
hnb_split,bench_mbist_cycles,2580
hnb_split,bench_mixed_descriptors_per_kcycle,674
hnb_split,bench_shuffled_appends_per_kcycle,1873
hnb_split,bench_splits_per_kcycle,961
hnb_split,bench_two_slice_appends_per_kcycle,3922
hnb_split,cell_area_um2,10968.7
hnb_split,core_area_um2,25806.6
hnb_split,die_area_um2,26239.3
hnb_split,excepted_endpoints,0
hnb_split,exceptions,1
hnb_split,hold_slack_ns,0.00411
hnb_split,period_ns,0.952
hnb_split,power_mw,63.6335
hnb_split,setup_slack_ns,0.012843
hnb_split,synth_cells,62897
hnb_split,timed_endpoints,91078
hnb_split,wire_length_um,687315
