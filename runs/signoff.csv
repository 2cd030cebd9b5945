name,figure,value
stabilizer,bench_block_cycles,16
stabilizer,bench_field_latency_cycles,60
stabilizer,cell_area_um2,544745
stabilizer,core_area_um2,2.87872e+06
stabilizer,die_area_um2,3.01745e+06
stabilizer,die_aspect,1.5
stabilizer,excepted_endpoints,1666
stabilizer,exceptions,11
stabilizer,hold_slack_ns,0.081261
stabilizer,max_delays_ns,12.5
stabilizer,period_ns,12.5
stabilizer,power_mw,108.904
stabilizer,setup_slack_ns,0.287274
stabilizer,synth_cells,38706
stabilizer,timed_endpoints,42651
stabilizer,wire_length_um,3.13941e+06
stabilizer_100mhz,bench_block_cycles,16
stabilizer_100mhz,bench_field_latency_cycles,60
stabilizer_100mhz,cell_area_um2,544745
stabilizer_100mhz,core_area_um2,2.87872e+06
stabilizer_100mhz,die_area_um2,3.01745e+06
stabilizer_100mhz,die_aspect,1.5
stabilizer_100mhz,excepted_endpoints,1666
stabilizer_100mhz,exceptions,11
stabilizer_100mhz,hold_slack_ns,0.081261
stabilizer_100mhz,max_delays_ns,22.5
stabilizer_100mhz,period_ns,10
stabilizer_100mhz,power_mw,135.791
stabilizer_100mhz,setup_slack_ns,0.007136
stabilizer_100mhz,synth_cells,38706
stabilizer_100mhz,timed_endpoints,42651
stabilizer_100mhz,wire_length_um,3.13941e+06
