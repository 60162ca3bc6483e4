name,figure,value
pku_slice,bench_pack_cycles_per_tile,32
pku_slice,bench_pack_cycles_per_tile_even_stride,32
pku_slice,bench_pack_cycles_per_tile_mixed,32
pku_slice,bench_pack_lanes,4
pku_slice,bench_steady_end_ns,22271
pku_slice,bench_steady_start_ns,21631
pku_slice,bench_transposed_gap_cycles,0
pku_slice,bench_unpack_cycles_per_tile,16
pku_slice,bench_unpack_cycles_per_tile_best,16
pku_slice,bench_unpack_cycles_per_tile_even_stride,16
pku_slice,bench_unpack_cycles_per_tile_even_stride_best,16
pku_slice,bench_unpack_cycles_per_tile_even_stride_mean,16
pku_slice,bench_unpack_cycles_per_tile_mean,16
pku_slice,bench_unpack_cycles_per_tile_mixed,16
pku_slice,bench_unpack_cycles_per_tile_mixed_best,16
pku_slice,bench_unpack_cycles_per_tile_mixed_mean,16
pku_slice,cell_area_um2,2389.36
pku_slice,core_area_um2,9473.03
pku_slice,die_area_um2,9905.07
pku_slice,excepted_endpoints,0
pku_slice,exceptions,4
pku_slice,hold_slack_ns,0.011214
pku_slice,period_ns,1
pku_slice,power_mw,41.7402
pku_slice,setup_slack_ns,0.006459
pku_slice,synth_cells,11286
pku_slice,timed_endpoints,14666
pku_slice,wire_length_um,161250
pku_slice_metal,bench_pack_cycles_per_tile,32
pku_slice_metal,bench_pack_cycles_per_tile_even_stride,32
pku_slice_metal,bench_pack_cycles_per_tile_mixed,32
pku_slice_metal,bench_pack_lanes,4
pku_slice_metal,bench_steady_end_ns,22271
pku_slice_metal,bench_steady_start_ns,21631
pku_slice_metal,bench_transposed_gap_cycles,0
pku_slice_metal,bench_unpack_cycles_per_tile,16
pku_slice_metal,bench_unpack_cycles_per_tile_best,16
pku_slice_metal,bench_unpack_cycles_per_tile_even_stride,16
pku_slice_metal,bench_unpack_cycles_per_tile_even_stride_best,16
pku_slice_metal,bench_unpack_cycles_per_tile_even_stride_mean,16
pku_slice_metal,bench_unpack_cycles_per_tile_mean,16
pku_slice_metal,bench_unpack_cycles_per_tile_mixed,16
pku_slice_metal,bench_unpack_cycles_per_tile_mixed_best,16
pku_slice_metal,bench_unpack_cycles_per_tile_mixed_mean,16
pku_slice_metal,cell_area_um2,2389.36
pku_slice_metal,core_area_um2,9473.03
pku_slice_metal,die_area_um2,9905.07
pku_slice_metal,excepted_endpoints,0
pku_slice_metal,exceptions,4
pku_slice_metal,hold_slack_ns,0.011214
pku_slice_metal,period_ns,1
pku_slice_metal,power_mw,41.7371
pku_slice_metal,setup_slack_ns,0.00687
pku_slice_metal,synth_cells,11286
pku_slice_metal,timed_endpoints,14666
pku_slice_metal,wire_length_um,161256
pku_top,bench_pack_cycles_per_tile,32
pku_top,bench_pack_cycles_per_tile_even_stride,32
pku_top,bench_pack_cycles_per_tile_mixed,32
pku_top,bench_pack_lanes,4
pku_top,bench_steady_end_ns,22271
pku_top,bench_steady_start_ns,21631
pku_top,bench_transposed_gap_cycles,0
pku_top,bench_unpack_cycles_per_tile,16
pku_top,bench_unpack_cycles_per_tile_best,16
pku_top,bench_unpack_cycles_per_tile_even_stride,16
pku_top,bench_unpack_cycles_per_tile_even_stride_best,16
pku_top,bench_unpack_cycles_per_tile_even_stride_mean,16
pku_top,bench_unpack_cycles_per_tile_mean,16
pku_top,bench_unpack_cycles_per_tile_mixed,16
pku_top,bench_unpack_cycles_per_tile_mixed_best,16
pku_top,bench_unpack_cycles_per_tile_mixed_mean,16
pku_top,cell_area_um2,10919.2
pku_top,core_area_um2,136586
pku_top,die_area_um2,138199
pku_top,excepted_endpoints,16084
pku_top,exceptions,16
pku_top,hold_slack_ns,0.009365
pku_top,max_delays_ns,18.85
pku_top,pack_cycles_times_lanes,128
pku_top,period_ns,1
pku_top,power_mw,354.685
pku_top,setup_slack_ns,0.01977
pku_top,synth_cells,51857
pku_top,timed_endpoints,62500
pku_top,wire_length_um,1.43034e+06
pku_top_eco,bench_pack_cycles_per_tile,32
pku_top_eco,bench_pack_cycles_per_tile_even_stride,32
pku_top_eco,bench_pack_cycles_per_tile_mixed,32
pku_top_eco,bench_pack_lanes,4
pku_top_eco,bench_steady_end_ns,6919
pku_top_eco,bench_steady_start_ns,6279
pku_top_eco,bench_transposed_gap_cycles,35
pku_top_eco,bench_unpack_cycles_per_tile,16
pku_top_eco,bench_unpack_cycles_per_tile_even_stride,16
pku_top_eco,bench_unpack_cycles_per_tile_mixed,16.228
pku_top_eco,cell_area_um2,10551
pku_top_eco,core_area_um2,136586
pku_top_eco,die_area_um2,138199
pku_top_eco,excepted_endpoints,15376
pku_top_eco,exceptions,16
pku_top_eco,hold_slack_ns,0.007251
pku_top_eco,max_delays_ns,18.85
pku_top_eco,pack_cycles_times_lanes,128
pku_top_eco,period_ns,1
pku_top_eco,power_mw,352.487
pku_top_eco,setup_slack_ns,0.015826
pku_top_eco,synth_cells,47907
pku_top_eco,timed_endpoints,59920
pku_top_eco,wire_length_um,1.41285e+06
