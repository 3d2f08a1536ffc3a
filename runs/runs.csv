run,level,rtl,stage,setup_wns_ps,setup_tns_ps,setup_worst_ps,hold_worst_ps,overflow_tracks,drc,area_um2,cells,record
slice_first,aqm_slice,working tree,5_place,0.0,0.0,32.7,-7.8,2579,not run,4009.3,13476,slice_macro_row.rst
slice_north_strip,aqm_slice,working tree,5_place,0.0,0.0,21.9,-6.6,767,not run,4009.2,13461,slice_macro_row.rst
slice_router_aim,aqm_slice,working tree,5_place,0.0,0.0,10.6,-8.1,4176,not run,4103.1,13918,slice_channels.rst
slice_channel_blockage,aqm_slice,working tree,5_place,0.0,0.0,7.6,-7.1,2493,not run,4194.4,14717,slice_channels.rst
admit_channel_blockage,aqm_admit,working tree,5_place,0.0,0.0,16.3,-8.3,0,not run,6048.2,25924,slice_channels.rst
top_first,aqm_top,working tree,5_place,-391.3,-52900.0,-391.3,-5.7,86061,not run,57600.3,33597,top_placement.rst
top_fences,aqm_top,working tree,5_place,-1149.3,-177794.8,-1149.3,0.6,180419,not run,58343.9,41341,top_placement.rst
top_fence_groups,aqm_top,working tree,5_place,-621.0,-151738.2,-621.0,5.3,254720,not run,58619.5,42436,top_placement.rst
top_lifted_fences,aqm_top,3b9edeb,5_place,-370.8,-37177.3,-370.8,-4.3,201307,not run,57353.4,42107,top_placement.rst
top_port_cells,aqm_top,3b9edeb,5_place,-829.2,-168957.6,-829.2,-4.7,282420,not run,57535.6,44328,top_placement.rst
top_admit_m7,aqm_top,3b9edeb,5_place,-262.6,-28757.2,-262.6,6.4,126970,not run,56738.4,36393,top_placement.rst
slice_final,aqm_slice,ff88637,5_place,-8.1,-8.1,-8.1,-7.1,2182,not run,4099.1,13848,placement.rst
admit_final,aqm_admit,ff88637,5_place,0.0,0.0,12.2,-9.2,0,not run,5490.6,21286,placement.rst
top_final,aqm_top,8ccdd0c,5_place,-368.7,-128658.4,-368.7,-2.6,137567,not run,56651.5,36019,placement.rst
slice_cts,aqm_slice,2db7b0d,6_cts,-46.9,-2880.9,-46.9,-9.1,2182,not run,,19248,slice_route.rst
slice_route_first,aqm_slice,2db7b0d,7_route (stopped),-149.9,,-149.9,,3402,not run,,,slice_route.rst
top_link_encoded,aqm_top,2db7b0d,5_place,-178.2,-13416.5,-178.2,-3.9,119233,not run,56837.3,37192,top_timing.rst
top_live_entries,aqm_top,working tree,5_place,-326.3,-19863.6,-326.3,-4.2,163289,not run,57277.8,40888,top_timing.rst
top_head_check,aqm_top,working tree,5_place,-193.6,-14897.2,-193.6,6.4,156040,not run,57276.8,40114,top_timing.rst
top_second_repair,aqm_top,working tree,5_place,-182.9,-8836.4,-182.9,6.4,155297,not run,57288.9,40189,top_timing.rst
top_read_compare_e1,aqm_top,c2073bf,5_place,-103.0,-3503.9,-103.0,-2.5,126214,not run,57058.7,38730,top_timing.rst
top_bank_qualified,aqm_top,working tree,5_place,-243.1,-17368.9,-243.1,-2.8,112504,not run,56889.4,38068,top_timing.rst
top_repair_margin,aqm_top,c2073bf,5_place,-110.2,-7547.1,-110.2,-2.9,142601,not run,57094.2,39958,top_timing.rst
top_syndrome_tables,aqm_top,working tree,5_place,-183.8,-9231.7,-183.8,-4.7,129263,not run,57097.1,39164,top_timing.rst
top_column_compares,aqm_top,working tree,5_place,-189.1,-10233.3,-189.1,6.4,127787,not run,56901.7,37503,top_timing.rst
slice_second_repair,aqm_slice,c2073bf,5_place,0.0,0.0,5.7,-7.1,1983,not run,4101.9,13849,top_timing.rst
slice_routed,aqm_slice,c2073bf,8_final,-122.1,-28054.7,-122.1,0.9,,9,4522.4,19036,slice_route.rst
slice_port_buffers,aqm_slice,c2073bf,8_final,-248.2,-50790.2,-248.2,-5.8,,9,4674.3,21188,slice_route.rst
top_notch_pins,aqm_top,c5e590b,5_place,-137.0,-5338.4,-137.0,-6.8,136881,not run,57159.0,39385,top_timing.rst
top_bank_strips_wide,aqm_top,c5e590b,5_place,-3651.6,-3602395.0,-3651.6,2.2,614804,not run,61482.3,74697,top_timing.rst
top_bank_strips,aqm_top,c5e590b,5_place,-2669.0,-3392293.7,-2669.0,-0.4,1098326,not run,61355.5,80264,top_timing.rst
top_three_strips,aqm_top,c5e590b,5_place,-131.5,-15356.3,-131.5,-7.0,140163,not run,57146.0,38765,top_timing.rst
top_shared_strip,aqm_top,c5e590b,5_place,-251.8,-44277.7,-251.8,-8.0,156038,not run,57460.5,42817,top_timing.rst
slice_macro_track,aqm_slice,ed7de04,5_place,-25.6,-103.9,-25.6,-7.1,1873,not run,4115.5,14049,placement.rst
admit_macro_abut,aqm_admit,ed7de04,5_place,0.0,0.0,16.9,-8.0,0,not run,5473.3,21683,placement.rst
top_branch_start,aqm_top,64dd2c4,5_place,-225.0,-8213.4,-225.0,-6.6,128712,not run,56955.1,37778,top_timing.rst
top_response_e3,aqm_top,321be24,5_place,-35.9,-454.6,-35.9,-6.6,112459,not run,57196.2,40251,top_timing.rst
top_loop_decode_all,aqm_top,working tree,5_place,-166.8,-6859.8,-166.8,-6.9,114121,not run,57078.8,38765,top_timing.rst
top_response_decode,aqm_top,working tree,5_place,-111.2,-5165.5,-111.2,-6.6,124974,not run,57223.0,40472,top_timing.rst
top_occupancy_select,aqm_top,working tree,5_place,-119.3,-5199.6,-119.3,-7.9,149974,not run,57232.3,40384,top_timing.rst
top_dev_port_feeds,aqm_top,321be24,7_global_route (stopped),-1441.5,-4239438.0,-1441.5,-297.1,132294,not run,,,top_route.rst
top_dev_root_feeds,aqm_top,321be24,7_global_route (stopped),-1055.2,-3367235.5,-1055.2,-301.9,117732,not run,,,top_route.rst
top_routed_views,aqm_top,321be24,7_global_route (stopped),-839.0,-2398372.6,-839.0,-125.9,102097,not run,,,top_route.rst
top_trunk_overshoot,aqm_top,321be24,7_global_route (stopped),-988.3,-3121811.0,-988.3,-71.1,111557,not run,,,top_route.rst
top_trunk_delay,aqm_top,321be24,7_global_route (stopped),-971.2,-1382885.2,-971.2,-104.7,110779,not run,,,top_route.rst
top_column_closed,aqm_top,321be24,7_global_route (stopped),-1008.6,-1523593.4,-1008.6,-124.5,134995,not run,,,top_route.rst
top_partition_capacity,aqm_top,321be24,7_global_route (stopped),-1078.1,-1283225.8,-1078.1,-44.1,120178,not run,,,top_route.rst
slice_rebuild,aqm_slice,45654db,8_final,-133.1,-32598.3,-133.1,-1.5,,0,4637.9,20522,slice_route.rst
slice_v4_all_regfiles,aqm_slice,45654db,8_final,-134.4,-33418.2,-134.4,-2.7,,0,4637.9,20522,slice_route.rst
slice_skew_10,aqm_slice,45654db,7_route (shorts),,,,,,3666,,,slice_route.rst
slice_fixed_port_buffers,aqm_slice,45654db,8_final,-371.0,-99105.9,-371.0,-8.8,,0,4681.9,21175,slice_route.rst
admit_first_route,aqm_admit,c5e590b,7_route (stopped),,,,,,not run,,,admit_route.rst
admit_pins_on_track,aqm_admit,c5e590b,7_route,,,,,,639,,,admit_route.rst
admit_v4_blocked,aqm_admit,c5e590b,8_final,-14.2,-268.3,-14.2,-20.8,,0,5921.4,26944,admit_route.rst
admit_port_buffers_kept,aqm_admit,c5e590b,8_final,-40.5,-4158.4,-40.5,-12.9,,0,5927.9,26889,admit_route.rst
admit_input_leaves_delayed,aqm_admit,c5e590b,8_final,-41.3,-4936.4,-41.3,-13.8,,0,5958.2,27162,admit_route.rst
admit_routed,aqm_admit,c5e590b,8_final,-65.7,-5040.6,-65.7,-13.9,,0,5924.6,26968,admit_route.rst
top_apb_reset_hold,aqm_top,ec8e9b9,5_place,-156.3,-3560.3,-156.3,-6.9,113213,not run,57089.4,39217,top_timing.rst
top_decoder_regions,aqm_top,working tree,5_place,-258.2,-37504.6,-258.2,-8.3,not recorded,not run,57519.0,41986,top_timing.rst
top_bank_gated_loop,aqm_top,d5d8bb0,5_place,-65.1,-975.0,-65.1,-7.2,116532,not run,57210.0,39930,top_timing.rst
top_parity_flag,aqm_top,working tree,5_place,-67.5,-1197.8,-67.5,-6.7,115527,not run,57221.2,40251,top_timing.rst
top_decoder_select,aqm_top,6b95589,5_place,-52.8,-667.1,-52.8,-7.0,123751,not run,57330.6,40973,top_timing.rst
top_ordered_or,aqm_top,working tree,5_place,-105.6,-11867.1,-105.6,-7.9,167809,not run,57528.9,43249,top_timing.rst
top_loop_chain,aqm_top,working tree,5_place,-124.0,-2061.0,-124.0,-6.6,115964,not run,57197.3,40282,top_timing.rst
top_route_baseline,aqm_top,321be24,7_global_route (stopped),-1599.1,-2932369.4,-1599.1,-58.9,274802,not run,,56888,top_route.rst
top_bus_chains,aqm_top,321be24,7_global_route (stopped),-1796.6,-2584969.2,-1796.6,-52.2,161111,not run,,51369,top_route.rst
top_pin_repeaters,aqm_top,321be24,7_global_route (stopped),-1592.2,-1900998.7,-1592.2,-56.2,181276,not run,,54254,top_route.rst
top_wide_channels,aqm_top,321be24,7_global_route (stopped),-342.6,-225277.1,-342.6,-32.8,39223,not run,,40318,top_route.rst
top_region_cut,aqm_top,321be24,7_global_route (stopped),-392.8,-222218.1,-392.8,-23.2,58015,not run,,40318,top_route.rst
top_wide_die,aqm_top,321be24,7_global_route (stopped),-293.3,-35893.9,-293.3,-31.6,11189,not run,,40458,top_route.rst
top_wide_die_capacity,aqm_top,321be24,7_global_route (stopped),-255.9,-24664.7,-255.9,-38.2,4745,not run,,40458,top_route.rst
top_capacity,aqm_top,321be24,7_global_route (stopped),-294.5,-223788.9,-294.5,-24.3,24117,not run,,40442,top_route.rst
top_west_rows_29,aqm_top,321be24,7_global_route (stopped),-905.0,-643825.1,-905.0,-118.8,9931,not run,,41749,top_route.rst
top_west_rows_25,aqm_top,321be24,7_global_route (stopped),-512.5,-323465.9,-512.5,-39.3,9607,not run,,42496,top_route.rst
top_first_pass,aqm_top,bc15501,8_final,-2869.8,-2386475.3,-2869.8,-13.1,10229,439693,60123.4,67682,top_route.rst
slice_scan_ends,aqm_slice,7315c04,7_route (violations),,,,,,55,,,slice_route.rst
slice_west_band,aqm_slice,7315c04,8_final,-186.0,-42713.3,-186.0,-1.1,,0,4667.9,20895,slice_route.rst
admit_rebuilt,aqm_admit,7315c04,8_final,-77.6,-6652.7,-77.6,-2.7,,0,5818.5,25487,admit_route.rst
top_final_abstracts,aqm_top,bc15501,5_place,-48.2,-638.1,-48.2,-9.0,,not run,57657.3,43439,top_timing.rst
top_occupancy_sums,aqm_top,working tree,5_place,-139.7,-3561.7,-139.7,-8.1,,not run,57518.7,42642,top_timing.rst
top_late_select,aqm_top,working tree,5_place,-175.9,-8933.6,-175.9,-8.0,,not run,57575.2,42478,top_timing.rst
top_loop_region,aqm_top,working tree,5_place,-65.5,-2590.1,-65.5,-8.2,,not run,,42184,top_timing.rst
admit_budget_v2,aqm_admit,7315c04,8_final,-15.1,-230.3,-15.1,-9.9,,0,5836.5,25544,admit_route.rst
admit_held_inputs,aqm_admit,7315c04,8_final,-37.4,-3804.7,-37.4,-4.5,,0,5836.0,25968,admit_route.rst
admit_setup_margin,aqm_admit,7315c04,8_final,-62.4,-6850.3,-62.4,-0.3,,0,5836.7,26018,admit_route.rst
admit_pin_leaves,aqm_admit,7315c04,8_final,-58.2,-4194.0,-58.2,-1.3,,0,5856.8,25821,admit_route.rst
place_base_v2,aqm_slice,7315c04,5_place,-14.4,-28.8,-14.4,-10.8,1235,not run,4143.1,14250,placement.rst
place_base_v2,aqm_admit,7315c04,5_place,0.0,0.0,7.7,-10.4,0,not run,5460.0,21365,placement.rst
place_base_v2,aqm_top,7315c04,5_place,-114.5,-8308.9,-114.5,-8.2,150651,not run,57521.0,42463,placement.rst
place_slvt_keep_vt,aqm_slice,7315c04,5_place,-63.6,-2680.4,-63.6,-10.5,1124,not run,4236.7,14701,placement.rst
place_slvt_keep_vt,aqm_admit,7315c04,5_place,-12.8,-47.6,-12.8,-10.5,0,not run,5491.4,21209,placement.rst
place_slvt_keep_vt,aqm_top,7315c04,5_place,-443.9,-184260.6,-443.9,-8.2,174422,not run,58038.4,45215,placement.rst
place_slvt,aqm_slice,7315c04,5_place,0.0,0.0,10.4,-10.8,1651,not run,4086.0,13912,placement.rst
place_slvt,aqm_admit,7315c04,5_place,0.0,0.0,36.3,-10.5,0,not run,5471.9,21601,placement.rst
place_slvt,aqm_top,7315c04,5_place,0.0,0.0,5.0,-11.2,158993,not run,57710.3,45661,placement.rst
slice_slvt,aqm_slice,7315c04,8_final,-392.7,-86839.9,-392.7,-11.9,,0,4618.1,20459,slice_route.rst
slice_hold_cells,aqm_slice,7315c04,8_final,-233.5,-58391.8,-233.5,-15.5,,0,4481.6,19991,slice_route.rst
slice_input_band,aqm_slice,7315c04,7_route (stopped),-1340.6,,-1340.6,,,not run,,,slice_route.rst
slice_kept_ports,aqm_slice,7315c04,8_final,-113.6,-16520.1,-113.6,1.1,,0,4444.1,18778,slice_route.rst
slice_reply_leaves,aqm_slice,7315c04,8_final,-246.7,-39467.2,-246.7,-1.9,,0,4464.5,19005,slice_route.rst
slice_reply_leaves_2,aqm_slice,7315c04,8_final,-87.5,-13936.8,-87.5,-1.3,,0,4449.3,18875,slice_route.rst
admit_hold_cells,aqm_admit,7315c04,8_final,-92.4,-7209.6,-92.4,-1.3,,0,5721.6,25398,admit_route.rst
admit_kept_ports,aqm_admit,7315c04,8_final,-30.4,-1536.1,-30.4,-2.7,,0,5709.4,25224,admit_route.rst
admit_request_leaves,aqm_admit,7315c04,8_final,-52.7,-3483.0,-52.7,0.2,,0,5687.1,24946,admit_route.rst
admit_pin_leaves_2,aqm_admit,7315c04,8_final,-28.4,-2210.9,-28.4,0.6,,0,5702.4,25090,admit_route.rst
troute_base,aqm_top,7315c04,7_global_route (stopped),-392.6,-237413.9,-392.6,-63.5,13215,not run,,44470,top_route.rst
troute_coupling,aqm_top,7315c04,7_global_route (stopped),-422.6,-218621.4,-422.6,-58.2,215882,not run,,,top_route.rst
troute_coupling_routability,aqm_top,7315c04,7_global_route (stopped),-417.5,-238142.2,-417.5,-53.9,172873,not run,,,top_route.rst
troute_bus_hold,aqm_top,7315c04,7_global_route (stopped),-663.3,-236518.6,-663.3,-78.6,23943,not run,,,top_route.rst
troute_channel_blockages,aqm_top,7315c04,7_global_route (stopped),-2416.9,-1723696.5,-2416.9,-127.4,203725,not run,,,top_route.rst
troute_bank_fences_plain,aqm_top,7315c04,7_global_route (stopped),-517.3,-123906.0,-517.3,-30.3,12070,not run,,,top_route.rst
troute_bank_fences,aqm_top,7315c04,7_global_route (stopped),-336.3,-118787.1,-336.3,-56.2,10376,not run,,43750,top_route.rst
troute_central_elbow,aqm_top,7315c04,7_global_route (stopped),-906.7,-786901.3,-906.7,-89.5,76257,not run,,,top_route.rst
troute_north_channels,aqm_top,7315c04,7_global_route (stopped),-474.6,-137785.2,-474.6,-21.8,21631,not run,,,top_route.rst
troute_all_channels,aqm_top,7315c04,7_global_route (stopped),-406.1,-135939.0,-406.1,-41.1,29437,not run,,,top_route.rst
troute_column_blockage,aqm_top,7315c04,7_global_route (stopped),-528.2,-109898.4,-528.2,-22.2,20057,not run,,,top_route.rst
troute_column_mouths,aqm_top,7315c04,7_global_route (stopped),-376.0,-159009.1,-376.0,-14.5,24496,not run,,,top_route.rst
troute_bank0_narrow,aqm_top,7315c04,7_global_route (stopped),-439.8,-226691.0,-439.8,-45.4,9426,not run,,,top_route.rst
troute_central_column,aqm_top,7315c04,7_global_route (stopped),-877.9,-865523.5,-877.9,-81.2,52071,not run,,,top_route.rst
admit_eco,aqm_admit,7315c04,8_final,-14.8,-286.0,-14.8,0.6,,0,5702.4,25090,admit_route.rst
slice_eco,aqm_slice,7315c04,8_final,-80.7,-13657.8,-80.7,-1.3,,0,4449.3,18875,slice_route.rst
top_new_views,aqm_top,7315c04,7_route (gate),-292.8,-59739.3,-292.8,-26.6,9152,not run,,,top_route.rst
slice_eco_inputs,aqm_slice,7315c04,8_final,-80.7,-11627.0,-80.7,-1.3,,0,4449.3,18875,slice_route.rst
slice_edges,aqm_slice,1a4d7ed,8_final,-60.8,-2388.6,-60.8,-2.9,,0,4441.2,18674,slice_route.rst
slice_edges_regs,aqm_slice,1a4d7ed,8_final (withdrawn),-60.5,-2242.1,-60.5,-6.3,,0,4441.2,18674,slice_route.rst
slice_edges_hold,aqm_slice,1a4d7ed,8_final,-60.5,-2242.9,-60.5,-3.5,,0,4441.2,18674,slice_route.rst
admit_top_pins,aqm_admit,7315c04,8_final,-186.4,-10409.2,-186.4,-5.4,,0,5729.4,25383,admit_route.rst
admit_hold_moves,aqm_admit,7315c04,8_final,-202.1,-9983.4,-202.1,-7.2,,0,5703.5,24949,admit_route.rst
admit_request_boxes,aqm_admit,7315c04,8_final,-90.7,-3444.2,-90.7,-3.4,,0,5718.8,25604,admit_route.rst
admit_hold_vt,aqm_admit,7315c04,8_final,-58.0,-2069.5,-58.0,-3.4,,0,5718.8,25604,admit_route.rst
admit_hold_vt_margin,aqm_admit,7315c04,8_final,-58.0,-2271.6,-58.0,-3.4,,0,5718.8,25604,admit_route.rst
admit_hold_vt_reach,aqm_admit,7315c04,8_final,-58.0,-2271.6,-58.0,-3.4,,0,5718.8,25604,admit_route.rst
top_slice_eco_views,aqm_top,7315c04,7_route (gate),-890.1,-657188.5,-890.1,-67.3,18334,not run,,,top_route.rst
top_face_pairs,aqm_top,7315c04,7_route (gate),-1799.2,-807108.7,-1799.2,-38.6,32075,not run,,,top_route.rst
top_column_blockage,aqm_top,7315c04,5_place (failed),,,,,,not run,,,top_route.rst
top_joined_logic,aqm_top,7315c04,7_route (gate),-214.9,-41494.3,-214.9,-2.6,1928,not run,,,top_route.rst
top_west_rows_35,aqm_top,7315c04,7_route (gate),-161.6,-8582.1,-161.6,-23.2,6363,not run,,,top_route.rst
top_spread_repeaters_35,aqm_top,7315c04,7_route (gate),-174.3,-11485.8,-174.3,-1.5,4785,not run,,,top_route.rst
top_spread_repeaters,aqm_top,7315c04,7_route (gate),-364.2,-31915.5,-364.2,-3.6,1487,not run,,,top_route.rst
top_edge_capacity,aqm_top,7315c04,7_route (gate),-234.2,-25902.8,-234.2,-2.8,24,not run,,,top_route.rst
top_close_reachable,aqm_top,7315c04,7_route (gate),-234.2,-25902.8,-234.2,-2.8,24,not run,,,top_route.rst
top_bank_boxes,aqm_top,7315c04,7_route (gate),-262.0,-17088.9,-262.0,-1.1,109,not run,,,top_route.rst
top_west_rows,aqm_top,7315c04,7_route (gate),-145.5,-16285.0,-145.5,-7.9,88,not run,,,top_route.rst
top_column_cut,aqm_top,7315c04,7_route (gate),-163.7,-16048.2,-163.7,-12.9,288,not run,,,top_route.rst
top_repeater_lines,aqm_top,7315c04,7_route (gate),-139.0,-13495.2,-139.0,0.6,9,not run,,,top_route.rst
admit_plain_eco_1,aqm_admit,7315c04,8_final,-90.7,-764.0,-90.7,-6.9,,0,5718.8,25604,admit_route.rst
admit_plain_eco_2,aqm_admit,7315c04,8_final,-38.7,-719.5,-38.7,-6.9,,0,5718.8,25604,admit_route.rst
admit_signoff_reading,aqm_admit,7315c04,8_final,-30.1,-710.6,-30.1,-6.9,,0,5718.8,25604,admit_route.rst
top_central_full,aqm_top,7315c04,7_route (gate),-161.3,-7026.3,-161.3,-18.0,176,not run,,,top_route.rst
top_heavy_pins,aqm_top,7315c04,7_route (gate),-144.9,-12290.9,-144.9,-1.2,13,not run,,,top_route.rst
top_setup_margin,aqm_top,7315c04,7_route (gate),-94.7,-368.9,-94.7,1.7,20,not run,,,top_route.rst
top_setup_margin_150,aqm_top,7315c04,7_route (gate),-108.1,-4296.8,-108.1,-5.4,171,not run,,,top_route.rst
top_setup_margin_200,aqm_top,7315c04,7_route (gate),-212.0,-16954.0,-212.0,-14.7,192,not run,,,top_route.rst
top_tree_repair_routes,aqm_top,7315c04,7_route (gate),-151.7,-4571.2,-151.7,1.9,17,not run,,,top_route.rst
top_tree_repair_zero,aqm_top,7315c04,7_route (gate),-186.9,-7569.1,-186.9,-5.8,76,not run,,,top_route.rst
top_hold_trim,aqm_top,7315c04,7_route (gate),-42.2,-191.6,-42.2,1.7,20,not run,,,top_route.rst
top_routed_floorplan,aqm_top,7315c04,8_final,-65.1,-726.2,-65.1,-8.2,20,160,57527.3,44945,top_route.rst
top_signed_partitions,aqm_top,1a4d7ed,7_route (gate),-37.2,-218.2,-37.2,-6.3,238,not run,,,top_route.rst
top_signed_partitions,aqm_top,1a4d7ed,8_final,-21.3,-31.9,-21.3,-6.0,238,160,57638.7,45560,top_route.rst
top_burn_geometry,aqm_top,7315c04,8_final,-19.5,-19.5,-19.5,-5.4,18,0,57575.8,44133,top_route.rst
top_burn_views,aqm_top,7315c04,8_final,-132.9,-132.9,-132.9,2.7,120,0,57887.3,48747,top_route.rst
top_s6_grid,aqm_top,1a4d7ed,7_route (gate),-134.8,-5396.4,-134.8,-11.8,76,not run,,,top_route.rst
top_s6_channel,aqm_top,1a4d7ed,8_final,-67.0,-3413.2,-67.0,-11.4,54,0,57585.8,46170,top_route.rst
top_s6_turn,aqm_top,1a4d7ed,8_final,-76.8,-1363.7,-76.8,-2.7,19,0,57536.0,45752,top_route.rst
top_s6_cw3_three,aqm_top,1a4d7ed,7_route (gate),-140.2,-4930.1,-140.2,0.7,202,not run,,,top_route.rst
top_s6_repeat,aqm_top,1a4d7ed,8_final,-64.9,-1050.3,-64.9,-1.4,19,0,57548.8,45792,top_route.rst
so_top_s6,aqm_top,1a4d7ed,sign-off,47.7,0,47.7,2.5,19,0,6100.0,45783,top_route.rst
top_s7_admit54,aqm_top,1a4d7ed,7_route (gate),-146.2,-2961.0,-146.2,-8.2,265,not run,,,top_route.rst
top_s7_grid,aqm_top,1a4d7ed,8_final,-378.5,-20570.4,-378.5,-0.2,24,2,57600.0,45744,top_route.rst
top_s7_grid20,aqm_top,1a4d7ed,7_route (gate),-80.7,-4080.8,-80.7,1.3,46,not run,,,top_route.rst
top_s7_nohalo,aqm_top,1a4d7ed,7_route (gate),-105.0,-892.9,-105.0,-8.4,142,not run,,,top_route.rst
top_s7_pitch20,aqm_top,1a4d7ed,7_route (gate),-193.9,-3859.3,-193.9,-14.0,225,not run,,,top_route.rst
top_s7_mesh,aqm_top,1a4d7ed,7_route (gate),-166.4,-1425.1,-166.4,-11.3,40,not run,,,top_route.rst
top_s7_m9,aqm_top,1a4d7ed,8_final,-65.3,-1345.5,-65.3,-6.2,19,0,57549.4,45794,top_route.rst
so_slice_s7,aqm_slice,1a4d7ed,sign-off,7.3,0,7.3,0.7,990,0,2568.6,18666,top_route.rst
so_admit_s7,aqm_admit,1a4d7ed,sign-off,1.2,0,1.2,5.7,none,0,4361.1,25599,top_route.rst
so_top_s7,aqm_top,1a4d7ed,sign-off,48.3,0,48.3,1.0,19,0,6100.7,45785,top_route.rst
top_s8_hold,aqm_top,1a4d7ed,8_final,-64.9,-1321.6,-64.9,-5.8,19,0,57564.8,46055,top_route.rst
so_top_s8_slack,aqm_top,1a4d7ed,sign-off (slack and electrical),48.7,0,48.7,1.1,19,not run,,,top_route.rst
so_slice_s8,aqm_slice,1a4d7ed,sign-off,7.3,0,7.3,0.7,990,0,2568.6,18666,top_route.rst
so_admit_s8,aqm_admit,1a4d7ed,sign-off,1.2,0,1.2,5.7,none,0,4361.1,25599,top_route.rst
so_top_s8,aqm_top,1a4d7ed,sign-off,48.7,0,48.7,1.1,19,0,6116.0,46046,top_route.rst
release_slice_s8,aqm_slice,1a4d7ed,sign-off (release bars),7.3,0,7.3,0.7,990,0,2568.6,18666,release.rst
release_admit_s8,aqm_admit,1a4d7ed,sign-off (release bars),1.2,0,1.2,5.7,none,0,4361.1,25599,release.rst
release_top_s8,aqm_top,1a4d7ed,sign-off (release bars),48.7,0,48.7,1.1,19,0,6116.0,46046,release.rst
budget_v1_slice,aqm_slice,1a4d7ed,8_final,-20.8,-149.6,-20.8,0.4,not read,0,4390.8,18414,flat_timing.rst
budget_v1_admit,aqm_admit,1a4d7ed,8_final,-88.7,-3619.6,-88.7,-20.0,not read,0,5700.2,25400,flat_timing.rst
budget_v1_top_gate,aqm_top,1a4d7ed,7_global_route,-34.4,-40.6,-34.4,-6.7,98,not run,,,flat_timing.rst
budget_v1_top,aqm_top,1a4d7ed,8_final,-51.0,-72.4,-51.0,1.9,98,0,57664.9,45499,flat_timing.rst
so_slice_s11,aqm_slice,dfe181f,sign-off,7.3,0,7.3,0.7,not read,0,2568.6,18666,repair.rst
so_admit_s11a,aqm_admit,dfe181f,sign-off (goals failed: die 9405.4 um2),1.4,0,1.4,7.1,not read,0,4377.3,25211,repair.rst
so_admit_s11,aqm_admit,dfe181f,sign-off,9.9,0,9.9,3.7,not read,0,4473.9,26264,repair.rst
top_s11_tall,aqm_top,dfe181f,7_global_route (stopped),-16.9,-38.4,-16.9,-2.0,90,not run,,,repair.rst
so_top_s11a,aqm_top,dfe181f,sign-off (electrical failed: one slew pin),90.4,0,90.4,3.1,39,0,6110.9,44721,repair.rst
so_top_s11b,aqm_top,dfe181f,sign-off (IR open; own flat hold -0.50 ps),88.4,0,88.4,1.4,39,0,6147.6,45342,repair.rst
so_top_s11c,aqm_top,dfe181f,sign-off (IR open; own flat hold -0.09 ps),88.4,0,88.4,1.4,39,0,6173.2,45774,repair.rst
budget_v1_admit_s11,aqm_admit,dfe181f,8_final,-89.3,-2196.4,-89.3,-0.4,not read,0,5795.3,26754,flat_timing.rst
top_s11,aqm_top,dfe181f,8_final,-16.9,-16.9,-16.9,-11.5,39,0,57657.0,46334,repair.rst
so_top_s11,aqm_top,dfe181f,sign-off,88.4,0,88.4,1.4,39,0,6208.3,46325,repair.rst
budget_v1_top_s11,aqm_top,dfe181f,8_final,39.2,0,39.2,0.5,2683,0,57506.5,43003,flat_timing.rst
top_s12,aqm_top,040c9ac,8_final,-19.7,-32.5,-19.7,4.3,14,0,57465.7,44100,one_bank_refusals.rst
so_slice_s12,aqm_slice,040c9ac,sign-off,7.3,0,7.3,0.7,not read,0,2568.6,18666,one_bank_refusals.rst
so_admit_s12,aqm_admit,040c9ac,sign-off,9.9,0,9.9,3.7,not read,0,4473.9,26264,one_bank_refusals.rst
so_top_s12,aqm_top,040c9ac,sign-off,46.4,0,46.4,4.7,14,0,6017.0,44091,one_bank_refusals.rst
budget_v1_top_s12,aqm_top,040c9ac,8_final,-62.3,-804.8,-62.3,-11.3,3179,0,57659.8,44523,one_bank_refusals.rst
clean_3588202,aqm_top,040c9ac,sign-off,46.4,0,46.4,4.7,14,0,6017.0,44091,clean_checkout.rst
top_s13,aqm_top,040c9ac,8_final,-19.7,-32.5,-19.7,4.3,14,0,57465.7,44100,clean_checkout.rst
so_slice_s13,aqm_slice,040c9ac,sign-off,7.3,0,7.3,0.7,not read,0,2568.6,18666,clean_checkout.rst
so_admit_s13,aqm_admit,040c9ac,sign-off,9.9,0,9.9,3.7,not read,0,4473.9,26264,clean_checkout.rst
so_top_s13,aqm_top,040c9ac,sign-off,46.4,0,46.4,4.7,14,0,6017.0,44091,clean_checkout.rst
