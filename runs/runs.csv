run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_first,uncommitted,synth,-4468,,,,,61493
place_scan_clocks,uncommitted,place,-4068,-4485361,,0.099,,66400
place_first,uncommitted,place,-3804,-477022,,0.099,,65340
place_new_rtl,uncommitted,place,-74.4,-1295.0,,0.099,,64519
place_fence_early,uncommitted,place,-308.5,-55387.0,,0.093,,65208
place_fence_early_pins,uncommitted,place,-181.0,-62020.3,,0.091,,65470
place_fences,uncommitted,place,-103.6,-2105.2,,0.099,,64907
place_heads2,uncommitted,place,-142.1,-2492.0,,,,50097
cts_first,uncommitted,cts,-195.4,-64320.2,1.0,,,66762
grt_first,uncommitted,grt,-202.0,-35332.2,1.1,6179,,66961
