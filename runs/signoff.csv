name,figure,value
rcf_slice,bench_cycles,10423
rcf_slice,bench_pin_compares_per_cycle,32
rcf_slice,cell_area_um2,337295
rcf_slice,core_area_um2,1.23121e+06
rcf_slice,die_area_um2,1.25083e+06
rcf_slice,excepted_endpoints,42
rcf_slice,exceptions,3
rcf_slice,hold_slack_ns,0.074945
rcf_slice,max_delays_ns,8
rcf_slice,period_ns,8.474
rcf_slice,power_mw,12.6215
rcf_slice,setup_slack_ns,0
rcf_slice,synth_cells,17340
rcf_slice,timed_endpoints,19509
rcf_slice,wire_length_um,1.04057e+06
