name,figure,value
stabilizer,bench_block_cycles,16
stabilizer,bench_field_latency_cycles,60
stabilizer,cell_area_um2,561711
stabilizer,core_area_um2,2.87872e+06
stabilizer,die_area_um2,3.01745e+06
stabilizer,die_aspect,1.5
stabilizer,excepted_endpoints,1608
stabilizer,exceptions,11
stabilizer,hold_slack_ns,0.074713
stabilizer,max_delays_ns,12.5
stabilizer,period_ns,12.5
stabilizer,power_mw,111.292
stabilizer,setup_slack_ns,0.296867
stabilizer,synth_cells,41270
stabilizer,timed_endpoints,42774
stabilizer,wire_length_um,3.34654e+06
stabilizer_100mhz,bench_block_cycles,16
stabilizer_100mhz,bench_field_latency_cycles,60
stabilizer_100mhz,cell_area_um2,561711
stabilizer_100mhz,core_area_um2,2.87872e+06
stabilizer_100mhz,die_area_um2,3.01745e+06
stabilizer_100mhz,die_aspect,1.5
stabilizer_100mhz,excepted_endpoints,1608
stabilizer_100mhz,exceptions,11
stabilizer_100mhz,hold_slack_ns,0.074713
stabilizer_100mhz,max_delays_ns,22.5
stabilizer_100mhz,period_ns,10
stabilizer_100mhz,power_mw,138.779
stabilizer_100mhz,setup_slack_ns,0.296867
stabilizer_100mhz,synth_cells,41270
stabilizer_100mhz,timed_endpoints,42774
stabilizer_100mhz,wire_length_um,3.34654e+06
