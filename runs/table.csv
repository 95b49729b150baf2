run,level,stage,wns_ns,worst_slack_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,commit,utilization_pct,slvt_pct
walker_placement first run,dfa_walker,3_place,0.000,0.000,0.000,0.006,n/a,n/a,4062.8,25162,330829f,,
walker_placement walker_id budget,dfa_walker,3_place,0.000,0.037,0.000,0.007,n/a,n/a,4072.7,25266,c385be3,,
front_placement first run,dfa_front,3_place,0.000,0.225,0.000,-0.006,n/a,n/a,4423.8,27493,b3b6de6,,
abc_mapping speed script,dfa_walker,3_place,0.000,0.154,0.000,0.004,n/a,n/a,4206.5,26385,b3b6de6,,
abc_mapping area script,dfa_walker,3_place,0.000,0.124,0.000,0.001,n/a,n/a,4268.2,28104,b3b6de6,,
abc_mapping adder map,dfa_walker,3_place,0.000,0.165,0.000,0.004,n/a,n/a,4173.0,26345,b3b6de6,,
ci_place clean clone,dfa_walker,3_1_global_place,0.000,0.037,0.000,0.004,n/a,n/a,4134.3,26038,b3b6de6,,
check_floorplan_fault,dfa_walker,3_1_global_place,,,,,n/a,n/a,,,c385be3,,
walker_placement scan_en buffered,dfa_walker,3_place,0.000,0.158,0.000,0.023,n/a,n/a,4351.4,27281,8222000,54.5,0.0
front_placement scan_en buffered,dfa_front,3_place,0.000,0.179,0.000,0.013,n/a,n/a,4548.0,28549,8222000,53.8,0.0
top_synthesis working copy,dfa_top,synth,,,,,n/a,n/a,,29136,b3b6de6,,
walker_clock_tree trial,dfa_walker,4_cts,0.000,0.129,0.000,0.010,n/a,n/a,4654.4,28932,e6682df,,
global_route_trial,dfa_walker,global route (not finished),,,,,not converged in 20 min,n/a,,,8222000,,
global_route_trial,dfa_front,global route (not finished),,,,,not converged in 20 min,n/a,,,8222000,,
contexts_placement CONTEXTS 6,dfa_walker,3_place,0.000,0.115,0.000,0.022,n/a,n/a,3523.2,22363,40e3a9e,53.7,0.0
contexts_placement CONTEXTS 6,dfa_front,3_place,0.000,0.209,0.000,0.016,n/a,n/a,4345.8,27381,40e3a9e,53.6,0.0
walker_routability first floorplan,dfa_walker,global route trial (5 iterations),,,,,27771,n/a,3523.2,22363,40e3a9e,53.7,0.0
walker_routability pairs back to back,dfa_walker,global route trial (30 iterations),,,,,33531,n/a,3442.1,22079,40e3a9e,53.1,0.0
walker_routability channels blocked,dfa_walker,global route trial (3 iterations),0.000,0.005,0.000,0.013,38712,n/a,3442.1,22039,40e3a9e,53.1,0.0
front_routability first floorplan,dfa_front,global route trial (5 iterations),,,,,23898,n/a,4345.8,27381,40e3a9e,53.6,0.0
front_routability stacked SRAMs,dfa_front,global route trial (30 iterations),0.000,0.002,0.000,0.013,1228,n/a,4354.6,27435,40e3a9e,53.6,0.0
front_routability stacked SRAMs,dfa_front,4_cts,-0.049,-0.049,-0.049,0.015,n/a,n/a,5079.7,33386,40e3a9e,58.7,0.1
top_placement first working copy,dfa_top,3_place,0.000,0.046,0.000,0.040,n/a,n/a,4506.7,30487,e8208d6,53.1,0.1
top_placement second working copy,dfa_top,3_place,0.000,0.089,0.000,0.040,n/a,n/a,4018.9,22512,5cb5b80,52.9,0.1
top_placement constraint fixes,dfa_top,3_place,0.000,0.089,0.000,0.021,n/a,n/a,4018.9,22512,29374ed,52.9,0.1
top_placement chain order,dfa_top,3_place,0.000,0.089,0.000,0.021,n/a,n/a,4016.2,22494,d736015,52.9,0.1
front_routability after the tree,dfa_front,global route from 4_cts (stopped at 28 min),,,,,not converged after 153 iterations,n/a,5079.7,33386,c28a5b6,58.7,0.1
top_placement clock trunk trial,dfa_top,4_cts (detailed placement failed),,,,,n/a,n/a,,,909eaba,,
top_placement third working copy,dfa_top,3_place,0.000,0.001,0.000,0.016,n/a,n/a,4056.1,22763,c657187,53.0,0.4
walker_placement one-register link,dfa_walker,3_place,0.000,0.031,0.000,0.011,n/a,n/a,3445.1,22063,031cfc8,53.1,0.0
walker_routability density 0.60,dfa_walker,3_place route trial,0.000,0.032,0.000,0.017,35585,n/a,3441.1,22037,d09cfa8,53.0,0.0
walker_routability density 0.70,dfa_walker,3_place route trial,0.000,0.037,0.000,0.020,35502,n/a,3441.9,22040,d09cfa8,53.1,0.0
walker_routability pairs at both ends,dfa_walker,3_place route trial,0.000,0.003,0.000,0.011,17751,n/a,3419.6,21930,d09cfa8,53.0,0.0
walker_routability context fences,dfa_walker,3_place route trial,0.000,0.011,0.000,0.014,47818,n/a,3395.6,22277,d09cfa8,52.9,0.0
walker_routability rows removed below the band,dfa_walker,3_place route trial,0.000,0.000,0.000,0.014,17883,n/a,3403.4,21879,d09cfa8,52.8,0.0
walker_routability 18 um channels,dfa_walker,3_place route trial,0.000,0.007,0.000,0.013,21109,n/a,3405.3,21900,d09cfa8,52.8,0.0
walker_routability reserves 0.15 and 0.05,dfa_walker,3_place route trial,0.000,0.000,0.000,0.014,3522,n/a,3403.4,21879,d09cfa8,52.8,0.0
walker_routability channel buffers,dfa_walker,3_place route trial,0.000,0.000,0.000,0.014,2622,n/a,3449.5,22510,b76dfa9,53.0,0.0
walker_routability clock tree,dfa_walker,4_cts,0.000,0.004,0.000,0.015,n/a,n/a,3753.4,24219,b76dfa9,54.7,0.0
walker_routability global route after the tree,dfa_walker,5_1_global_route,,,,,3575,n/a,,,27a9785,,
front_routability chains reordered by leaf,dfa_front,4_cts,-0.011,-0.011,-0.011,0.015,n/a,n/a,4773.5,30351,d5ec67c,56.5,0.1
front_routability SRAM clocks early,dfa_front,4_cts,-0.008,-0.008,-0.008,0.015,n/a,n/a,4702.4,29655,d5ec67c,56.0,0.1
front_routability reserves 0.15 and 0.05,dfa_front,5_1_global_route,0.000,0.001,0.000,0.018,0,n/a,4708.2,29694,2a157a9,56.1,0.1
walker_routability first pass to GDS,dfa_walker,final (7 detailed-routing rounds),-0.119,-0.119,,0.006,3575,44861,3753.4,24219,2a157a9,54.7,0.0
front_routability first pass to GDS,dfa_front,final (6 detailed-routing rounds),0.000,0.089,0.000,-0.026,0,40879,4708.2,29694,2a157a9,56.1,0.1
top_placement early run on partition trees,dfa_top,5_1_global_route,-0.173,-0.173,-14.307,-0.137,71,19697 after one round,4614.7,26262,3cf3265,89.3,0.6
second_pass walker global route,dfa_walker,5_1_global_route,-0.002,-0.002,-0.002,0.020,1234 congested gcells,n/a,3751.2,24245,96e7b37,55.7,0.0
second_pass walker to GDS,dfa_walker,final (6 detailed-routing rounds),-0.059,-0.059,,0.000,1234 congested gcells,15158,3751.2,24245,04cd992,55.7,0.0
second_pass front global route,dfa_front,5_1_global_route,-0.039,-0.039,-0.112,0.028,0,n/a,4711.0,29637,04cd992,56.4,0.2
second_pass front to GDS,dfa_front,final (5 detailed-routing rounds),-0.040,-0.040,,0.002,0,33565,4711.0,29637,04cd992,56.4,0.2
second_pass top global route,dfa_top,5_1_global_route,-0.528,-0.528,-110.228,-0.099,1027 congested gcells,n/a,4623.9,26119,99ac4c1,54.75,0.6
second_pass top to GDS,dfa_top,final (8 detailed-routing rounds),-0.666,-0.666,-132.725,-0.139,1027 congested gcells,1,4623.9,26119,99ac4c1,54.75,0.6
top_third_pass global route,dfa_top,5_1_global_route,-0.026,-0.026,-0.998,0.003,0,n/a,4558.5,25830,bb7a588,,0.9
top_third_pass before the ECO (sign-off timing),dfa_top,5_2_route (8 detailed-routing rounds),-0.047,-0.047,-5.354,-0.033,0,0,4558.5,25830,bb7a588,,0.9
top_third_pass timing ECO to GDS,dfa_top,final (ECO and 8 detailed-routing rounds),-0.038,-0.038,-1.167,0.001,0,0,4580.6,26029,e1fa669,57.71,1.2
top_third_pass second ECO with 50 ps setup margin and sizing only (not kept; flat setup -52.5 ps),dfa_top,final (ECO and 8 detailed-routing rounds),-0.022,-0.022,-0.165,0.001,0,n/a,4583.6,26029,e1fa669,,1.4
scan_links old chain order (baseline),dfa_top,3_place,0.000,0.001,0.000,0.021,n/a,n/a,4013.7,22596,5aa7ed5,,0.5
scan_links partition links in the RTL,dfa_top,3_place,0.000,0.000,0.000,0.040,n/a,n/a,4011.0,22594,332abdc,,0.5
partition_routing walker pair registers and decode in each context,dfa_walker,3_place route trial,0.000,0.008,0.000,0.013,2953,n/a,4062.1,28202,67f7ac0,57.4,0.0
partition_routing walker channels open to global placement,dfa_walker,3_place route trial,0.000,0.005,0.000,0.007,14444,n/a,4090.8,28299,67f7ac0,57.6,0.0
partition_routing walker rows above the class map removed,dfa_walker,3_place route trial,0.000,0.001,0.000,0.013,0,n/a,4036.9,28029,028a662,57.3,0.0
partition_routing walker after the tree,dfa_walker,5_1_global_route,0.000,0.002,0.000,0.015,59,n/a,4348.1,29791,64a1ad3,59.0,0.0
partition_routing front split gather,dfa_front,3_place route trial,-0.056,-0.056,-0.111,0.011,0,n/a,4392.3,27217,0eae8e5,54.1,0.3
partition_routing front hdr_valid budget of its own,dfa_front,5_1_global_route,0.000,0.001,0.000,0.015,96,n/a,4706.6,29105,c3fbb5e,56.4,0.1
partition_routing front soft blockage north of the stack,dfa_front,5_1_global_route,0.000,0.004,0.000,0.015,256,n/a,4714.7,29183,c3fbb5e,56.4,0.1
partition_routing walker detailed route to round 14 and sign-off,dfa_walker,final (14 detailed-routing rounds),-0.204,-0.204,-5.097,-0.026,59,156,4386.1,29994,319d47b,81.5,0.1
release_1_0 walker,dfa_walker,3_place,0.000,0.014,0.000,0.013,n/a,n/a,4037.3,28033,004cadc,57.3,0.0
release_1_0 walker,dfa_walker,4_cts,0.000,0.002,0.000,0.015,n/a,n/a,4348.3,29792,004cadc,59.0,0.0
release_1_0 walker,dfa_walker,5_1_global_route,-0.050,-0.050,-0.283,0.006,63,n/a,4388.6,30017,004cadc,59.3,0.1
release_1_0 walker,dfa_walker,final (detailed routing to round 14),-0.063,-0.063,-0.537,-0.033,n/a,198,4388.6,30017,004cadc,81.5,0.1
release_1_0 front,dfa_front,3_place,0.000,0.001,0.000,0.011,n/a,n/a,4391.4,27211,004cadc,54.1,0.0
release_1_0 front,dfa_front,4_cts,0.000,0.001,0.000,0.015,n/a,n/a,4705.8,29098,004cadc,56.4,0.1
release_1_0 front,dfa_front,5_1_global_route,0.000,0.001,0.000,0.012,115,n/a,4720.1,29183,004cadc,56.5,0.1
release_1_0 front,dfa_front,final (detailed routing to round 17),-0.010,-0.010,-0.032,-0.018,n/a,1280,4720.1,29183,004cadc,97.1,0.1
partition_routing walker routing repair of the named nets,dfa_walker,5_3_repair (rounds 0 to 10),n/a,n/a,n/a,n/a,n/a,191,4386.1,29994,975a135,81.5,0.1
partition_routing walker contexts seeded in columns (trial not in the flow),dfa_walker,5_1_global_route,-0.009,-0.009,-0.022,-0.001,17,n/a,4395.8,30367,trial,59.3,0.0
release_1_0 top,dfa_top,3_place,0.000,0.000,0.000,0.040,n/a,n/a,4010.9,22594,b67df05,88.4,0.5
release_1_0 top,dfa_top,4_cts,0.000,0.000,0.000,0.015,n/a,n/a,4494.9,25359,b67df05,88.8,0.8
release_1_0 top,dfa_top,5_1_global_route,0.000,0.012,0.000,0.018,0,n/a,4524.2,25541,b67df05,88.9,0.9
release_1_0 top,dfa_top,before the timing ECO,-0.102,-0.102,-18.696,-0.008,n/a,n/a,4524.2,25541,b67df05,88.9,0.9
release_1_0 top,dfa_top,final (after the timing ECO),-0.013,-0.013,-0.078,-0.005,n/a,2,4527.5,25557,b67df05,96.5,1.1
gate_trees walker,dfa_walker,3_place,0.000,0.008,0.000,0.013,n/a,n/a,4037.3,28032,1e3a599,57.3,0.0
gate_trees walker,dfa_walker,4_cts,0.000,0.008,0.000,0.015,n/a,n/a,4208.0,29125,1e3a599,58.2,0.0
gate_trees walker,dfa_walker,5_1_global_route,-0.021,-0.021,-0.029,-0.019,22,n/a,4246.9,29349,1e3a599,58.4,0.2
gate_trees walker,dfa_walker,6_final,-0.027,-0.027,-0.095,-0.078,n/a,161,4246.9,29349,1e3a599,81.5,0.2
gate_trees walker column,dfa_walker,3_place,0.000,0.011,0.000,0.014,n/a,n/a,4036.8,28026,e3d1851,57.3,0.0
gate_trees walker column,dfa_walker,4_cts,0.000,0.001,0.000,0.015,n/a,n/a,4211.3,29142,e3d1851,58.2,0.0
gate_trees walker column,dfa_walker,5_1_global_route,-0.041,-0.041,-0.105,0.035,0,n/a,4229.0,29237,e3d1851,58.3,0.0
gate_trees walker column,dfa_walker,6_final,-0.048,-0.048,-0.309,0.005,n/a,87,4229.0,29237,e3d1851,81.5,0.0
gate_trees front,dfa_front,3_place,0.000,0.001,0.000,0.011,n/a,n/a,4391.4,27211,1e3a599,54.1,0.0
gate_trees front,dfa_front,4_cts,0.000,0.002,0.000,0.015,n/a,n/a,4610.7,28609,1e3a599,55.7,0.1
gate_trees front,dfa_front,5_1_global_route,-0.075,-0.075,-0.134,0.018,60,n/a,4623.2,28677,1e3a599,55.8,0.1
gate_trees front,dfa_front,6_final,-0.094,-0.094,-0.262,-0.008,n/a,557,4623.2,28677,1e3a599,97.1,0.1
gate_trees front corner,dfa_front,3_place,0.000,0.005,0.000,0.010,n/a,n/a,4390.3,27197,ae62273,54.1,0.0
gate_trees front corner,dfa_front,4_cts,0.000,0.003,0.000,0.015,n/a,n/a,4614.3,28635,ae62273,55.7,0.1
gate_trees front corner,dfa_front,5_1_global_route,-0.028,-0.028,-0.043,-0.006,0,n/a,4623.2,28729,ae62273,55.8,0.1
gate_trees front corner,dfa_front,6_final,-0.036,-0.036,-0.144,-0.039,n/a,15,4623.2,28729,ae62273,97.1,0.1
gate_trees top,dfa_top,3_place,0.000,0.000,0.000,0.040,n/a,n/a,4010.9,22594,e3d1851,88.4,0.5
gate_trees top,dfa_top,4_cts,0.000,0.000,0.000,0.015,n/a,n/a,4280.5,24244,e3d1851,88.6,0.9
gate_trees top,dfa_top,5_1_global_route,0.000,0.013,0.000,0.007,0,n/a,4311.1,24433,e3d1851,88.7,1.3
gate_trees top,dfa_top,before the timing ECO,-0.013,-0.013,-0.013,-0.023,n/a,0,4311.1,24433,e3d1851,88.7,1.3
gate_trees top,dfa_top,final (after the timing ECO),-0.013,-0.013,-0.091,0.008,n/a,0,4516.2,26452,e3d1851,96.5,1.2
eco top C,dfa_top,3_place,0.000,0.000,0.000,0.040,n/a,n/a,4010.9,22594,3c0c453,88.4,0.5
eco top C,dfa_top,4_cts,0.000,0.001,0.000,0.015,n/a,n/a,4283.3,24272,3c0c453,88.6,0.9
eco top C,dfa_top,5_1_global_route,-0.002,-0.002,-0.013,0.014,0,n/a,4309.0,24399,3c0c453,88.7,0.9
eco top C,dfa_top,before the timing ECO,-0.054,-0.054,-8.460,-0.013,n/a,0,4309.0,24399,3c0c453,88.7,0.9
eco top C,dfa_top,final (after the timing ECO),-0.046,-0.046,-1.598,-0.013,n/a,5,4492.4,26184,3c0c453,96.5,1.1
eco top D,dfa_top,3_place,0.000,0.047,0.000,0.040,n/a,n/a,4016.6,22519,c81e63c,88.4,0.2
eco top D,dfa_top,4_cts,0.000,0.004,0.000,0.015,n/a,n/a,4298.0,24295,c81e63c,88.6,0.2
eco top D,dfa_top,5_1_global_route,-0.089,-0.089,-0.399,-0.035,0,n/a,4321.0,24480,c81e63c,88.7,0.2
eco top D,dfa_top,before the timing ECO,-0.164,-0.164,-1.753,-0.059,n/a,0,4321.0,24480,c81e63c,88.7,0.2
eco top D,dfa_top,final (after the timing ECO),-0.135,-0.135,-2.227,-0.005,n/a,0,4542.0,26654,c81e63c,96.5,1.1
eco top E,dfa_top,3_place,0.000,0.099,0.000,0.040,n/a,n/a,4053.6,22768,a0ea81e,88.4,0.2
eco top E,dfa_top,4_cts,0.000,0.038,0.000,0.015,n/a,n/a,4340.4,24597,a0ea81e,88.7,0.2
eco top E,dfa_top,5_1_global_route,0.000,0.032,0.000,0.017,0,n/a,4362.4,24716,a0ea81e,88.7,0.2
eco top E,dfa_top,before the timing ECO,0.000,0.023,0.000,-0.031,n/a,0,4362.4,24716,a0ea81e,88.7,0.2
eco top E,dfa_top,final (after the timing ECO),-0.020,-0.020,-0.039,0.009,n/a,0,4576.9,26838,a0ea81e,96.5,0.5
eco walker,dfa_walker,before the timing ECO,-0.048,-0.048,-0.309,0.005,n/a,87,4229.0,29237,a0ea81e,58.3,0.0
eco walker,dfa_walker,final (after the timing ECO),-0.067,-0.067,-0.086,0.013,n/a,63,4242.5,29390,a0ea81e,81.5,0.4
eco front trial,dfa_front,before the timing ECO,-0.036,-0.036,-0.144,-0.039,n/a,15,4623.2,28729,a0ea81e,55.8,0.1
eco front trial,dfa_front,final (after the timing ECO),-0.043,-0.043,-0.265,-0.008,n/a,60,4641.5,28919,a0ea81e,97.1,0.3
eco top F,dfa_top,3_place,0.000,0.099,0.000,0.040,n/a,n/a,4053.6,22768,855fc70,88.4,0.2
eco top F,dfa_top,4_cts,0.000,0.041,0.000,0.015,n/a,n/a,4341.6,24609,855fc70,88.7,0.2
eco top F,dfa_top,5_1_global_route,0.000,0.034,0.000,0.007,0,n/a,4359.8,24707,855fc70,88.7,0.2
eco top F,dfa_top,before the timing ECO,-0.012,-0.012,-0.012,-0.033,n/a,0,4359.8,24707,855fc70,88.7,0.2
eco top F,dfa_top,final (after the timing ECO),-0.136,-0.136,-0.337,0.004,n/a,0,4577.0,26858,855fc70,96.5,0.5
eco top G,dfa_top,3_place,0.000,0.099,0.000,0.040,n/a,n/a,4053.6,22768,bc2960b,88.4,0.2
eco top G,dfa_top,4_cts,0.000,0.021,0.000,0.015,n/a,n/a,4341.2,24605,bc2960b,88.7,0.2
eco top G,dfa_top,5_1_global_route,0.000,0.040,0.000,-0.014,0,n/a,4363.3,24710,bc2960b,88.7,0.2
eco top G,dfa_top,before the timing ECO,0.000,0.021,0.000,-0.044,n/a,0,4363.3,24710,bc2960b,88.7,0.2
eco top G,dfa_top,final (after the timing ECO),0.000,0.040,0.000,-0.009,n/a,0,4586.3,26800,bc2960b,96.5,0.2
eco walker G,dfa_walker,final (after the timing ECO),-0.090,-0.090,-0.095,0.006,n/a,56,4249.3,29376,bc2960b,81.5,0.1
eco front trial G,dfa_front,before the timing ECO,-0.036,-0.036,-0.144,-0.039,n/a,15,4623.2,28729,bc2960b,55.8,0.1
eco front trial G,dfa_front,final (after the timing ECO),-0.084,-0.084,-0.143,0.009,n/a,36,4644.1,28904,bc2960b,97.1,0.1
eco top H trial,dfa_top,before the timing ECO,0.000,0.021,0.000,-0.044,n/a,0,4363.3,24710,8521ff7,88.7,0.2
eco top H trial,dfa_top,final (after the timing ECO),0.000,0.044,0.000,-0.017,n/a,0,4689.0,27453,8521ff7,96.5,0.2
eco walker J,dfa_walker,after the timing ECO,-0.061,-0.061,-0.378,-0.009,n/a,171,4281.1,29572,c62705d,58.6,0.1
eco walker J,dfa_walker,final (after the threshold swap),-0.012,-0.012,-0.015,-0.009,n/a,171,4281.1,29572,c62705d,81.5,0.4
eco front J,dfa_front,3_place,0.000,0.005,0.000,0.010,n/a,n/a,4390.3,27197,c62705d,54.1,0.0
eco front J,dfa_front,4_cts,0.000,0.003,0.000,0.015,n/a,n/a,4614.2,28634,c62705d,55.7,0.1
eco front J,dfa_front,5_1_global_route,-0.005,-0.005,-0.005,-0.023,0,n/a,4620.5,28685,c62705d,55.8,0.1
eco front J,dfa_front,before the timing ECO,-0.015,-0.015,-0.060,-0.053,n/a,2,4620.5,28685,c62705d,55.8,0.1
eco front J,dfa_front,after the timing ECO,-0.040,-0.040,-0.082,0.005,n/a,29,4690.4,29165,c62705d,56.3,0.2
eco front J,dfa_front,final (after the threshold swap),-0.021,-0.021,-0.032,0.005,n/a,29,4690.4,29165,c62705d,97.1,0.2
eco top J,dfa_top,3_place,0.000,0.099,0.000,0.040,n/a,n/a,4053.6,22768,c62705d,88.4,0.2
eco top J,dfa_top,4_cts,0.000,0.021,0.000,0.015,n/a,n/a,4339.1,24584,c62705d,88.7,0.2
eco top J,dfa_top,5_1_global_route,0.000,0.041,0.000,0.032,0,n/a,4358.8,24681,c62705d,88.7,0.2
eco top J,dfa_top,before the timing ECO,0.000,0.023,0.000,-0.025,n/a,0,4358.8,24681,c62705d,88.7,0.2
eco top J,dfa_top,after the timing ECO,0.000,0.043,0.000,0.025,n/a,1,5029.8,30787,c62705d,89.3,0.2
eco top J,dfa_top,final (after the threshold swap),0.000,0.043,0.000,0.025,n/a,1,5029.8,30787,c62705d,96.5,0.2
eco walker K,dfa_walker,after the timing ECO and continued routing,-0.090,-0.090,-0.095,0.006,n/a,1,4249.3,29376,0445841,58.5,0.1
eco walker K,dfa_walker,final (after the threshold stage),-0.008,-0.008,-0.008,0.011,n/a,1,4249.3,29376,0445841,81.5,0.2
eco front K,dfa_front,after the timing ECO and continued routing,-0.040,-0.040,-0.082,0.005,n/a,3,4690.4,29165,0445841,56.3,0.2
eco front K,dfa_front,final (after the threshold stage),-0.011,-0.011,-0.012,0.010,n/a,3,4690.4,29165,0445841,97.1,0.3
eco top K,dfa_top,3_place,0.000,0.099,0.000,0.040,n/a,n/a,4053.6,22768,0445841,88.4,0.2
eco top K,dfa_top,4_cts,0.000,0.024,0.000,0.015,n/a,n/a,4337.9,24572,0445841,88.7,0.2
eco top K,dfa_top,5_1_global_route,0.000,0.046,0.000,-0.014,0,n/a,4353.8,24659,0445841,88.7,0.2
eco top K,dfa_top,before the timing ECO,0.000,0.031,0.000,-0.033,n/a,2,4353.8,24659,0445841,88.7,0.2
eco top K,dfa_top,after the timing ECO and continued routing,0.000,0.037,0.000,0.021,n/a,0,5022.6,30748,0445841,89.3,0.2
eco top K,dfa_top,final (after the threshold stage),0.000,0.037,0.000,0.021,n/a,0,5022.6,30748,0445841,96.5,0.3
sizing walker L,dfa_walker,after the threshold stage,-0.008,-0.008,-0.008,0.011,n/a,1,4249.3,29376,e95c42b,58.5,0.2
sizing walker L,dfa_walker,sizes chosen before their routing,0.000,0.013,0.000,0.011,n/a,n/a,4250.2,29376,e95c42b,58.5,0.2
sizing walker L,dfa_walker,final (after the sizing ECO),0.000,0.013,0.000,0.010,n/a,0,4250.2,29376,e95c42b,81.5,0.2
sizing front L,dfa_front,after the threshold stage,-0.011,-0.011,-0.012,0.010,n/a,3,4690.4,29165,e95c42b,56.3,0.3
sizing front L,dfa_front,sizes chosen before their routing,0.000,0.008,0.000,0.010,n/a,n/a,4690.9,29165,e95c42b,56.3,0.3
sizing front L,dfa_front,final (after the sizing ECO),0.000,0.010,0.000,0.010,n/a,2,4691.7,29173,e95c42b,97.1,0.3
sizing top L,dfa_top,3_place,0.000,0.099,0.000,0.040,n/a,n/a,4053.6,22768,e95c42b,88.4,0.2
sizing top L,dfa_top,4_cts,0.000,0.024,0.000,0.015,n/a,n/a,4337.9,24572,e95c42b,88.7,0.2
sizing top L,dfa_top,5_1_global_route,0.000,0.049,0.000,0.022,0,n/a,4357.3,24673,e95c42b,88.7,0.2
sizing top L,dfa_top,before the timing ECO,0.000,0.049,0.000,-0.028,n/a,0,4357.3,24673,e95c42b,88.7,0.2
sizing top L,dfa_top,after the timing ECO and continued routing,-0.015,-0.015,-0.015,0.022,n/a,0,5031.4,30811,e95c42b,89.3,0.2
sizing top L,dfa_top,after the threshold stage,0.000,0.009,0.000,0.022,n/a,0,5031.4,30811,e95c42b,89.3,0.3
sizing top L,dfa_top,sizes chosen before their routing,0.000,0.009,0.000,0.022,n/a,n/a,5031.6,30811,e95c42b,89.3,0.3
sizing top L,dfa_top,final (after the sizing ECO),0.000,0.009,0.000,0.021,n/a,0,5032.0,30815,e95c42b,96.5,0.3
sizing walker M,dfa_walker,after the first sizing round,0.000,0.013,0.000,0.010,n/a,0,4250.2,29376,981c53a,58.5,0.2
sizing walker M,dfa_walker,second round's sizes chosen before their routing,0.000,0.013,0.000,0.010,n/a,n/a,4250.8,29376,981c53a,58.5,0.2
sizing walker M,dfa_walker,final (after the second sizing round),0.000,0.013,0.000,0.010,n/a,0,4251.0,29378,981c53a,81.5,0.2
held_request top O,dfa_top,3_place,0.000,0.001,0.000,0.040,n/a,n/a,4088.4,22853,90e394a,88.5,0.2
held_request top O,dfa_top,4_cts,0.000,0.002,0.000,0.015,n/a,n/a,4360.5,24509,90e394a,88.7,0.2
held_request top O,dfa_top,5_1_global_route,-0.010,-0.010,-0.012,0.016,0,n/a,4383.8,24619,90e394a,88.7,0.2
held_request top O,dfa_top,before the timing ECO,-0.033,-0.033,-0.146,-0.056,n/a,0,4383.8,24619,90e394a,88.7,0.2
held_request top O,dfa_top,after the timing ECO and continued routing,-0.114,-0.114,-0.187,-0.042,n/a,138,5147.1,31408,90e394a,89.4,0.5
held_request top O,dfa_top,after the threshold stage,0.000,0.019,0.000,-0.030,n/a,138,5147.1,31408,90e394a,89.4,0.7
held_request top O,dfa_top,after the first sizing round,0.000,0.017,0.000,-0.030,n/a,14,5156.2,31490,90e394a,89.5,0.8
held_request top P,dfa_top,4_cts,0.000,0.002,0.000,0.015,n/a,n/a,4368.8,24484,05e2493,88.7,0.2
held_request top P,dfa_top,5_1_global_route,-0.025,-0.025,-0.072,0.008,0,n/a,4395.1,24616,05e2493,88.7,0.2
held_request top P,dfa_top,before the timing ECO,-0.075,-0.075,-0.903,-0.063,n/a,0,4395.1,24616,05e2493,88.7,0.2
held_request top P,dfa_top,after the timing ECO and continued routing,-0.037,-0.037,-0.093,0.004,n/a,214,5156.7,31388,05e2493,89.5,0.3
held_request top P,dfa_top,after the threshold stage,0.000,0.019,0.000,0.009,n/a,214,5156.7,31388,05e2493,89.5,0.5
held_request top Q,dfa_top,4_cts,0.000,0.002,0.000,0.015,n/a,n/a,4642.7,26037,67ee327,89.0,0.2
held_request top Q,dfa_top,5_1_global_route,-0.046,-0.046,-0.213,0.028,0,n/a,4667.7,26163,67ee327,89.0,0.2
held_request top Q,dfa_top,before the timing ECO,-0.087,-0.087,-2.581,-0.041,n/a,0,4667.7,26163,67ee327,89.0,0.2
held_request top R,dfa_top,4_cts,0.000,0.002,0.000,0.015,n/a,n/a,4368.8,24484,9539646,88.7,0.2
held_request top R,dfa_top,5_1_global_route,-0.025,-0.025,-0.072,0.008,0,n/a,4395.1,24616,9539646,88.7,0.2
held_request top R,dfa_top,before the timing ECO,-0.075,-0.075,-0.903,-0.063,n/a,0,4395.1,24616,9539646,88.7,0.2
held_request top R,dfa_top,after the timing ECO and continued routing,-0.040,-0.040,-0.186,-0.020,n/a,10,4600.7,25941,9539646,88.9,0.4
held_request top R,dfa_top,after the threshold stage,0.000,0.022,0.000,0.000,n/a,10,4600.7,25941,9539646,88.9,0.7
held_request top R,dfa_top,final,0.000,0.023,0.000,0.010,n/a,0,4602.7,25965,9539646,96.5,0.7
held_request top U,dfa_top,before the leaf ECO round 1,0.000,0.023,0.000,-0.000,n/a,0,4601.6,25948,a242a82,88.9,0.7
held_request top U,dfa_top,before the leaf ECO round 2,0.000,0.023,0.000,-0.005,n/a,0,4603.1,25963,a242a82,88.9,0.7
held_request top U,dfa_top,before the hold ECO,0.000,0.023,0.000,-0.003,n/a,0,4603.6,25968,a242a82,88.9,0.7
held_request top U,dfa_top,final,0.000,0.023,0.000,0.010,n/a,0,4605.0,25990,a242a82,96.5,0.7
