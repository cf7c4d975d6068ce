revision,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
quartzsite_tpf,pdn_m7_vias,pdn,,,,,,
quartzsite_tpf,place_1,place,0.096,0.000,-0.007,0,,7148.5
quartzsite_tpf,place_2_channels_free,place,0.091,0.000,-0.007,0,,7312.6
quartzsite_tpf,place_2_channels_40,place,0.057,0.000,-0.006,0,,7261.0
quartzsite_tpf,place_2,place,0.066,0.000,-0.006,0,,7258.1
quartzsite_tpf,place_3,place,0.056,0.000,-0.007,0,,7261.9
quartzsite_tpf,eco_trial_1,place,0.056,0.000,,,,
quartzsite_tpf,place_density_50,place,0.052,0.000,-0.006,0,,7305.5
quartzsite_tpf,place_density_70,place,0.113,0.000,-0.007,0,,7255.1
quartzsite_tpf,place_density_70_b,place,0.052,0.000,-0.006,0,,7261.1
quartzsite_tpf,place_4,place,0.053,0.000,-0.007,0,,7498.5
quartzsite_tpf,cts_1,cts,0.0325,0.000,0.0098,,,7513.6
quartzsite_tpf,cts_1_hold_at_route,global_route,0.0237,0.000,0.0103,1,,7616.4
quartzsite_tpf,route_1_m6,global_route,0.0229,0.000,0.0104,4,,7625.3
quartzsite_tpf,route_1_m6,route,0.0317,0.000,0.0065,4,0,7625.3
quartzsite_tpf,route_1,global_route,0.0241,0.000,0.0104,0,,7625.6
quartzsite_tpf,route_1,route,0.0310,0.000,0.0068,0,0,7625.6
quartzsite_tpf,pdn_2,route,0.0337,0.000,0.0089,0,0,
quartzsite_tpf,signoff_0,signoff,0.0359,0.000,0.0043,0,8374,7625.6
quartzsite_tpf,signoff_1,signoff,0.0392,0.000,0.0084,0,0,7923.8
quartzsite_tpf,stitch_by_gate,global_route,0.0273,0.000,0.0125,0,,
quartzsite_tpf,stitch_by_gate,route,0.0477,0.000,0.0120,0,0,7745.9
quartzsite_tpf,stitch_gate_walk,global_route,0.0115,0.000,0.0106,4,,
quartzsite_tpf,signoff_2,signoff,0.0580,0.000,0.0118,0,0,7745.9
quartzsite_tpf_eco,eco_1,route,0.0485,0.000,0.0120,0,0,
quartzsite_tpf_eco,eco_1,signoff,0.0579,0.000,0.0118,0,0,7759.1
quartzsite_tpf,mutants_1,bench,,,,,,
quartzsite_tpf,release_1,signoff,0.0580,0.000,0.0118,0,0,7745.9
quartzsite_tpf_eco,release_1,signoff,0.0579,0.000,0.0118,0,0,7759.1
quartzsite_tpf_eco2,eco2_1,route,0.0384,0.000,0.0120,10,0,
quartzsite_tpf_eco2,eco2_1,signoff,,,,,,
quartzsite_tpf_eco2,eco2_2,signoff,0.0505,0.000,0.0118,0,0,7891.8
quartzsite_tpf,release_2,signoff,0.0580,0.000,0.0118,0,0,7745.9
quartzsite_tpf_eco,release_2,signoff,0.0579,0.000,0.0118,0,0,7759.1
quartzsite_tpf_eco2,release_2,signoff,0.0505,0.000,0.0118,0,0,7891.8
quartzsite_tpf,signoff_3,signoff,0.0415,0.000,0.0119,0,0,7806.4
quartzsite_tpf_eco,signoff_3,signoff,0.0419,0.000,0.0119,0,0,7819.7
quartzsite_tpf_eco2,signoff_3,signoff,0.0407,0.000,0.0113,0,0,7952.6
quartzsite_tpf_eco3,eco3_1,route,0.0253,0.000,0.0117,4,0,
quartzsite_tpf_eco3,eco3_2,route,0.0252,0.000,0.0117,4,0,
quartzsite_tpf_eco3,signoff_3,signoff,0.0388,0.000,0.0113,0,0,7952.6
quartzsite_tpf,release_3,signoff,0.0415,0.000,0.0119,0,0,7806.4
quartzsite_tpf_eco,release_3,signoff,0.0419,0.000,0.0119,0,0,7819.7
quartzsite_tpf_eco2,release_3,signoff,0.0407,0.000,0.0113,0,0,7952.6
quartzsite_tpf_eco3,release_3,signoff,0.0388,0.000,0.0113,0,0,7952.6
quartzsite_tpf_1ghz,1ghz_1,place,0.0573,0.000,-0.0036,0,,7822.4
quartzsite_tpf_1ghz,1ghz_1,global_route,0.0177,0.000,0.0110,0,,
quartzsite_tpf_1ghz,1ghz_1,route,0.0205,0.000,0.0115,0,0,
quartzsite_tpf_1ghz,signoff_4,signoff,0.0314,0.000,0.0114,0,0,8010.0
quartzsite_tpf,release_4,signoff,0.0415,0.000,0.0119,0,0,7806.4
quartzsite_tpf_eco,release_4,signoff,0.0419,0.000,0.0119,0,0,7819.7
quartzsite_tpf_eco2,release_4,signoff,0.0407,0.000,0.0113,0,0,7952.6
quartzsite_tpf_eco3,release_4,signoff,0.0388,0.000,0.0113,0,0,7952.6
quartzsite_tpf_1ghz,release_4,signoff,0.0314,0.000,0.0114,0,0,8010.0
quartzsite_tpf_compact,compact_1_chain_under_index,place,0.0515,0.000,0.0018,0,,7765.7
quartzsite_tpf_compact,compact_1_chain_under_index,global_route,0.0498,0.000,0.0101,20,,
quartzsite_tpf_compact,compact_1_chain_by_history,place,0.0816,0.000,-0.0032,0,,7778.5
quartzsite_tpf_compact,compact_1_chain_by_history,global_route,0.0109,0.000,0.0101,0,,
quartzsite_tpf_compact,compact_1_narrow_channels,place,0.0490,0.000,-0.0072,0,,7736.0
quartzsite_tpf_compact,compact_1_narrow_channels,global_route,0.0210,0.000,0.0104,1,,
quartzsite_tpf_compact,compact_2_first,place,0.0816,0.000,-0.0032,0,,7778.5
quartzsite_tpf_compact,compact_2_first,global_route,0.0109,0.000,0.0101,0,,
quartzsite_tpf_compact,compact_2_first,route,0.0517,0.000,0.0098,0,0,
quartzsite_tpf_compact,compact_2_first,signoff,0.0651,0.000,0.0101,0,0,7922.7
quartzsite_tpf_compact,compact_2,place,0.0705,0.000,-0.0033,0,,7789.0
quartzsite_tpf_compact,compact_2,global_route,0.0353,0.000,0.0122,0,,
quartzsite_tpf_compact,compact_2,route,0.0640,0.000,0.0109,0,0,
quartzsite_tpf_compact,compact_2,signoff,0.0813,0.000,0.0090,0,0,8019.2
quartzsite_tpf_compact,compact_3,ir_phases,,,,,,
quartzsite_tpf_compact,release_5,signoff,0.0813,0.000,0.0090,0,0,8019.2
quartzsite_tpf,ir_phase_1,ir_phases,,,,,,
quartzsite_tpf_compact,ir_phase_1,ir_phases,,,,,,
quartzsite_tpf,ir_phase_2 wide_top,detailed_route,0.0286,0.000,0.0108,0,0,
quartzsite_tpf,ir_phase_2 wide_top_dense_m6,detailed_route,0.0294,0.000,0.0103,0,0,
quartzsite_tpf,ir_phase_2 wide_top_dense,detailed_route,0.0536,0.000,0.0120,0,0,
quartzsite_tpf,ir_phase_2 edges_dense,detailed_route,0.0537,0.000,0.0120,0,0,
quartzsite_tpf,ir_phase_3 wide M9,signoff,0.0569,0.000,0.0112,0,37,7796.4
quartzsite_tpf_eco,ir_phase_3 wide M9,signoff,0.0568,0.000,0.0112,0,37,
quartzsite_tpf_1ghz,ir_phase_3,global_route,0.0105,0.000,0.0108,1,,
quartzsite_tpf_1ghz,ir_phase_3 no strip,global_route,0.0207,0.000,0.0106,1,,
quartzsite_tpf_1ghz,ir_phase_3 channels 55,global_route,0.0200,0.000,0.0115,0,,
quartzsite_tpf_1ghz,ir_phase_3 channels 55,detailed_route,0.0385,0.000,0.0115,0,0,
quartzsite_tpf,signoff_5,signoff,0.0574,0.000,0.0114,0,0,7796.2
quartzsite_tpf_eco,signoff_5,signoff,0.0573,0.000,0.0114,0,0,7811.5
quartzsite_tpf_eco2,signoff_5,signoff,0.0491,0.000,0.0114,8,0,7944.0
quartzsite_tpf_eco3,signoff_5,signoff,0.0386,0.000,0.0114,8,0,7944.0
quartzsite_tpf_1ghz,signoff_5,signoff,0.0504,0.000,0.0113,0,0,8001.3
quartzsite_tpf_compact,signoff_5,signoff,0.0793,0.000,0.0092,0,0,7982.6
quartzsite_tpf,release_7,signoff,0.0574,0.000,0.0114,,0,7796.2
quartzsite_tpf_eco,release_7,signoff,0.0573,0.000,0.0114,,0,7811.5
quartzsite_tpf_eco2,release_7,signoff,0.0491,0.000,0.0114,,0,7944.0
quartzsite_tpf_eco3,release_7,signoff,0.0386,0.000,0.0114,,0,7944.0
quartzsite_tpf_1ghz,release_7,signoff,0.0504,0.000,0.0113,,0,8001.3
quartzsite_tpf_compact,release_7,signoff,0.0793,0.000,0.0092,,0,7982.6
quartzsite_tpf,signoff_6,global_route,0.0091,0.000,0.0125,0,,
quartzsite_tpf_1ghz,signoff_6,global_route,0.0205,0.000,0.0111,0,,
quartzsite_tpf_compact,signoff_6,global_route,0.0199,0.000,0.0107,0,,
quartzsite_tpf,signoff_6,signoff,0.0531,0.000,0.0104,,0,7852.8
quartzsite_tpf_eco,signoff_6,signoff,0.0531,0.000,0.0106,,0,7856.9
quartzsite_tpf_eco2,signoff_6,signoff,0.0531,0.000,0.0102,,0,7992.1
quartzsite_tpf_eco3,signoff_6,signoff,0.0531,0.000,0.0102,,0,7992.1
quartzsite_tpf_1ghz,signoff_6,signoff,0.0442,0.000,0.0085,,0,8037.5
quartzsite_tpf_compact,signoff_6,signoff,0.0685,0.000,0.0075,,0,8014.1
quartzsite_tpf,release_8,signoff,0.0531,0.000,0.0104,,0,7852.8
quartzsite_tpf_eco,release_8,signoff,0.0531,0.000,0.0106,,0,7856.9
quartzsite_tpf_eco2,release_8,signoff,0.0531,0.000,0.0102,,0,7992.1
quartzsite_tpf_eco3,release_8,signoff,0.0531,0.000,0.0102,,0,7992.1
quartzsite_tpf_1ghz,release_8,signoff,0.0442,0.000,0.0085,,0,8037.5
quartzsite_tpf_compact,release_8,signoff,0.0685,0.000,0.0075,,0,8014.1
