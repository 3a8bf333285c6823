name,figure,value
beckum_rcf,bench_cycles,12097
beckum_rcf,bench_pin_compares_per_cycle,32
beckum_rcf,cell_area_um2,282645
beckum_rcf,core_area_um2,1.08487e+07
beckum_rcf,die_area_um2,1.76698e+07
beckum_rcf,excepted_endpoints,432
beckum_rcf,exceptions,9
beckum_rcf,hold_slack_ns,0.023834
beckum_rcf,max_delays_ns,8
beckum_rcf,period_ns,8.474
beckum_rcf,power_mw,62.4417
beckum_rcf,setup_slack_ns,0.363734
beckum_rcf,synth_cells,7174
beckum_rcf,timed_endpoints,22409
beckum_rcf,wire_length_um,1.51061e+06
beckum_rcf-1.1,bench_cycles,12097
beckum_rcf-1.1,bench_pin_compares_per_cycle,32
beckum_rcf-1.1,cell_area_um2,288934
beckum_rcf-1.1,core_area_um2,1.08487e+07
beckum_rcf-1.1,die_area_um2,1.76698e+07
beckum_rcf-1.1,excepted_endpoints,442
beckum_rcf-1.1,exceptions,9
beckum_rcf-1.1,hold_slack_ns,0.059496
beckum_rcf-1.1,max_delays_ns,8
beckum_rcf-1.1,period_ns,8.474
beckum_rcf-1.1,power_mw,62.8699
beckum_rcf-1.1,setup_slack_ns,0.233848
beckum_rcf-1.1,synth_cells,7346
beckum_rcf-1.1,timed_endpoints,22668
beckum_rcf-1.1,wire_length_um,1.61557e+06
beckum_rcf-2.0,bench_cycles,12663
beckum_rcf-2.0,bench_pin_compares_per_cycle,32
beckum_rcf-2.0,cell_area_um2,297072
beckum_rcf-2.0,core_area_um2,1.08487e+07
beckum_rcf-2.0,die_area_um2,1.76698e+07
beckum_rcf-2.0,excepted_endpoints,444
beckum_rcf-2.0,exceptions,11
beckum_rcf-2.0,hold_slack_ns,0.104293
beckum_rcf-2.0,max_delays_ns,7
beckum_rcf-2.0,period_ns,7.5
beckum_rcf-2.0,power_mw,71.1145
beckum_rcf-2.0,setup_slack_ns,0.190284
beckum_rcf-2.0,synth_cells,7346
beckum_rcf-2.0,timed_endpoints,22668
beckum_rcf-2.0,wire_length_um,1.56179e+06
beckum_rcf-2.1,bench_cycles,12663
beckum_rcf-2.1,bench_pin_compares_per_cycle,32
beckum_rcf-2.1,cell_area_um2,295760
beckum_rcf-2.1,core_area_um2,1.08487e+07
beckum_rcf-2.1,die_area_um2,1.76698e+07
beckum_rcf-2.1,excepted_endpoints,444
beckum_rcf-2.1,exceptions,11
beckum_rcf-2.1,hold_slack_ns,0.116747
beckum_rcf-2.1,max_delays_ns,7
beckum_rcf-2.1,period_ns,7.5
beckum_rcf-2.1,power_mw,54.2579
beckum_rcf-2.1,setup_slack_ns,0.204915
beckum_rcf-2.1,synth_cells,7368
beckum_rcf-2.1,timed_endpoints,22683
beckum_rcf-2.1,wire_length_um,1.57169e+06
beckum_rcf-2.2,bench_cycles,12663
beckum_rcf-2.2,bench_pin_compares_per_cycle,32
beckum_rcf-2.2,cell_area_um2,295760
beckum_rcf-2.2,core_area_um2,1.08487e+07
beckum_rcf-2.2,die_area_um2,1.76698e+07
beckum_rcf-2.2,excepted_endpoints,444
beckum_rcf-2.2,exceptions,11
beckum_rcf-2.2,hold_slack_ns,0.116778
beckum_rcf-2.2,max_delays_ns,7
beckum_rcf-2.2,period_ns,7.5
beckum_rcf-2.2,power_mw,54.591
beckum_rcf-2.2,setup_slack_ns,0.141011
beckum_rcf-2.2,synth_cells,7462
beckum_rcf-2.2,timed_endpoints,22687
beckum_rcf-2.2,wire_length_um,1.57232e+06
beckum_rcf_1k,bench_cycles,12496
beckum_rcf_1k,bench_pin_compares_per_cycle,32
beckum_rcf_1k,cell_area_um2,298530
beckum_rcf_1k,core_area_um2,1.21568e+07
beckum_rcf_1k,die_area_um2,1.94407e+07
beckum_rcf_1k,excepted_endpoints,448
beckum_rcf_1k,exceptions,11
beckum_rcf_1k,hold_slack_ns,0.121293
beckum_rcf_1k,max_delays_ns,7.97
beckum_rcf_1k,period_ns,8.474
beckum_rcf_1k,power_mw,51.2831
beckum_rcf_1k,setup_slack_ns,0.354155
beckum_rcf_1k,synth_cells,7520
beckum_rcf_1k,timed_endpoints,22793
beckum_rcf_1k,wire_length_um,1.56715e+06
rcf_slice,bench_cycles,12097
rcf_slice,bench_pin_compares_per_cycle,32
rcf_slice,cell_area_um2,341764
rcf_slice,core_area_um2,1.23121e+06
rcf_slice,die_area_um2,1.25083e+06
rcf_slice,excepted_endpoints,42
rcf_slice,exceptions,3
rcf_slice,hold_slack_ns,0.067973
rcf_slice,max_delays_ns,8
rcf_slice,period_ns,8.474
rcf_slice,power_mw,12.5925
rcf_slice,setup_slack_ns,0.828578
rcf_slice,synth_cells,17340
rcf_slice,timed_endpoints,19505
rcf_slice,wire_length_um,1.04234e+06
rcf_slice-2.0,bench_cycles,12663
rcf_slice-2.0,bench_pin_compares_per_cycle,32
rcf_slice-2.0,cell_area_um2,343956
rcf_slice-2.0,core_area_um2,1.23121e+06
rcf_slice-2.0,die_area_um2,1.25083e+06
rcf_slice-2.0,excepted_endpoints,42
rcf_slice-2.0,exceptions,3
rcf_slice-2.0,hold_slack_ns,0.083463
rcf_slice-2.0,max_delays_ns,7
rcf_slice-2.0,period_ns,7.5
rcf_slice-2.0,power_mw,14.3858
rcf_slice-2.0,setup_slack_ns,0.159872
rcf_slice-2.0,synth_cells,17323
rcf_slice-2.0,timed_endpoints,19505
rcf_slice-2.0,wire_length_um,1.05767e+06
rcf_slice-2.1,bench_cycles,12663
rcf_slice-2.1,bench_pin_compares_per_cycle,32
rcf_slice-2.1,cell_area_um2,341938
rcf_slice-2.1,core_area_um2,1.23121e+06
rcf_slice-2.1,die_area_um2,1.25083e+06
rcf_slice-2.1,excepted_endpoints,42
rcf_slice-2.1,exceptions,3
rcf_slice-2.1,hold_slack_ns,0.098273
rcf_slice-2.1,max_delays_ns,7
rcf_slice-2.1,period_ns,7.5
rcf_slice-2.1,power_mw,10.2678
rcf_slice-2.1,setup_slack_ns,0.251683
rcf_slice-2.1,synth_cells,16953
rcf_slice-2.1,timed_endpoints,19544
rcf_slice-2.1,wire_length_um,1.08711e+06
rcf_slice-2.2,bench_cycles,12663
rcf_slice-2.2,bench_pin_compares_per_cycle,32
rcf_slice-2.2,cell_area_um2,341938
rcf_slice-2.2,core_area_um2,1.23121e+06
rcf_slice-2.2,die_area_um2,1.25083e+06
rcf_slice-2.2,excepted_endpoints,42
rcf_slice-2.2,exceptions,3
rcf_slice-2.2,hold_slack_ns,0.098674
rcf_slice-2.2,max_delays_ns,7
rcf_slice-2.2,period_ns,7.5
rcf_slice-2.2,power_mw,10.3546
rcf_slice-2.2,setup_slack_ns,0.25171
rcf_slice-2.2,synth_cells,16816
rcf_slice-2.2,timed_endpoints,19576
rcf_slice-2.2,wire_length_um,1.11043e+06
rcf_slice_1k,bench_cycles,12496
rcf_slice_1k,bench_pin_compares_per_cycle,32
rcf_slice_1k,cell_area_um2,348245
rcf_slice_1k,core_area_um2,1.68449e+06
rcf_slice_1k,die_area_um2,1.70679e+06
rcf_slice_1k,excepted_endpoints,42
rcf_slice_1k,exceptions,3
rcf_slice_1k,hold_slack_ns,0.084709
rcf_slice_1k,max_delays_ns,7.97
rcf_slice_1k,period_ns,8.474
rcf_slice_1k,power_mw,9.83937
rcf_slice_1k,setup_slack_ns,0.194673
rcf_slice_1k,synth_cells,16885
rcf_slice_1k,timed_endpoints,19678
rcf_slice_1k,wire_length_um,1.10618e+06
