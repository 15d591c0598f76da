name,figure,value
ulc_slice,bench_subcarrier_msps,105.38
ulc_slice,cell_area_um2,9421.87
ulc_slice,core_area_um2,34264.2
ulc_slice,die_area_um2,35925.1
ulc_slice,excepted_endpoints,3348
ulc_slice,exceptions,16
ulc_slice,hold_slack_ns,0.006855
ulc_slice,max_delays_ns,10.889
ulc_slice,period_ns,0.889
ulc_slice,power_mw,81.3382
ulc_slice,setup_slack_ns,0.020503
ulc_slice,synth_cells,57560
ulc_slice,timed_endpoints,45082
ulc_slice,wire_length_um,694913
ulc_slice_saturated,bench_subcarrier_msps,105.38
ulc_slice_saturated,cell_area_um2,9308.28
ulc_slice_saturated,core_area_um2,34264.2
ulc_slice_saturated,die_area_um2,35925.1
ulc_slice_saturated,excepted_endpoints,3052
ulc_slice_saturated,exceptions,16
ulc_slice_saturated,hold_slack_ns,0.007709
ulc_slice_saturated,max_delays_ns,10.889
ulc_slice_saturated,period_ns,0.889
ulc_slice_saturated,power_mw,80.9475
ulc_slice_saturated,setup_slack_ns,0.019844
ulc_slice_saturated,synth_cells,57240
ulc_slice_saturated,timed_endpoints,44658
ulc_slice_saturated,wire_length_um,680515
