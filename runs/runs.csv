level,run,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2
rssi_lane,lane_a,3_place,-0.313,-2.252,-0.638,0,,643382
rssi_lane,lane_a,4_cts,1.094,0.000,0.214,,,657300
rssi_lane,lane_b,3_place,-0.321,-2.334,-0.628,0,,643245
rssi_lane,lane_b,4_cts,0.918,0.000,0.236,,,654553
rssi_lane,lane_b,5_1_grt,1.11,0.00,0.10,0,,653979
rssi_lane,lane_b,5_2_route,,,,0,0,654056
rssi_lane,lane_b,6_final,1.115,0.000,0.072,0,0,654056
rssi_lane,lane_b_signoff1,signoff,1.040,0.000,0.080,0,0,654056
rssi_mapper,top_1,3_place,-6.810,-6561.714,-0.619,7056,,
rssi_mapper,top_2,3_place,0.678,0.000,-0.379,167426,,
rssi_mapper,top_3,3_place,0.631,0.000,-0.565,3999,,
rssi_mapper,top_4,3_place,0.308,0.000,-0.602,4858,,
rssi_mapper,top_5,3_place,0.568,0.000,-0.618,2124,,
rssi_mapper,top_6,3_place,0.599,0.000,-0.583,4973,,
rssi_mapper,top_7,3_place,0.464,0.000,-0.583,4782,,
rssi_mapper,top_8,3_place,0.568,0.000,-0.618,443,,2090723
rssi_mapper,top_8,4_cts,0.502,0.000,0.199,,,2108091
rssi_mapper,top_8,5_1_grt,0.391,0.000,0.085,511,,2133048
rssi_mapper,top_8,5_2_route,,,,511,0,2133173
rssi_mapper,top_8,6_final,0.083,0.000,0.060,511,0,2133173
rssi_lane,lane_b_signoff2,signoff,1.040,0.000,0.080,0,0,654056
rssi_mapper,top_9,3_place,0.510,0.000,-0.669,6664,,2100757
rssi_mapper,top_9,4_cts,0.518,0.000,0.244,,,2117517
rssi_mapper,top_9,5_1_grt,0.592,0.000,0.130,10779,,2138458
rssi_mapper,top_10,3_place,-1.617,-313.213,-0.369,24667,,
rssi_mapper,top_8_signoff1,signoff,0.083,0.000,0.060,,,2133173
rssi_mapper,top_11,3_place,0.594,0.000,-0.583,222,,2088418
rssi_mapper,top_11,4_cts,0.100,0.000,0.221,,,2107716
rssi_mapper,top_11,5_1_grt,0.168,0.000,0.102,214,,2125089
rssi_mapper,top_11,5_2_route,,,,214,0,2125182
rssi_mapper,top_12,3_place,0.545,0.000,-0.582,176,,2088094
rssi_mapper,top_12,4_cts,0.437,0.000,0.205,,,2106100
rssi_mapper,top_12,5_1_grt,0.415,0.000,0.102,269,,2127267
rssi_mapper,top_12,5_2_route,,,,269,0,2127305
rssi_mapper,top_12,6_final,0.111,0.000,0.052,269,0,2127305
rssi_lane,lane_c,3_place,0.063,0.000,-0.655,6,,642324
rssi_lane,lane_c,4_cts,1.137,0.000,0.230,,,653520
rssi_lane,lane_c_signoff,signoff,1.156,0.000,0.047,0,0,653961
rssi_mapper,top_eco,7_eco,0.491,0.000,0.056,,0,2127378
rssi_mapper,top_13,6_final,0.586,0.000,0.051,269,0,2127342
rssi_mapper,top_13_signoff2,signoff,0.056,0.000,0.056,,0,
rssi_mapper,top_14,3_place,0.367,0.000,-0.640,163,,2102945
rssi_mapper,top_14,4_cts,0.116,0.000,0.163,,,2118752
rssi_mapper,top_14,5_1_grt,0.104,0.000,0.162,1229,,2148613
rssi_mapper,top_14,6_final,0.064,0.000,0.018,1229,0,2148856
rssi_mapper,top_14_timing,signoff,0.059,0.000,0.021,,,
rssi_lane,release_1_0,signoff,1.156,0.000,0.047,,0,
rssi_mapper,release_1_0,signoff,0.059,0.000,0.021,1229,0,2148856
rssi_lane,lane_d,signoff,0.532,0.000,0.043,10,0,
rssi_mapper,top_15,5_1_grt,,,,2107,0,
rssi_mapper,top_16,5_1_grt,0.033,0.000,0.237,1844,0,
rssi_mapper,top_16,signoff,0.176,0.000,0.056,1844,0,
rssi_lane,release_1_1,signoff,0.532,0.000,0.043,,0,
rssi_mapper,release_1_1,signoff,0.176,0.000,0.056,1844,0,
rssi_mapper,top_17,5_1_grt,0.079,0.000,-0.021,2016,,
rssi_mapper,top_17,6_final,0.178,0.000,0.044,2016,0,
rssi_lane,release_1_2,signoff,0.532,0.000,0.043,,0,
rssi_mapper,release_1_2,signoff,0.254,0.000,0.037,2141,0,
rssi_mapper,top_18,5_1_grt,0.152,0.000,0.128,1263,,
rssi_mapper,top_18,6_final,0.099,0.000,0.026,1263,0,
rssi_lane,release_1_3,signoff,0.532,0.000,0.043,,0,
rssi_mapper,release_1_3,signoff,0.152,0.000,0.030,1263,0,
rssi_mapper,top_19,4_cts,0.480,0.000,0.178,,,
rssi_mapper,top_19,5_1_grt,0.167,0.000,0.048,1814,,
rssi_mapper,top_19,6_final,0.346,0.000,0.069,1814,0,
rssi_lane,release_1_4,signoff,0.532,0.000,0.043,,0,
rssi_mapper,release_1_4,signoff,0.351,0.000,0.062,1814,0,
rssi_mapper,top_20_b1,5_1_grt,-1.278,-54.248,,2999,,
rssi_mapper,top_20_b2,5_1_grt,0.110,0.000,0.198,3857,,
rssi_mapper,top_20_b3,5_1_grt,0.587,0.000,0.160,2384,,
rssi_mapper,top_20_b3,6_final,0.264,0.000,-0.013,2384,0,
rssi_mapper,top_20_a,5_1_grt,0.278,0.000,0.115,1885,,
rssi_mapper,top_20_a,6_final,0.280,0.000,0.101,1885,0,
rssi_mapper,top_20_b4,5_1_grt,-0.394,,0.072,3043,,
rssi_mapper,top_20_b5,5_1_grt,0.162,0.000,0.135,1337,,
rssi_mapper,top_20_b5,6_final,0.337,0.000,0.011,1337,0,
rssi_mapper,top_20_v4,6_final,0.263,0.000,0.038,1254,0,
rssi_lane,release_1_5,signoff,0.524,0.000,0.029,,0,
rssi_mapper,release_1_5,signoff,0.350,0.000,0.033,1254,0,
rssi_mapper,top_22,6_final,0.264,0.000,0.038,,0,
rssi_mapper,top_23,6_final,0.264,0.000,0.102,,0,
rssi_lane,signoff_c2e52b2,signoff,0.524,0.000,0.029,,0,
rssi_mapper,signoff_c2e52b2,signoff,0.350,0.000,0.033,,0,
rssi_lane,release_1_5_1,signoff,0.524,0.000,0.029,,0,
rssi_mapper,release_1_5_1,signoff,0.350,0.000,0.086,1254,0,
rssi_lane,lane_e,6_final,0.200,0.000,0.036,,0,660656
rssi_lane,lane_e,signoff_trial,0.254,0.000,0.036,,,
rssi_mapper,top_24,4_cts,0.286,0.000,0.215,,,
rssi_mapper,top_24,5_1_grt,0.066,0.000,0.121,2492,,
rssi_mapper,top_24,6_final,0.289,0.000,0.111,,0,
rssi_mapper,top_24,signoff_trial,0.370,0.000,0.094,,,
rssi_lane,release_1_6,signoff,0.254,0.000,0.036,,0,
rssi_mapper,release_1_6,signoff,0.370,0.000,0.094,2492,0,
rssi_mapper,top_25a,5_1_grt,0.111,0.000,0.111,3956,,
rssi_mapper,top_25b,5_1_grt,-0.037,-0.059,0.056,3560,,
rssi_mapper,top_25,3_place,0.574,0.000,,285,,
rssi_mapper,top_25,4_cts,0.085,0.000,0.221,,,
rssi_mapper,top_25,5_1_grt,-0.224,-0.375,0.103,2318,,
rssi_mapper,top_25,6_final,0.201,0.000,0.105,,0,
rssi_mapper,top_25,signoff_trial,0.268,0.000,0.093,,,
rssi_lane,release_1_7,signoff,0.254,0.000,0.036,,0,
rssi_mapper,release_1_7,signoff,0.268,0.000,0.093,2318,0,
