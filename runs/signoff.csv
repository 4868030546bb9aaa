name,figure,value
lokrum_ssc,bench_input_stalls,0
lokrum_ssc,bench_sample_rate_ksps,4000
lokrum_ssc,cell_area_um2,1.5193e+06
lokrum_ssc,core_area_um2,6.55376e+06
lokrum_ssc,die_area_um2,6.59992e+06
lokrum_ssc,excepted_endpoints,3022
lokrum_ssc,exceptions,17
lokrum_ssc,hold_slack_ns,0.086776
lokrum_ssc,max_delays_ns,43.4375
lokrum_ssc,period_ns,7.8125
lokrum_ssc,power_mw,121.902
lokrum_ssc,setup_slack_ns,0.119284
lokrum_ssc,synth_cells,55157
lokrum_ssc,timed_endpoints,63262
lokrum_ssc,wire_length_um,5.13556e+06
lokrum_ssc_eco,bench_input_stalls,0
lokrum_ssc_eco,bench_sample_rate_ksps,4000
lokrum_ssc_eco,cell_area_um2,1.53202e+06
lokrum_ssc_eco,core_area_um2,6.55376e+06
lokrum_ssc_eco,die_area_um2,6.59992e+06
lokrum_ssc_eco,excepted_endpoints,3022
lokrum_ssc_eco,exceptions,17
lokrum_ssc_eco,hold_slack_ns,0.0774
lokrum_ssc_eco,max_delays_ns,43.4375
lokrum_ssc_eco,period_ns,7.8125
lokrum_ssc_eco,power_mw,122.234
lokrum_ssc_eco,setup_slack_ns,0.029863
lokrum_ssc_eco,synth_cells,54922
lokrum_ssc_eco,timed_endpoints,63262
lokrum_ssc_eco,wire_length_um,5.09942e+06
ssc_chan,bench_dump_latency_cycles,4
ssc_chan,bench_tap_stalls,0
ssc_chan,cell_area_um2,332605
ssc_chan,core_area_um2,730637
ssc_chan,die_area_um2,740972
ssc_chan,excepted_endpoints,256
ssc_chan,exceptions,6
ssc_chan,hold_slack_ns,0.08008
ssc_chan,multicycles,3
ssc_chan,period_ns,7.8125
ssc_chan,power_mw,26.6217
ssc_chan,setup_slack_ns,0.478996
ssc_chan,synth_cells,14962
ssc_chan,timed_endpoints,11622
ssc_chan,wire_length_um,858633
