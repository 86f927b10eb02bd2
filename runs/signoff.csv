name,figure,value
fte-func,bench_cycles,265092
fte-func,bench_frame_cycles,131575
fte-func,bench_pixel_lanes,2
fte-func,bench_shift_end_ns,67520
fte-func,bench_shift_start_ns,17515
fte-func,bench_track_cycles,576
fte-func,cell_area_um2,995184
fte-func,core_area_um2,4.43651e+06
fte-func,die_area_um2,4.63351e+06
fte-func,excepted_endpoints,296
fte-func,exceptions,21
fte-func,hold_slack_ns,0.041394
fte-func,max_delays_ns,8.695
fte-func,period_ns,8.695
fte-func,power_mw,56.3911
fte-func,setup_slack_ns,0.623992
fte-func,synth_cells,48877
fte-func,timed_endpoints,72695
fte-func,track_cycles_at_4_lanes,288
fte-func,wire_length_um,3.93914e+06
fte-shift,bench_cycles,11516
fte-shift,bench_frame_cycles,131575
fte-shift,bench_pixel_lanes,2
fte-shift,bench_shift_end_ns,67520
fte-shift,bench_shift_start_ns,17515
fte-shift,bench_track_cycles,576
fte-shift,cell_area_um2,995184
fte-shift,core_area_um2,4.43651e+06
fte-shift,die_area_um2,4.63351e+06
fte-shift,excepted_endpoints,296
fte-shift,exceptions,21
fte-shift,hold_slack_ns,0.041394
fte-shift,max_delays_ns,8.695
fte-shift,period_ns,8.695
fte-shift,power_mw,27.864
fte-shift,setup_slack_ns,0.623992
fte-shift,synth_cells,48877
fte-shift,timed_endpoints,72695
fte-shift,track_cycles_at_4_lanes,288
fte-shift,wire_length_um,3.93914e+06
