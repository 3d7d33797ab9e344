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
synth_margin_0,uncommitted,place,-54.3,-142.6,,,,57334
synth_margin_120,uncommitted,place,-33.1,-50.8,,,,57414
synth_margin_200,uncommitted,place,36.1,0.0,,,,57487
synth_margin_300,uncommitted,place,13.9,0.0,,,,57463
cts_leaf_heads3,uncommitted,cts,-534.5,-137973.8,-483.8,,,59310
cts_feeders,uncommitted,cts,1.8,0.0,6.1,,,58462
cts_port_window20,uncommitted,cts,-263.0,-2117.9,6.7,,,58454
cts_port_window35,uncommitted,cts,-0.9,-0.9,-0.8,,,58323
grt1_feeders,uncommitted,grt,3.1,0.0,10.1,672,,58750
grt2_padding,uncommitted,grt,1.2,0.0,10.7,109,,58755
grt3_padding_table,uncommitted,grt,1.5,0.0,10.1,232,,58733
grt4_new_rtl,uncommitted,grt,11.5,0.0,10.0,633,,58661
grt6_frame_fences,uncommitted,grt,-5.4,-5.4,4.3,195,,58643
grt7_padding3,uncommitted,grt,29.0,0.0,10.0,307,,58584
grt8_mouth_rows,uncommitted,grt,12.0,0.0,10.2,169,,58739
grt9_table_mouth,uncommitted,grt,27.6,0.0,9.5,199,,58713
grt10_bitmap_lift,uncommitted,grt,-21.2,-24.9,5.7,178,,58627
grt11_mouth_depth,uncommitted,grt,10.7,0.0,10.0,176,,58812
route_turned_bitmap,uncommitted,route,,,,280,3277,58679
route_upright_bitmap,uncommitted,route,34.6,0.0,3.9,62,840,58679
route_delay_buffers,uncommitted,route,37.5,0.0,7.1,89,838,58704
cts_port_passes3,uncommitted,grt,-127.9,-4636.0,9.2,123,,59394
route_of_record,8195a62+uncommitted,route,13.7,0.0,6.3,124,843,58794
route_fixes,d96dfd5+uncommitted,route,24.6,0.0,8.0,212,839,58811
signoff_first,41197a8,signoff,29.7,0,-6.2,,,58794
grt_upright_a,ee9853f+uncommitted,grt,31.3,0.0,9.8,354,,58541
route_upright_a,ee9853f+uncommitted,route,34.7,0.0,6.1,354,18,58541
grt_upright_b,ee9853f+uncommitted,grt,43.6,0.0,10.3,247,,
grt_upright_c,0f979e9,grt,18.9,0.0,10.0,130,,
route_upright_c,0f979e9,route,2.6,0.0,3.2,130,0,58506
eco_upright_c,0f979e9,eco,16.0,0.0,14.3,130,0,58656
signoff_c1,0f979e9,signoff,23.7,0,14.2,,0,58656
signoff_upright,d636487,signoff,23.7,0,14.2,,0,58656
synth_heads_3,3f5dfa8,synth,-271,,,,,54211
synth_heads_4,3f5dfa8,synth,-310,,,,,61142
eco_heap_row,f687db4,eco,26.1,0.0,10.9,194,0,58687
signoff_heap_row,08e2d06,signoff,30.1,0,11.9,,,58687
release_1_0,bdaec21,signoff,30.1,0,11.9,,,58687
grt_lent_singly,c43dc8d,grt,-107.9,-1244.1,10.2,1857,,59291
grt_one_gate,fece779,grt,-211.8,-37227.9,-2.5,1766,,59522
grt_fences,b341669,grt,16.5,0.0,10.0,662,,59182
grt_review_fix,5e5a12f,grt,11.9,0.0,10.4,596,,59182
eco_release_1_1,be544af,eco,20.0,0.0,13.5,,0,59184
record_1_1,be544af,signoff,28.7,0,12.4,,,59184
release_1_1,b529fef,signoff,28.7,0,12.4,,,59184
eco_slew_audit,569b18b,eco,20.0,0.0,13.5,,0,59184
release_1_1_b,1133301,signoff,28.9,0,12.4,,,59184
six_mends_eco,18b79fb,eco,43.8,0.0,12.4,,0,59303
six_mends_signoff,e38c505,signoff,56.4,0,5.2,,,59303
slew_mends_eco,4b3cb6e,eco,43.4,0.0,13.8,,0,59446
slew_mends_signoff,b6a7bde,signoff,54.1,0,12.7,,,59446
grt_reference_8319162,8319162,grt,19.0,0.0,9.4,389,,59262
grt_carried_words,e3108ce,grt,-60.1,-1036.8,9.8,687,,59536
grt_frame_feeds,a69ee26,grt,-9.9,-19.0,1.3,567,,59384
route_frame_feeds,a69ee26,route,-0.6,-0.6,7.4,567,0,59384
eco_frame_feeds,a69ee26,eco,14.0,0.0,12.5,,0,59662
carried_words_signoff,1563183,signoff,5.9,0,12.0,,,59662
