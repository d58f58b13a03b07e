name,figure,value
cls_slice,bench_window_end_ns,83373.1
cls_slice,bench_window_start_ns,78671.5
cls_slice,cell_area_um2,7147.93
cls_slice,core_area_um2,29216.7
cls_slice,die_area_um2,29959.9
cls_slice,excepted_endpoints,0
cls_slice,exceptions,2
cls_slice,hold_slack_ns,0.012019
cls_slice,period_ns,1.176
cls_slice,power_mw,36.6846
cls_slice,setup_slack_ns,0.014726
cls_slice,synth_cells,43852
cls_slice,timed_endpoints,36792
cls_slice,wire_length_um,438906
spurge_cls,bench_alloc_rate_pct,100
spurge_cls,bench_page_loop_cycles,6
spurge_cls,bench_read_command_cycles,10
spurge_cls,bench_slice_interval_cycles,2
spurge_cls,bench_sustained_rate_pct,99.87
spurge_cls,bench_window_end_ns,82822.7
spurge_cls,bench_window_start_ns,78111.7
spurge_cls,cell_area_um2,11077.3
spurge_cls,core_area_um2,222530
spurge_cls,die_area_um2,225360
spurge_cls,excepted_endpoints,707
spurge_cls,exceptions,13
spurge_cls,hold_slack_ns,-0.017244
spurge_cls,max_delays_ns,1.176
spurge_cls,period_ns,1.176
spurge_cls,power_mw,196.112
spurge_cls,setup_slack_ns,-0.201627
spurge_cls,synth_cells,38591
spurge_cls,timed_endpoints,61671
spurge_cls,wire_length_um,2.60094e+06
