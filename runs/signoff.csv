name,figure,value
ssc_chan,bench_dump_latency_cycles,4
ssc_chan,bench_tap_stalls,0
ssc_chan,cell_area_um2,321434
ssc_chan,core_area_um2,783483
ssc_chan,die_area_um2,794431
ssc_chan,excepted_endpoints,256
ssc_chan,exceptions,6
ssc_chan,hold_slack_ns,0.046484
ssc_chan,multicycles,3
ssc_chan,period_ns,7.8125
ssc_chan,power_mw,27.3482
ssc_chan,setup_slack_ns,0.514329
ssc_chan,synth_cells,15116
ssc_chan,timed_endpoints,11608
ssc_chan,wire_length_um,908304
