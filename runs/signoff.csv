name,figure,value
fte-func,bench_cycles,139505
fte-func,bench_frame_cycles,69684
fte-func,bench_pixel_lanes,4
fte-func,bench_shift_end_ns,67520
fte-func,bench_shift_start_ns,17515
fte-func,bench_track_cycles,288
fte-func,cell_area_um2,935472
fte-func,core_area_um2,4.68749e+06
fte-func,die_area_um2,4.88994e+06
fte-func,excepted_endpoints,180
fte-func,exceptions,21
fte-func,hold_slack_ns,-0.819931
fte-func,max_delays_ns,8.695
fte-func,period_ns,8.695
fte-func,power_mw,81.844
fte-func,setup_slack_ns,-7.55383
fte-func,synth_cells,50015
fte-func,timed_endpoints,72942
fte-func,track_cycles_at_4_lanes,288
fte-func,wire_length_um,5.07016e+06
fte-shift,bench_cycles,9237
fte-shift,bench_frame_cycles,69684
fte-shift,bench_pixel_lanes,4
fte-shift,bench_shift_end_ns,67520
fte-shift,bench_shift_start_ns,17515
fte-shift,bench_track_cycles,288
fte-shift,cell_area_um2,935472
fte-shift,core_area_um2,4.68749e+06
fte-shift,die_area_um2,4.88994e+06
fte-shift,excepted_endpoints,180
fte-shift,exceptions,21
fte-shift,hold_slack_ns,-0.819931
fte-shift,max_delays_ns,8.695
fte-shift,period_ns,8.695
fte-shift,power_mw,42.9233
fte-shift,setup_slack_ns,-7.55383
fte-shift,synth_cells,50015
fte-shift,timed_endpoints,72942
fte-shift,track_cycles_at_4_lanes,288
fte-shift,wire_length_um,5.07016e+06
