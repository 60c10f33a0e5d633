name,figure,value
bayberry_slc,bench_camera_beats_per_kcycle,1000
bayberry_slc,bench_cycles,13022
bayberry_slc,bench_isp_beats_per_kcycle,1000
bayberry_slc,bench_isp_hit_latency_max,8
bayberry_slc,cell_area_um2,6739.82
bayberry_slc,core_area_um2,158714
bayberry_slc,die_area_um2,160487
bayberry_slc,excepted_endpoints,102
bayberry_slc,exceptions,11
bayberry_slc,hold_slack_ns,0.001007
bayberry_slc,max_delays_ns,10.938
bayberry_slc,period_ns,0.938
bayberry_slc,power_mw,554.833
bayberry_slc,setup_slack_ns,0.005375
bayberry_slc,synth_cells,31308
bayberry_slc,timed_endpoints,34445
bayberry_slc,wire_length_um,923888
slc_slice,bench_camera_beats_per_kcycle,1000
slc_slice,bench_cycles,13022
slc_slice,bench_isp_beats_per_kcycle,1000
slc_slice,bench_isp_hit_latency_max,8
slc_slice,cell_area_um2,4227.89
slc_slice,core_area_um2,18812.9
slc_slice,die_area_um2,19410.1
slc_slice,excepted_endpoints,0
slc_slice,exceptions,2
slc_slice,hold_slack_ns,0.003933
slc_slice,period_ns,0.938
slc_slice,power_mw,129.997
slc_slice,setup_slack_ns,0.005142
slc_slice,synth_cells,25936
slc_slice,timed_endpoints,21770
slc_slice,wire_length_um,335026
