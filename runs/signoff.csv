name,figure,value
pns_segmenter,bench_latency_cycles,21
pns_segmenter,bench_pixels_per_kcycle,1000
pns_segmenter,cell_area_um2,1.36782e+06
pns_segmenter,core_area_um2,2.80772e+06
pns_segmenter,die_area_um2,2.88305e+06
pns_segmenter,excepted_endpoints,412
pns_segmenter,exceptions,6
pns_segmenter,hold_slack_ns,0.091757
pns_segmenter,multicycles,3
pns_segmenter,period_ns,6.25
pns_segmenter,power_mw,75.2379
pns_segmenter,setup_slack_ns,0.427983
pns_segmenter,synth_cells,67677
pns_segmenter,timed_endpoints,51338
pns_segmenter,wire_length_um,3.92359e+06
pns_segmenter-175,bench_latency_cycles,21
pns_segmenter-175,bench_pixels_per_kcycle,1000
pns_segmenter-175,cell_area_um2,1.38642e+06
pns_segmenter-175,core_area_um2,2.80772e+06
pns_segmenter-175,die_area_um2,2.88305e+06
pns_segmenter-175,excepted_endpoints,412
pns_segmenter-175,exceptions,6
pns_segmenter-175,hold_slack_ns,0.115431
pns_segmenter-175,multicycles,3
pns_segmenter-175,period_ns,5.714
pns_segmenter-175,power_mw,78.7855
pns_segmenter-175,setup_slack_ns,0.144527
pns_segmenter-175,synth_cells,69883
pns_segmenter-175,timed_endpoints,52304
pns_segmenter-175,wire_length_um,4.08671e+06
pns_segmenter-rev2,bench_latency_cycles,21
pns_segmenter-rev2,bench_pixels_per_kcycle,1000
pns_segmenter-rev2,cell_area_um2,1.37717e+06
pns_segmenter-rev2,cells_added_removed_resized,619
pns_segmenter-rev2,core_area_um2,2.80772e+06
pns_segmenter-rev2,die_area_um2,2.88305e+06
pns_segmenter-rev2,excepted_endpoints,412
pns_segmenter-rev2,exceptions,6
pns_segmenter-rev2,hold_slack_ns,0.091757
pns_segmenter-rev2,multicycles,3
pns_segmenter-rev2,period_ns,6.25
pns_segmenter-rev2,power_mw,75.4645
pns_segmenter-rev2,setup_slack_ns,0.163465
pns_segmenter-rev2,synth_cells,67832
pns_segmenter-rev2,timed_endpoints,51942
pns_segmenter-rev2,wire_length_um,4.01468e+06
pns_segmenter-rev2-lp,bench_latency_cycles,21
pns_segmenter-rev2-lp,bench_pixels_per_kcycle,1000
pns_segmenter-rev2-lp,cell_area_um2,1.36086e+06
pns_segmenter-rev2-lp,cells_added_removed_resized,1319
pns_segmenter-rev2-lp,core_area_um2,2.80772e+06
pns_segmenter-rev2-lp,die_area_um2,2.88305e+06
pns_segmenter-rev2-lp,excepted_endpoints,412
pns_segmenter-rev2-lp,exceptions,6
pns_segmenter-rev2-lp,hold_slack_ns,0.078415
pns_segmenter-rev2-lp,multicycles,3
pns_segmenter-rev2-lp,period_ns,6.25
pns_segmenter-rev2-lp,power_mw,71.2721
pns_segmenter-rev2-lp,setup_slack_ns,0.341456
pns_segmenter-rev2-lp,synth_cells,67832
pns_segmenter-rev2-lp,timed_endpoints,51942
pns_segmenter-rev2-lp,wire_length_um,4.02108e+06
pns_segmenter-rev3,bench_latency_cycles,21
pns_segmenter-rev3,bench_pixels_per_kcycle,1000
pns_segmenter-rev3,cell_area_um2,1.38642e+06
pns_segmenter-rev3,core_area_um2,2.80772e+06
pns_segmenter-rev3,die_area_um2,2.88305e+06
pns_segmenter-rev3,excepted_endpoints,412
pns_segmenter-rev3,exceptions,6
pns_segmenter-rev3,hold_slack_ns,0.115431
pns_segmenter-rev3,multicycles,3
pns_segmenter-rev3,period_ns,5.714
pns_segmenter-rev3,power_mw,78.6791
pns_segmenter-rev3,setup_slack_ns,0.144492
pns_segmenter-rev3,synth_cells,70032
pns_segmenter-rev3,timed_endpoints,52310
pns_segmenter-rev3,wire_length_um,4.0895e+06
pns_segmenter-rev4,bench_latency_cycles,21
pns_segmenter-rev4,bench_pixels_per_kcycle,1000
pns_segmenter-rev4,cell_area_um2,1.38642e+06
pns_segmenter-rev4,core_area_um2,2.80772e+06
pns_segmenter-rev4,die_area_um2,2.88305e+06
pns_segmenter-rev4,excepted_endpoints,412
pns_segmenter-rev4,exceptions,6
pns_segmenter-rev4,hold_slack_ns,0.115821
pns_segmenter-rev4,multicycles,3
pns_segmenter-rev4,period_ns,5.714
pns_segmenter-rev4,power_mw,78.6798
pns_segmenter-rev4,setup_slack_ns,0.144483
pns_segmenter-rev4,synth_cells,70407
pns_segmenter-rev4,timed_endpoints,52304
pns_segmenter-rev4,wire_length_um,4.09088e+06
