name,figure,value
lokrum_ssc,bench_input_stalls,0
lokrum_ssc,bench_sample_rate_ksps,4000
lokrum_ssc,cell_area_um2,1.49585e+06
lokrum_ssc,core_area_um2,6.88178e+06
lokrum_ssc,die_area_um2,6.92898e+06
lokrum_ssc,excepted_endpoints,3022
lokrum_ssc,exceptions,17
lokrum_ssc,hold_slack_ns,0.041861
lokrum_ssc,max_delays_ns,43.4375
lokrum_ssc,period_ns,7.8125
lokrum_ssc,power_mw,131.737
lokrum_ssc,setup_slack_ns,0.248959
lokrum_ssc,synth_cells,55969
lokrum_ssc,timed_endpoints,63070
lokrum_ssc,wire_length_um,5.24055e+06
ssc_chan,bench_dump_latency_cycles,4
ssc_chan,bench_tap_stalls,0
ssc_chan,cell_area_um2,321381
ssc_chan,core_area_um2,759276
ssc_chan,die_area_um2,769810
ssc_chan,excepted_endpoints,256
ssc_chan,exceptions,6
ssc_chan,hold_slack_ns,0.067634
ssc_chan,multicycles,3
ssc_chan,period_ns,7.8125
ssc_chan,power_mw,27.3358
ssc_chan,setup_slack_ns,0.527833
ssc_chan,synth_cells,15116
ssc_chan,timed_endpoints,11608
ssc_chan,wire_length_um,873574
