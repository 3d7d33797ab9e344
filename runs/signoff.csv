name,figure,value
otaru,bench_page_cycles,512
otaru,bench_power_from_ns,23639
otaru,bench_power_to_ns,31254
otaru,cell_area_um2,16554.7
otaru,core_area_um2,87194.1
otaru,die_area_um2,89854.2
otaru,excepted_endpoints,1204
otaru,exceptions,16
otaru,hold_slack_ns,0.011857
otaru,max_delays_ns,2.38
otaru,period_ns,0.952
otaru,power_mw,164.361
otaru,setup_slack_ns,0.030088
otaru,synth_cells,76880
otaru,timed_endpoints,100666
otaru,wire_length_um,1.31526e+06
