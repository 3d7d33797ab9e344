name,figure,value
otaru,bench_page_cycles,512
otaru,cell_area_um2,16541.1
otaru,core_area_um2,90230.3
otaru,die_area_um2,93018.3
otaru,excepted_endpoints,1204
otaru,exceptions,16
otaru,hold_slack_ns,0.014198
otaru,max_delays_ns,2.38
otaru,period_ns,0.952
otaru,power_mw,135.612
otaru,setup_slack_ns,0.023705
otaru,synth_cells,75944
otaru,timed_endpoints,100676
otaru,wire_length_um,1.29538e+06
