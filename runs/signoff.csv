name,figure,value
pfb_slice,bench_frame_cycles,256
pfb_slice,bench_peak_end_ns,61892
pfb_slice,bench_peak_start_ns,46533
pfb_slice,bench_steady_end_ns,90802
pfb_slice,bench_steady_start_ns,48461
pfb_slice,cell_area_um2,696169
pfb_slice,core_area_um2,1.54299e+06
pfb_slice,die_area_um2,1.56424e+06
pfb_slice,excepted_endpoints,0
pfb_slice,exceptions,4
pfb_slice,hold_slack_ns,0.062078
pfb_slice,period_ns,7.518
pfb_slice,power_mw,65.5821
pfb_slice,setup_slack_ns,0.058293
pfb_slice,synth_cells,51809
pfb_slice,timed_endpoints,12198
pfb_slice,wire_length_um,4.51808e+06
pfb_top,bench_frame_cycles,256
pfb_top,bench_peak_end_ns,61892
pfb_top,bench_peak_start_ns,46533
pfb_top,bench_steady_end_ns,90802
pfb_top,bench_steady_start_ns,48461
pfb_top,cell_area_um2,502857
pfb_top,core_area_um2,7.98583e+06
pfb_top,die_area_um2,8.44911e+06
pfb_top,excepted_endpoints,1034
pfb_top,exceptions,12
pfb_top,hold_slack_ns,0.153981
pfb_top,max_delays_ns,41.918
pfb_top,period_ns,7.518
pfb_top,power_mw,306.903
pfb_top,setup_slack_ns,0.116085
pfb_top,synth_cells,31207
pfb_top,timed_endpoints,11176
pfb_top,wire_length_um,4.04146e+06
