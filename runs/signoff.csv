name,figure,value
dorab_ddc,bench_lockstep_cycles_per_codeword,4
dorab_ddc,bench_lockstep_read_latency,11
dorab_ddc,bench_old_read_latency,5
dorab_ddc,bench_old_read_lines_per_cycle,1
dorab_ddc,bench_old_write_lines_per_cycle,0.5
dorab_ddc,cell_area_um2,19404.9
dorab_ddc,core_area_um2,41907.6
dorab_ddc,die_area_um2,44140.3
dorab_ddc,excepted_endpoints,172
dorab_ddc,exceptions,12
dorab_ddc,hold_slack_ns,0.001564
dorab_ddc,max_delays_ns,0.909
dorab_ddc,period_ns,0.909
dorab_ddc,power_mw,91.6661
dorab_ddc,setup_slack_ns,0.010523
dorab_ddc,synth_cells,96066
dorab_ddc,timed_endpoints,173595
dorab_ddc,wire_length_um,1.15358e+06
