name,figure,value
vrc,bench_frame_end_ns,41904.5
vrc,bench_frame_start_ns,16007.6
vrc,bench_slice_cycles,529
vrc,cell_area_um2,3614.54
vrc,core_area_um2,117321
vrc,die_area_um2,120428
vrc,excepted_endpoints,5480
vrc,exceptions,11
vrc,hold_slack_ns,0.002406
vrc,max_delays_ns,14.909
vrc,multicycles,7
vrc,period_ns,0.909
vrc,power_mw,320.692
vrc,setup_slack_ns,0.017735
vrc,synth_cells,16329
vrc,timed_endpoints,17636
vrc,wire_length_um,482150
vrc_eco,bench_frame_end_ns,41904.5
vrc_eco,bench_frame_start_ns,16007.6
vrc_eco,bench_slice_cycles,529
vrc_eco,cell_area_um2,3614.54
vrc_eco,core_area_um2,117321
vrc_eco,die_area_um2,120428
vrc_eco,excepted_endpoints,5896
vrc_eco,exceptions,11
vrc_eco,hold_slack_ns,0.002406
vrc_eco,max_delays_ns,14.909
vrc_eco,multicycles,7
vrc_eco,period_ns,0.909
vrc_eco,power_mw,320.952
vrc_eco,setup_slack_ns,0.017735
vrc_eco,synth_cells,16329
vrc_eco,timed_endpoints,17844
vrc_eco,wire_length_um,482150
vrc_pipe,bench_frame_end_ns,41904.5
vrc_pipe,bench_frame_start_ns,16007.6
vrc_pipe,bench_slice_cycles,529
vrc_pipe,cell_area_um2,3583.24
vrc_pipe,core_area_um2,9866.5
vrc_pipe,die_area_um2,10743.6
vrc_pipe,excepted_endpoints,0
vrc_pipe,exceptions,1
vrc_pipe,hold_slack_ns,0.00366
vrc_pipe,period_ns,0.909
vrc_pipe,power_mw,38.2739
vrc_pipe,setup_slack_ns,0.021072
vrc_pipe,synth_cells,22210
vrc_pipe,timed_endpoints,14608
vrc_pipe,wire_length_um,94747
vrc_pipe_eco,bench_frame_end_ns,41904.5
vrc_pipe_eco,bench_frame_start_ns,16007.6
vrc_pipe_eco,bench_slice_cycles,529
vrc_pipe_eco,cell_area_um2,3594.28
vrc_pipe_eco,core_area_um2,9866.5
vrc_pipe_eco,die_area_um2,10743.6
vrc_pipe_eco,excepted_endpoints,0
vrc_pipe_eco,exceptions,1
vrc_pipe_eco,hold_slack_ns,0.004118
vrc_pipe_eco,period_ns,0.909
vrc_pipe_eco,power_mw,38.3064
vrc_pipe_eco,setup_slack_ns,0.021072
vrc_pipe_eco,synth_cells,22288
vrc_pipe_eco,timed_endpoints,14660
vrc_pipe_eco,wire_length_um,96012.8
