run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth_first,fpi_tile,synthesis,,,,,,3297.2,21345,runs/synth_first.rst
tile_place_first,fpi_tile,stitch,-59.9,-102.0,-9.9,,,,,runs/tile_place_first.rst
tile_place_first,fpi_tile,placement,29.1,0.0,-10.1,,,3807.1,22377,runs/tile_place_first.rst
synth_first,fpi_top,synthesis,,,,,,7830.8,48474,runs/synth_first.rst
tile_place_5f8bf84,fpi_tile,placement,22.5,0.0,-9.9,,,3755.7,21513,runs/synth_first.rst
top_place_first,fpi_top,global,-278.3,-651547.1,23.6,,,,,runs/top_place_first.rst
top_place_first,fpi_top,stitch,-469.6,-670680.7,23.6,,,,,runs/top_place_first.rst
top_place_first,fpi_top,placement,-230.1,-493566.4,22.6,0,,11558.1,76364,runs/top_place_first.rst
top_place_grid,fpi_top,global,-166.8,-8494.5,25.0,,,,,runs/top_place_grid.rst
top_place_grid,fpi_top,stitch,-312.1,-16221.7,24.5,,,,,runs/top_place_grid.rst
top_place_grid,fpi_top,placement,-24.6,-67.5,24.6,0,,11830.8,78460,runs/top_place_grid.rst
tile_route_first_1,fpi_tile,cts,29.7,0.0,9.9,,,3959,,runs/tile_route_first.rst
tile_route_first_1,fpi_tile,global_route,24.7,0.0,10.8,2,,3990,,runs/tile_route_first.rst
tile_route_first_1,fpi_tile,detail_route,30.5,0.0,6.5,,1,3990,,runs/tile_route_first.rst
tile_route_first_2,fpi_tile,cts,33.5,0.0,9.9,,,3903,,runs/tile_route_first.rst
tile_route_first_2,fpi_tile,global_route,29.7,0.0,10.7,3,,3934,,runs/tile_route_first.rst
tile_route_first_2,fpi_tile,detail_route,32.6,0.0,7.5,,0,3934,,runs/tile_route_first.rst
tile_route_first_2,fpi_tile,signoff,42.5,0.0,8.1,,0,3909.8,23362,runs/tile_route_first.rst
tile_route_first_3,fpi_tile,cts,8.4,0.0,10.0,,,3903,,runs/tile_route_first.rst
tile_route_first_3,fpi_tile,global_route,23.0,0.0,10.4,1,,3939,,runs/tile_route_first.rst
tile_route_first_3,fpi_tile,detail_route,30.5,0.0,6.7,,0,3939,,runs/tile_route_first.rst
tile_route_first_3,fpi_tile,signoff,34.8,0.0,6.9,,0,3914.1,23322,runs/tile_route_first.rst
tile_route_first_4,fpi_tile,cts,8.3,0.0,10.0,,,3906,,runs/tile_route_first.rst
tile_route_first_4,fpi_tile,global_route,22.2,0.0,14.5,5,,3977,,runs/tile_route_first.rst
tile_route_first_4,fpi_tile,detail_route,29.4,0.0,11.3,,0,3977,,runs/tile_route_first.rst
tile_route_first_4,fpi_tile,signoff,36.1,0.0,10.6,,0,3952.2,23980,runs/tile_route_first.rst
top_timing_before,fpi_top,synthesis,,,,,,7922.1,48975,runs/top_timing_rtl.rst
top_timing_before,fpi_top,global,-178.3,-4029.5,27.7,,,,,runs/top_timing_rtl.rst
top_timing_before,fpi_top,placement,36.7,0.0,20.0,0,,11828.3,78377,runs/top_timing_rtl.rst
top_timing_after,fpi_top,synthesis,,,,,,7982.3,49254,runs/top_timing_rtl.rst
top_timing_after,fpi_top,global,-212.8,-3901.8,31.1,,,,,runs/top_timing_rtl.rst
top_timing_after,fpi_top,placement,39.5,0.0,20.1,0,,11996.2,79900,runs/top_timing_rtl.rst
tile_signoff_first_2,fpi_tile,signoff,36.1,0.0,10.6,,0,3952.2,23980,runs/tile_signoff_first.rst
top_route_scan_old,fpi_top,stitch,-370.3,-8945.3,22.8,,,,,runs/top_route_scan.rst
top_route_scan_old,fpi_top,placement,-61.7,-757.9,25.1,,,,,runs/top_route_scan.rst
top_route_scan_new,fpi_top,stitch,-682.0,-30715.3,22.8,,,,,runs/top_route_scan.rst
top_route_scan_new,fpi_top,placement,36.0,0.0,23.5,,,,,runs/top_route_scan.rst
top_route_first_t2,fpi_top,cts,33.2,0.0,10.0,,,,,runs/top_route_first.rst
top_route_first_t2,fpi_top,global_route,-108.6,-3913.1,-1.7,4861,,,,runs/top_route_first.rst
top_route_first_t3,fpi_top,cts,14.4,0.0,10.0,,,,,runs/top_route_first.rst
top_route_first_t3,fpi_top,global_route,4.3,0.0,3.0,17,,,,runs/top_route_first.rst
top_route_first_2,fpi_top,placement,41.5,0.0,19.0,,,,,runs/top_route_first.rst
top_route_first_2,fpi_top,cts,15.3,0.0,9.5,,,,,runs/top_route_first.rst
top_route_first_2,fpi_top,global_route,6.9,0.0,14.8,19,,,,runs/top_route_first.rst
top_route_first_2,fpi_top,detail_route,20.5,0.0,10.6,,157,,,runs/top_route_first.rst
top_route_first_3,fpi_top,placement,36.0,0.0,23.5,,,,,runs/top_route_first.rst
top_route_first_3,fpi_top,cts,0.9,0.0,10.0,,,,,runs/top_route_first.rst
top_route_first_3,fpi_top,global_route,-15.9,-24.3,-1.9,19,,,,runs/top_route_first.rst
top_route_first_3,fpi_top,detail_route,-34.8,-113.8,-3.4,,67,,,runs/top_route_first.rst
top_route_first_4,fpi_top,cts,3.2,0.0,10.0,,,,,runs/top_route_first.rst
top_route_first_4,fpi_top,global_route,-34.3,-854.7,-12.4,2,,,,runs/top_route_first.rst
top_route_first_4,fpi_top,detail_route,-32.7,-58.2,2.2,,45,,,runs/top_route_first.rst
top_route_first_3,fpi_top,signoff,-9.7,-38.0,-4.7,,76,14337.8,111892,runs/top_route_first.rst
top_route_first_5,fpi_top,placement,26.1,0.0,22.9,,,,,runs/top_route_first.rst
top_route_first_5,fpi_top,cts,8.8,0.0,9.7,,,,,runs/top_route_first.rst
top_route_first_5,fpi_top,global_route,9.7,0.0,-5.0,1,,,,runs/top_route_first.rst
top_route_first_5,fpi_top,detail_route,,,,,115,,,runs/top_route_first.rst
tile_signoff_pass,fpi_tile,signoff,39.5,0.0,10.7,,0,3939.7,23662,runs/tile_signoff_first.rst
top_route_second_a,fpi_top,global_route,0.0,0.0,4.8,462,,90325,,runs/top_route_second.rst
top_route_second_a,fpi_top,detail_route,1.9,0.0,9.1,,1550,90325,,runs/top_route_second.rst
top_route_second_b,fpi_top,global_route,-38.1,-552.5,8.0,470,,,,runs/top_route_second.rst
top_route_second_b,fpi_top,detail_route,,,,,1421,,,runs/top_route_second.rst
top_route_second_c,fpi_top,placement,42.4,0.0,24.6,,,,,runs/top_route_second.rst
top_route_second_c,fpi_top,cts,9.5,0.0,10.0,,,,,runs/top_route_second.rst
top_route_second_c,fpi_top,global_route,9.6,0.0,15.0,7,,,,runs/top_route_second.rst
top_route_second_c,fpi_top,detail_route,13.7,0.0,6.9,,0,89885,,runs/top_route_second.rst
top_route_second_c,fpi_top,flat_timing,13.7,,6.9,,,,,runs/top_route_second.rst
tile_signoff_second,fpi_tile,signoff,45.2,0.0,11.5,,0,3968.5,,runs/tile_signoff_second.rst
top_signoff_first_e,fpi_top,signoff,22.3,0.0,7.5,,142,14010.8,106726,runs/top_signoff_first.rst
top_route_third_f1,fpi_top,global_route,-203.6,-6029.6,15.0,3,,,,runs/top_route_third.rst
top_route_third_f2,fpi_top,global_route,-41.5,-420.1,-4.7,29,,,,runs/top_route_third.rst
top_route_third_f3,fpi_top,global_route,-17.8,-26.7,5.3,28,,,,runs/top_route_third.rst
top_route_third_f3,fpi_top,detail_route,7.2,0.0,6.8,,0,,,runs/top_route_third.rst
signoff_closure_g1,fpi_tile,signoff,45.2,0.0,11.5,,0,3968.5,24090,runs/signoff_closure.rst
signoff_closure_g1,fpi_top,signoff,15.1,0.0,7.1,,0,14272.7,109406,runs/signoff_closure.rst
signoff_closure_g2,fpi_tile,signoff,45.2,0.0,11.5,,0,3968.5,24090,runs/signoff_closure.rst
signoff_closure_g2,fpi_top,signoff,16.6,0.0,7.1,,0,14273.1,109405,runs/signoff_closure.rst
signoff_closure_g2,fpi_top,flat_timing,12.2,,6.8,,,,,runs/signoff_closure.rst
top_place_repair_h0,fpi_top,place,38.6,0.0,24.6,,,,79688,runs/top_place_repair.rst
top_place_repair_h0,fpi_top,global_route,,,,28,,,109425,runs/top_place_repair.rst
top_place_repair_h1,fpi_top,place,45.5,0.0,26.9,,,,58244,runs/top_place_repair.rst
top_place_repair_h1,fpi_top,global_route,10.3,0.0,15.0,10,,,72525,runs/top_place_repair.rst
top_clock_tree_h2,fpi_top,final,31.5,0.0,10.5,26,0,,62543,runs/top_clock_tree.rst
top_clock_tree_h2,fpi_top,flat_timing,-50.5,,-23.2,,,,,runs/top_clock_tree.rst
top_clock_tree_h3,fpi_top,final,17.6,0.0,6.8,1,0,,62604,runs/top_clock_tree.rst
top_clock_tree_h3,fpi_top,flat_timing,21.7,,6.8,,,,,runs/top_clock_tree.rst
release_1_1_j1,fpi_tile,signoff,45.2,0.0,11.5,,0,3968.5,24090,runs/release_1_1.rst
release_1_1_j1,fpi_top,signoff,32.1,0.0,9.0,,0,10219.1,62409,runs/release_1_1.rst
release_1_1_j1,fpi_top,flat_timing,27.6,,8.5,,,,,runs/release_1_1.rst
release_1_1_j2,fpi_tile,signoff,45.2,0.0,11.5,,0,3968.5,24090,runs/release_1_1.rst
release_1_1_j2,fpi_top,signoff,32.1,0.0,9.0,,0,10219.1,62409,runs/release_1_1.rst
release_1_1_j2,fpi_top,flat_timing,27.6,,8.5,,,,,runs/release_1_1.rst
top_power_latency_k0,fpi_top,signoff_partial,32.1,0.0,9.0,,,,,runs/top_power_latency.rst
top_power_latency_k1,fpi_top,signoff_partial,34.7,0.0,13.1,,,,,runs/top_power_latency.rst
top_power_latency_k2,fpi_top,signoff_partial,15.3,0.0,13.6,,,,,runs/top_power_latency.rst
top_power_latency_k3,fpi_top,signoff_partial,21.3,0.0,13.6,,,,,runs/top_power_latency.rst
release_1_1_l1,fpi_tile,signoff,45.2,0.0,11.5,,0,3968.5,24090,runs/release_1_1.rst
release_1_1_l1,fpi_top,signoff_failed,21.3,0.0,13.6,,0,10198.5,62783,runs/release_1_1.rst
release_1_1_l1,fpi_top,flat_timing,15.6,,12.1,,,,,runs/release_1_1.rst
release_1_1_l2,fpi_tile,signoff,45.2,0.0,11.5,,0,3968.5,24090,runs/release_1_1.rst
release_1_1_l2,fpi_top,signoff,20.8,0.0,13.4,,0,10221.6,63096,runs/release_1_1.rst
release_1_1_l2,fpi_top,flat_timing,14.9,,12.1,,,,,runs/release_1_1.rst
eco1_t1,fpi_tile_eco1,eco1,-251.9,,,,9852,,,runs/eco1.rst
eco1_t2,fpi_tile_eco1,final,27.6,,12.1,,0,3968.6,,runs/eco1.rst
eco1_p1,fpi_top_eco1,eco1,,,,4396,61510,,,runs/eco1.rst
eco1_p2,fpi_top_eco1,eco1,-2427.4,,14.1,1120,8113,,,runs/eco1.rst
eco1_p3,fpi_top_eco1,eco,-227.5,,14.0,,9,,,runs/eco1.rst
eco1_p4,fpi_top_eco1,final,41.1,,14.3,,0,,,runs/eco1.rst
eco1_p5,fpi_top_eco1,final,-12.5,-21.6,14.3,,0,,,runs/eco1.rst
eco1_p6,fpi_top_eco1,eco1,,,,3896,10487,,,runs/eco1.rst
eco1_p7,fpi_top_eco1,final,9.5,0.0,14.3,,0,,,runs/eco1.rst
eco1_m2,fpi_tile_eco1,signoff,45.2,0.0,10.4,,0,3968.6,24091,runs/eco1.rst
eco1_m2,fpi_top_eco1,signoff,9.9,,13.4,,,,65958,runs/eco1.rst
eco1_p8,fpi_top_eco1,eco,26.0,0.0,14.4,,0,,,runs/eco1.rst
eco1_r1,fpi_top_eco1,repair,,,,,52,,,runs/eco1.rst
eco1_r2,fpi_top_eco1,repair,,,,,4064,,,runs/eco1.rst
eco1_r3,fpi_top_eco1,repair,26.7,0.0,14.4,,0,,,runs/eco1.rst
eco1_r4,fpi_top_eco1,repair,26.0,0.0,14.4,,0,,,runs/eco1.rst
eco1_m3,fpi_tile_eco1,signoff,45.2,0.0,10.4,,0,3968.6,24091,runs/eco1.rst
eco1_m3,fpi_top_eco1,signoff,38.1,0.0,13.5,,0,10376.9,65003,runs/eco1.rst
grade_n1,fpi_tile_eco1,route,-63.4,-781.2,,,,,,runs/grade_1100.rst
grade_n1,fpi_top_eco1,route,-65.0,-12817.7,,,,,,runs/grade_1100.rst
grade_t1,fpi_tile_1100,place,26.4,0.0,,,,3762.8,,runs/grade_1100.rst
grade_t1,fpi_top_1100,place,26.2,0.0,,,,,,runs/grade_1100.rst
grade_t1,fpi_tile_1100,signoff,34.4,0.0,8.8,,0,3975.8,24105,runs/grade_1100.rst
grade_t1,fpi_top_1100,final,-23.6,-130.1,13.8,,,,,runs/grade_1100.rst
grade_t2,fpi_tile_1100,signoff,38.2,0.0,9.3,,0,3971.4,24038,runs/grade_1100.rst
grade_t2,fpi_top_1100,final,-18.8,-38.0,13.5,,,,63959,runs/grade_1100.rst
grade_t2,fpi_top_1100,signoff,-16.5,-25.0,,,16,,,runs/grade_1100.rst
grade_t3,fpi_top_1100,final,18.8,0.0,14.3,,,,64152,runs/grade_1100.rst
grade_t3,fpi_top_1100,signoff,17.3,0.0,14.1,,18,10374.3,64152,runs/grade_1100.rst
grade_t3,flat,flat,15.7,0.0,-5.7,,,,,runs/grade_1100.rst
grade_t4,fpi_tile_1100,signoff,38.8,0.0,11.3,,0,3962.1,24197,runs/grade_1100.rst
grade_t4,fpi_top_1100,final,35.2,0.0,14.7,,,,63653,runs/grade_1100.rst
grade_t4,flat,flat,1.2,0.0,-0.2,,,,,runs/grade_1100.rst
grade_t5,fpi_top_1100,final,6.5,0.0,13.2,,,,66088,runs/grade_1100.rst
grade_t5,flat,flat,6.5,0.0,2.4,,,,,runs/grade_1100.rst
grade_t5,fpi_tile_1100,signoff,38.8,0.0,11.3,,0,3962.1,24197,runs/grade_1100.rst
grade_t5,fpi_top_1100,signoff,25.3,0.0,13.2,,14,,66088,runs/grade_1100.rst
release_1_2_1_u1,fpi_tile,final,49.8,0.0,12.1,,0,,,runs/release_1_2_1.rst
release_1_2_1_u1,fpi_top,cts,,,,,,,,runs/release_1_2_1.rst
release_1_2_1_u1,fpi_top,final,6.3,0.0,14.6,0,0,,,runs/release_1_2_1.rst
release_1_2_1_c1,fpi_tile,signoff,56.0,0.0,11.6,,0,3951.8,24001,runs/release_1_2_1.rst
release_1_2_1_c1,fpi_top,signoff,9.0,0.0,14.1,,13,,67453,runs/release_1_2_1.rst
release_1_2_1_c1,flat,flat,16.3,0.0,3.4,,,,,runs/release_1_2_1.rst
release_1_2_1_u2,fpi_top,final,6.3,0.0,14.6,0,0,,,runs/release_1_2_1.rst
release_1_2_1_c2,fpi_tile,signoff,56.0,0.0,11.6,,0,3951.8,24001,runs/release_1_2_1.rst
release_1_2_1_c2,fpi_top,signoff,7.4,0.0,14.1,,0,,67453,runs/release_1_2_1.rst
release_1_2_1_c2,flat,flat,16.3,0.0,4.1,,,,,runs/release_1_2_1.rst
release_1_2_2_v1,fpi_top,final,6.4,0.0,14.3,0,0,,,runs/release_1_2_2.rst
release_1_2_2_v1,fpi_top,signoff_partial,15.9,0.0,14.0,,,,,runs/release_1_2_2.rst
release_1_2_2_v2,fpi_top,final,13.6,0.0,14.4,0,0,,,runs/release_1_2_2.rst
release_1_2_2_v2,flat,flat,11.6,0.0,12.1,,,,,runs/release_1_2_2.rst
release_1_2_2_c3,fpi_tile,signoff,56.0,0.0,11.6,,0,3951.8,24001,runs/release_1_2_2.rst
release_1_2_2_c3,fpi_top,signoff,17.4,0.0,14.3,,0,10587.9,66037,runs/release_1_2_2.rst
release_1_2_2_c3,flat,flat,11.6,0.0,12.1,,,,,runs/release_1_2_2.rst
