name,figure,value
otaru,bench_host_page_cycles,533
otaru,bench_page_cycles,512
otaru,bench_power_from_ns,23642
otaru,bench_power_to_ns,31023
otaru,bench_reloc_page_cycles,539
otaru,cell_area_um2,17528.7
otaru,core_area_um2,88193.7
otaru,die_area_um2,90868.7
otaru,excepted_endpoints,1216
otaru,exceptions,16
otaru,hold_slack_ns,0.011994
otaru,max_delays_ns,2.38
otaru,period_ns,0.952
otaru,power_mw,167.202
otaru,setup_slack_ns,0.005864
otaru,synth_cells,80783
otaru,timed_endpoints,103148
otaru,wire_length_um,1.54858e+06
