name,figure,value
cls_slice,bench_alloc_rate_pct,100
cls_slice,bench_page_loop_cycles,6
cls_slice,bench_read_command_cycles,9
cls_slice,bench_slice_interval_cycles,2
cls_slice,bench_sustained_rate_pct,99.92
cls_slice,bench_window_end_ns,82820.4
cls_slice,bench_window_start_ns,78111.7
cls_slice,cell_area_um2,6749.72
cls_slice,core_area_um2,29023.3
cls_slice,die_area_um2,29764
cls_slice,excepted_endpoints,0
cls_slice,exceptions,2
cls_slice,hold_slack_ns,-0.042243
cls_slice,period_ns,1.176
cls_slice,power_mw,9.93856
cls_slice,setup_slack_ns,-0.031763
cls_slice,synth_cells,42805
cls_slice,timed_endpoints,36502
cls_slice,wire_length_um,427564
