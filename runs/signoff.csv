name,figure,value
stabilizer,bench_block_cycles,16
stabilizer,bench_field_latency_cycles,60
stabilizer,cell_area_um2,513347
stabilizer,core_area_um2,2.87872e+06
stabilizer,die_area_um2,3.01745e+06
stabilizer,die_aspect,1.5
stabilizer,excepted_endpoints,1534
stabilizer,exceptions,11
stabilizer,hold_slack_ns,0.094902
stabilizer,max_delays_ns,12.5
stabilizer,period_ns,12.5
stabilizer,power_mw,100.732
stabilizer,setup_slack_ns,0.415431
stabilizer,synth_cells,33356
stabilizer,timed_endpoints,41381
stabilizer,wire_length_um,2.94227e+06
