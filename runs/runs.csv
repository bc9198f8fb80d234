run,netlist,stage,cells,core_side_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
trial-a,87073 cells,3_place,87073,1909.44,49.46,-6.40,-10051.6,-0.44,,,1200677,first_synthesis.rst
trial-a,87073 cells,4_cts stock tree,87073,1909.44,49.46,-5.91,-4868.7,-1.98,,,,clock_tree.rst
trial-a,87073 cells,4_cts split gates,87073,1909.44,49.46,-8.91,-9017.0,0.12,,,,clock_tree.rst
trial-a,87073 cells,4_cts 200 um and level balance,87073,1909.44,49.46,-5.53,-5613.6,0.09,,,,clock_tree.rst
trial-a,87073 cells,4_cts always-on at centre,87073,1909.44,49.46,-3.31,-1613.6,-0.21,,,,clock_tree.rst
base-1,59351 cells,3_place,59351,1678.08,51.97,-6.46,-6514.4,-0.36,,,858057,first_synthesis.rst
base-1,59351 cells,4_cts,59351,1678.08,51.97,-3.74,-135.2,-0.58,,,,clock_tree.rst
abc-1,59139 cells,3_place,59139,1677.12,51.96,-4.97,-7432.1,-0.36,,,856881,abc_delay_target.rst
abc-1,59139 cells,4_cts,59139,1677.12,51.96,-2.29,-92.3,-0.04,,,,abc_delay_target.rst
abc-2 (ci netlist),59338 cells,4_cts always-on delayed,59338,1678.08,51.97,-1.76,-57.5,0.06,,,,clock_tree.rst
base-2,59338 cells,5_1_grt stopped at 36 min,59338,1678.08,51.97,,,,1235 tiles,,,global_route.rst
r2,57805 cells,5_1_grt,57805,1672.32,51.93,-4.52,-218.1,0.15,0,,,global_route.rst
test-free,57805 cells,4_cts,57805,1672.32,51.93,-5.68,-7447.3,-2.43,,,,test_mode_in_flow.rst
final-1,57805 cells,4_cts,57805,1672.32,51.93,-2.85,-118.8,0.08,,,,clock_tree.rst
final-1,57805 cells,5_1_grt,57805,1672.32,51.93,-3.17,-192.7,0.10,0,,,global_route.rst
final-1,57805 cells,5_2_route stopped in round 10,57805,1672.32,51.93,,,,0,456,,global_route.rst
ctsD2,57805 cells (base placement),4_cts leaf gates skipped and branch balance,57805,1672.32,51.93,-0.39,-0.88,0.03,,,,clock_tree.rst
rtlA,63560 cells (synthesis),3_place,63560,,,-4.39,-1404,,,,,rtl_timing.rst
rtlA2,62867 cells (synthesis),3_place,62867,1686.72,51.91,-3.09,-282,,,,,rtl_timing.rst
full1,57805 cells,4_cts,57805,1672.32,51.93,-0.83,-11.0,0.05,,,,first_full_run.rst
full1,57805 cells,5_1_grt without repair,57805,1672.32,51.93,-4.26,-184.8,0.07,0,,,first_full_run.rst
full1,57805 cells,5_2_route,57805,1672.32,51.93,,,,0,0,,first_full_run.rst
freeze,58888 cells,4_cts,58888,1686.72,51.91,-0.53,-0.61,-0.02,,,,clock_tree.rst
leaf3,58888 cells,4_cts three flops a leaf gate,58888,1686.72,51.91,-0.53,-0.56,-0.03,,,1864014,clock_tree.rst
sign1,58888 cells,4_cts,58888,1686.72,51.91,-0.53,-0.61,-0.02,,,1804622,signoff_run.rst
sign1,58888 cells,5_2_route,58888,1686.72,51.91,,,,0,0,,signoff_run.rst
sign1,58888 cells,sign-off (extracted),58888,1686.72,51.91,-4.23,-374.3,-0.31,,density 27.6% Metal2,1201900,signoff_run.rst
eco3,58888 cells,5_2_route after routed ECO,58888,1686.72,51.91,-5.14,-315.8,-0.17,,0,,signoff_run.rst
sign2,63324 cells,4_cts,63324,1686.72,51.91,0.001,0.0,,,,,signoff_run.rst
sign2,63324 cells,sign-off (extracted),63324,1686.72,51.91,-5.37,-678,-0.127,,density 29.7% Metal2,1262780,signoff_run.rst
t1,63324 cells,3_3_place_gp timing-driven,63324,1686.72,51.91,,,,,,,rc_correlation.rst
t1,63324 cells,4_cts fitted RC,63324,1686.72,51.91,-0.684,-5.7,0.050,,,,rc_correlation.rst
t2,66976 cells,4_cts fitted RC,66976,1686.72,,0.002,0.0,0.050,,,,rc_correlation.rst
t2,66976 cells,5_1_grt before repair,66976,1686.72,,-3.533,-179.8,-0.478,0,,,rc_correlation.rst
t2,66976 cells,5_1_grt after repair,66976,1686.72,,0.001,0.0,0.091,,,,rc_correlation.rst
sign3,66976 cells,4_cts,66976,1686.72,,0.002,0.0,0.150,,,,signoff_run.rst
sign3,66976 cells,5_1_grt before repair,66976,1686.72,,-5.125,-245.0,-0.463,0,,,signoff_run.rst
sign3,66976 cells,5_1_grt after repair and fresh route,66976,1686.72,,0.001,0.0,-0.463,78,,,signoff_run.rst
sign3b,66976 cells,6_final (own extraction),66976,1686.72,,-3.70,-119.8,-0.549,0,0,,signoff_run.rst
sign4b,66976 cells,5_1_grt before repair,66976,1686.72,,-4.323,-279.2,-0.481,0,,,signoff_run.rst
sign4b,66976 cells,5_1_grt after repair (legalization failed),66976,1686.72,,0.001,0.0,0.100,,,,signoff_run.rst
sign4a,66976 cells,5_1_grt before repair,66976,1686.72,,-7.938,-454.7,-0.416,0,,,signoff_run.rst
sign4a,66976 cells,5_1_grt after one round,66976,1686.72,,-2.928,-70.9,-0.017,0,,,signoff_run.rst
sign4c,66976 cells,5_1_grt after three rounds and antennas,66976,1686.72,,-0.395,-0.4,0.094,0,,,signoff_run.rst
sign5,66976 cells,5_1_grt before repair,66976,1686.72,,-6.771,-393.5,-0.474,0,,,signoff_run.rst
sign5,66976 cells,5_1_grt after round 1 repair,66976,1686.72,,0.003,0.0,0.100,,,,signoff_run.rst
sign5,66976 cells,5_1_grt after three rounds,66976,1686.72,,-0.437,-0.4,0.100,0,,,signoff_run.rst
sign5,66976 cells,5_1_grt after antennas,66976,1686.72,,-1.888,-36.9,0.006,0,,,signoff_run.rst
sign5,66976 cells,6_final sign-off --only slack (slow func),66976,1686.72,,-1.646,-28.1,,,0,,signoff_run.rst
sign6,66905 cells,5_1_grt before repair,66905,1686.72,,-5.954,-356.6,-0.413,0,,,signoff_run.rst
sign6,66905 cells,5_1_grt after round 1 repair,66905,1686.72,,-0.141,-0.1,0.100,,,,signoff_run.rst
sign6,66905 cells,5_1_grt after round 1 legalization and reroute,66905,1686.72,,-3.540,-80.6,0.091,,,,signoff_run.rst
sign6,66905 cells,5_1_grt after three rounds and antennas,66905,1686.72,,-0.042,-0.1,0.100,0,,,signoff_run.rst
sign6,66905 cells,6_final sign-off (slow func),66905,1686.72,,0.051,0.0,0.006,,0,,signoff_run.rst
sign6,66905 cells,6_final sign-off (slow capture),66905,1686.72,,-1.335,-35.3,,,0,,signoff_run.rst
sign6 ECO trial 5,66905 cells,routed ECO on 5_2_route (own extraction),66905,1686.72,,-0.063,-0.2,0.015,,0,,routed_eco.rst
g7,66905 cells,5_1_grt after round 3 legalization and reroute (sign6 tree),66905,1686.72,,-0.046,-0.1,-0.738,,,,test_mode_in_flow.rst
sign7,66905 cells,5_1_grt after round 3 legalization and reroute,66905,1686.72,,-0.683,-1.5,0.100,,,,global_route.rst
sign7,66905 cells,5_1_grt after three rounds and antennas,66905,1686.72,,-1.545,-3.0,0.099,,,,global_route.rst
sign7,66905 cells,6_final sign-off (slow func and capture),66905,1686.72,68.48,-1.351,-2.3,0.017,,0,,signoff_run.rst
g8,66905 cells,5_1_grt after three rounds and antennas (sign7 tree),66905,1686.72,,-0.826,-3.6,0.100,,,,global_route.rst
g9,66905 cells,5_1_grt after round 6 and antennas (sign7 tree),66905,1686.72,,-0.067,-0.2,0.100,,,,global_route.rst
sign7g,66905 cells,6_final partial sign-off (slow func and capture),66905,1686.72,,-0.247,-0.4,-0.005,,,,signoff_run.rst
sign7g ECO trial 6,66905 cells,routed ECO with the trunk routed again (partial sign-off),66905,1686.72,,-0.243,-0.4,0.005,,,,routed_eco.rst
cb1,66905 cells,4_cts with the column's strips blocked for the tree builder (sign7 placement; clock pins judged at global route),66905,1686.72,,,,,69,,,clock_tree.rst
sign8,66905 cells,6_final after three routed ECO rounds (make signoff; slow func and capture),66905,1686.72,,0.005,0.0,0.036,,,,signoff_run.rst
sign8q,66905 cells,6_final partial sign-off with run sign7's slack and electrical rows taken out,66905,1686.72,,0.005,0.0,0.036,,,,signoff_run.rst
sign8t,66905 cells,6_final copy with the trunk stubs widened (routing check only),66905,1686.72,,,,,,,,clock_trunk_width.rst
em_grid,66905 cells,5_2_route with TopMetal1 straps 2.2 um at 25.2 um (sign7 floorplan; no repair on the guides),66905,1686.72,,,,,0,0,,em_grid.rst
far_local,66905 cells,4_cts far sinks cut off by a memory fed from a local tree net (runs/clock_far_local.diff; global route of the tree stage only),66905,1686.72,,,,,0,,,clock_tree.rst
strip_ends,66905 cells,4_cts tree cells at the channel ends and leaf-gate copies at far flops (LDG_STRIP_ENDS=1; global route of the tree stage only),66905,1686.72,,-7.091,,-0.512,0,,,clock_tree.rst
sign9,66905 cells,5_1_grt stopped by EST-0005 after the antenna repair (5 rounds did not converge),66905,1686.72,,-10.263,-526.5,0.100,,,,signoff_run.rst
legal1,66905 cells,5_1_grt round 1 of sign8 reproduced; two legalizations of the repair (not taken),66905,1686.72,,-3.534,-92.3,-0.040,,,,global_route.rst
nohold1,66905 cells,5_1_grt round 1 of sign8 reproduced without the hold repair on the guides (LDG_GRT_HOLD=0),66905,1686.72,,-3.762,-61.7,-0.781,,,,global_route.rst
sign10,66905 cells,5_1_grt rounds 1-2 (stopped with the session in round 3),66905,1686.72,,-4.068,-483.8,,,,,signoff_run.rst
reroute1,66905 cells,5_1_grt round 1 of sign8 reproduced with net lengths before and after the reroute (diagnosis),66905,1686.72,,-3.268,-77.9,,,,,global_route.rst
t20,66905 cells,5_1_grt three repair rounds on sign8's tree with critical 10% and resistance-aware global route (taken as LDG_GRT_TIMING=1; 3 threads),66905,1686.72,,-0.053,-0.154,-0.213,,,,global_route.rst
t20a,66905 cells,5_1_grt the same three rounds with the flow's global route as before (3 threads),66905,1686.72,,-0.139,-1.196,0.100,,,,global_route.rst
t21,66905 cells,4_cts upper memories' feed buffer moved to the column's side (sign10 placement; global route and round 1 only; not taken),66905,1686.72,,-9.029,,-0.022,,,,clock_tree.rst
sign11,66905 cells,5_1_grt five repair rounds with the timing-driven global route (sign10's tree),66905,1686.72,,0.004,,0.096,,,,signoff_run.rst
sign11,66905 cells,6_final after three ECO rounds; sign-off FAIL (slack: one endpoint; clocks open),66905,1686.72,,-0.084,-0.084,0.031,,0,6022116,signoff_run.rst
sign12,66905 cells,5_2_route ECO round 4 on sign11's routed database with gate copies beside far registers (ae9c928; stopped),66905,1686.72,,-1.067,,-0.013,,,,signoff_run.rst
sign12,66905 cells,5_2_route ECO round 4 on sign11's routed database with leaf-gate clock buffers and slow-stage buffers (24c2976); 1 clk pin over 150 ps typ,66905,1686.72,,-0.631,,0.031,,,,signoff_run.rst
sign12,66905 cells,5_2_route ECO round 5 (24c2976; stopped before the fillers),66905,1686.72,,-5.731,,0.029,,,,signoff_run.rst
t22,66905 cells,5_2_route ECO round 4 on sign11's routed database with the leaf-gate buffers (sg13g2_buf_16) and hold only,66905,1686.72,,-0.231,,-1.514,,,,signoff_run.rst
t23,66905 cells,5_2_route ECO round 4 on sign11's routed database with the slow-stage buffers and sizing only,66905,1686.72,,-0.395,,0.031,,,,signoff_run.rst
t24,66905 cells,5_1_grt sign11's tree with LDG_GRT_LONG_NET=250 (581 long nets of drive-1 gates buffered; rounds met +0.003 in round 4; -0.276 after the antenna repair and round 6; not taken),66905,1686.72,,-0.276,-0.535,0.100,,,,global_route.rst
sign13,66905 cells,5_2_route router's result from trial t24's global route (LDG_GRT_LONG_NET=250),66905,1686.72,,-0.262,,0.011,,,,signoff_run.rst
t27,66905 cells,5_2_route ECO round 1 on sign13's router result with leaf-gate and slow-stage buffers (66fd603 defaults; stopped),66905,1686.72,,-1.417,-47.247,-0.206,,,,signoff_run.rst
t28,66905 cells,5_2_route ECO round 1 on sign13's router result with leaf-gate buffers only (stopped),66905,1686.72,,-6.647,-70.186,0.043,,,,signoff_run.rst
sign13,66905 cells,5_2_route ECO round 1 without leaf-gate or slow-stage buffers,66905,1686.72,,-0.046,-0.046,0.042,,,,signoff_run.rst
sign13,66905 cells,5_2_route ECO round 2 (round 3 stopped for time),66905,1686.72,,-0.025,-0.035,0.042,,,,signoff_run.rst
t26,66905 cells,5_2_route ECO round 3 on sign13's round-2 database (not taken),66905,1686.72,,-0.053,-0.061,0.042,,,,signoff_run.rst
t29,66905 cells,5_2_route ECO round 3 with ECO_SETUP_MARGIN=0.15 on sign13's round-2 database (4 cells upsized; met),66905,1686.72,,0.007,0.000,0.042,,,,signoff_run.rst
sign14,66905 cells,6_final of trial t29's database (sign13 with a third ECO round at ECO_SETUP_MARGIN=0.15); sign-off OPEN (clocks: 15 clock-pin slew misses; slack passed),66905,1686.72,,0.007,0.000,0.042,,0,6022116,signoff_run.rst
t30,66905 cells,5_1_grt sign11's tree with LDG_GRT_KEEP_REGISTERS (Liberty-cell form); round 1 -0.190; round 4 -1.554 after unbounded legalization of four cells; stopped in round 5,66905,1686.72,,-1.554,,,,,,global_route.rst
t31,66905 cells,5_1_grt sign11's tree with LDG_GRT_KEEP_REGISTERS and neighbours freed on failed legalization (not kept); no register over 100 um from its leaf gate,66905,1686.72,,-0.855,-0.855,0.100,,,,global_route.rst
t32,66905 cells,5_1_grt sign11's tree with LDG_GRT_KEEP_REGISTERS (d186e4e; 6 threads); round 5 -5.485 after a 175.6 um legalization move; no register over 100 um from its leaf gate,66905,1686.72,,-0.144,-0.516,0.100,,,,global_route.rst
t31,66905 cells,5_2_route router's result from trial t31's global route; no register clock pin over 150 ps (135.3 ps; flow/clock_pin_slew.tcl on a nominal extraction),66905,1686.72,,-1.081,-1.321,0.009,,,,global_route.rst
t31,66905 cells,5_2_route ECO round 1 (d56cfbe; margin 0.03; a resized register moved 105.5 um; stopped in round 2),66905,1686.72,,-1.987,,0.035,,,,global_route.rst
t32,66905 cells,5_2_route router's result from trial t32's global route (6 threads),66905,1686.72,,-0.245,-0.439,0.040,,,,global_route.rst
sign15,afda8f5 netlist,5_1_grt round 1 after its incremental reroute (afda8f5; whole run from a clean clone; 12 threads),,1686.72,,-1.105,,,,,,signoff_run.rst
sign15,afda8f5 netlist,5_1_grt round 2,,1686.72,,-4.046,,,,,,signoff_run.rst
sign15,afda8f5 netlist,5_1_grt round 3 (u_ring resp_data_q[14] behind repair cells moved up to 189 um),,1686.72,,-10.807,,,,,,signoff_run.rst
sign15,afda8f5 netlist,5_1_grt round 4,,1686.72,,-3.432,,,,,,signoff_run.rst
sign15,afda8f5 netlist,5_1_grt round 5 (-0.080 after the antenna repair),,1686.72,,-0.084,,,,,,signoff_run.rst
sign15,afda8f5 netlist,5_1_grt round 6 and the second antenna repair (one endpoint: u_ring resp_data_q[4]),,1686.72,,-2.156,-2.156,,,,,signoff_run.rst
sign15,afda8f5 netlist,5_2_route router's result (0 violations; 68% utilization) on the routed ECO's extraction,,1686.72,68,-2.098,-5.954,-0.034,,0,,signoff_run.rst
sign16,66935 cells,5_1_grt round 1 after its incremental reroute (ce185e5; whole run from a clean clone; 12 threads; 290 cells moved over 60 um),66935,1686.72,,-0.617,-4.969,,,,,signoff_run.rst
sign16,66935 cells,5_1_grt round 2 (legalization moved 11 cells over 60 um; farthest 200.7 um),66935,1686.72,,-4.900,-4.900,,,,,signoff_run.rst
sign16,66935 cells,5_1_grt round 3,66935,1686.72,,-0.201,-0.201,,,,,signoff_run.rst
sign16,66935 cells,5_1_grt round 4,66935,1686.72,,0.001,0.000,,,,,signoff_run.rst
sign16,66935 cells,5_1_grt after the antenna repair,66935,1686.72,,-0.024,-0.024,,,,,signoff_run.rst
sign16,66935 cells,5_1_grt round 6 and the second antenna repair (stage 72 minutes),66935,1686.72,,0.001,0.000,0.102,,,,signoff_run.rst
sign17,66935 cells,5_1_grt round 1 (ff4e64f; run sign16's tree database; 12 threads; niced beside run sign16),66935,1686.72,,-0.423,,,,,,signoff_run.rst
sign17,66935 cells,5_1_grt round 2,66935,1686.72,,-0.187,,,,,,signoff_run.rst
sign17,66935 cells,5_1_grt round 3 (stopped in the antenna repair to leave the cores to run sign16's detailed routing),66935,1686.72,,0.001,,,,,,signoff_run.rst
sign16,66935 cells,5_2_route router's result (0 violations; detailed routing 75 minutes with its antenna pass) on the routed ECO's extraction; hold TNS -0.155,66935,1686.72,,-0.322,-0.739,-0.063,,0,,signoff_run.rst
sign16,66935 cells,5_2_route ECO round 1 (margin 0.15; repair estimate +0.188 and hold +0.035; 71 cells changed; legalization moved 7 hold delay cells in u_ring 98 to 150 um; round 48 minutes) on its extraction,66935,1686.72,,-0.609,-1.250,0.025,,,,signoff_run.rst
sign16,66935 cells,5_2_route ECO round 2 on its extraction (estimate +0.082; undone: round 1's result kept and the rounds ended),66935,1686.72,,-1.335,-3.098,0.037,,,,signoff_run.rst
sign16r1,66935 cells,6_final of run sign16 after ECO round 1; second sign-off FAIL (slack -0.609 ns; clocks open: 3 clock-pin slew misses and clk port skew 1.247 ns),66935,1686.72,,-0.609,-1.250,0.025,,0,,signoff_run.rst
sign18,66935 cells,5_2_route ECO round 1 of 3cf4467 on run sign16's router result (6 threads; undone against -0.322 ns),66935,1686.72,,-0.846,,0.035,,,,signoff_run.rst
sign20,66990 cells,5_1_grt round 1 after its incremental reroute (c138b27; whole run from a clean clone; 12 threads; 323 cells moved over 60 um),66990,1686.72,,-0.199,-1.407,,,,,signoff_run.rst
sign20,66990 cells,5_1_grt rounds 2 to 4 and the antenna repair (stage 65 minutes),66990,1686.72,,0.002,0.000,0.071,,,,signoff_run.rst
sign20,66990 cells,5_2_route router's result (0 violations; detailed routing 1 h 48 min) on the routed ECO's extraction,66990,1686.72,,-0.148,-1.240,-0.018,,0,,signoff_run.rst
sign20,66990 cells,5_2_route ECO round 1 (49 cells changed; round 35 minutes) on its extraction; met,66990,1686.72,,0.285,0.000,0.031,,,,signoff_run.rst
sign20,66990 cells,6_final; sign-off's slack check alone 78 of 78 (setup +0.28475 ns; hold +0.030952 ns); clocks open (capture port skew 0.922 ns),66990,1686.72,,0.285,0.000,0.031,,,,signoff_run.rst
sign21,66990 cells,5_1_grt round 1 after its incremental reroute (72f9865; diodes added at the stage's start; 14 threads; 467 cells moved over 60 um),66990,1686.72,,-1.383,-4.876,0.101,,,,signoff_run.rst
sign21,66990 cells,5_1_grt round 4 after its incremental reroute (every cell legalized; 318 cells over 60 um); stopped in round 5,66990,1686.72,,-15.397,-210.618,0.101,,,,signoff_run.rst
sign22,66990 cells,5_1_grt round 1 after its incremental reroute (aa0e57e; spare diodes joined; 521 cells moved over 60 um); stopped in round 2,66990,1686.72,,-16.410,-728.575,0.082,,,,signoff_run.rst
sign23,66990 cells,5_1_grt round 1 after its incremental reroute (6a172ff; diodes placed ahead of legalization; 502 cells moved over 60 um); round 2 stopped with ODB-1200,66990,1686.72,,-13.934,-136.762,0.100,,,,signoff_run.rst
sign24,66990 cells,5_1_grt round 1 after its incremental reroute (2337f0b; spare diodes replaced on their spots; 542 cells moved over 60 um); stopped in round 2 for time,66990,1686.72,,-14.159,-105.302,0.100,,,,signoff_run.rst
sign25,66990 cells,5_1_grt round 1 after its incremental reroute (db1477d; diodes on free sites as fixed cells; 14 threads; 501 cells moved over 60 um),66990,1686.72,,-1.143,-6.879,0.040,,,,signoff_run.rst
sign25,66990 cells,5_1_grt round 4 after its incremental reroute (51 cells over 60 um),66990,1686.72,,-8.390,-38.285,0.101,,,,signoff_run.rst
sign25,66990 cells,5_1_grt stage result (round 6 kept after the antenna repair),66990,1686.72,,-2.653,-8.130,0.091,,,,signoff_run.rst
sign25,66990 cells,5_2_route router's result (0 violations; detailed routing 1 h 21 min) on the ECO's extraction,66990,1686.72,,-2.269,-9.668,0.033,,0,,signoff_run.rst
sign26,66990 cells,5_1_grt stage result (5965446; far moves taken back; rounds -0.843 -1.667 -1.964 -1.630 -1.749; round 6 dropped); stopped in detailed routing,66990,1686.72,,-1.749,,,,,,signoff_run.rst
sign27,66990 cells,5_1_grt round 1 after its incremental reroute (91b40ff; 416 far buffers taken out); round 2 stopped with a segmentation fault,66990,1686.72,,-4.640,,,,,,signoff_run.rst
