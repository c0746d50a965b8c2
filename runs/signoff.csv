name,figure,value
dongola,bench_channels_tracked,32
dongola,bench_frame_cycles,263
dongola,bench_idle_end_ns,1.83059e+06
dongola,bench_idle_start_ns,1.68059e+06
dongola,bench_partial_end_ns,2.69281e+06
dongola,bench_partial_start_ns,1.54708e+06
dongola,cell_area_um2,921654
dongola,core_area_um2,4.105e+06
dongola,die_area_um2,7.48964e+06
dongola,excepted_endpoints,40695
dongola,exceptions,25
dongola,hold_slack_ns,0.063568
dongola,max_delays_ns,25.53
dongola,multicycles,3
dongola,period_ns,8.51
dongola,power_mw,32.4806
dongola,setup_slack_ns,0
dongola,synth_cells,38301
dongola,timed_endpoints,93030
dongola,wire_length_um,3.85102e+06
