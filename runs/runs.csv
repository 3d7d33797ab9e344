run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_first,uncommitted,synth,-4468,,,,,61493
place_scan_clocks,uncommitted,place,-4068,-4485361,,0.099,,66400
place_first,uncommitted,place,-3804,-477022,,0.099,,65340
