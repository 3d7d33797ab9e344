name,figure,value
otaru,bench_host_page_cycles,533
otaru,bench_page_cycles,512
otaru,bench_power_from_ns,23642
otaru,bench_power_to_ns,31023
otaru,bench_reloc_page_cycles,539
otaru,cell_area_um2,17312.7
otaru,core_area_um2,87990.8
otaru,die_area_um2,90662.8
otaru,excepted_endpoints,1216
otaru,exceptions,16
otaru,hold_slack_ns,0.012692
otaru,max_delays_ns,2.38
otaru,period_ns,0.952
otaru,power_mw,166.62
otaru,setup_slack_ns,0.054067
otaru,synth_cells,80213
otaru,timed_endpoints,102112
otaru,wire_length_um,1.50176e+06
