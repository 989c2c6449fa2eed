run,id,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,grt_overflow_tracks
1,first-synthesis-l4,796be48,synth,-1.157,,,,,1283982,44816,
2,first-synthesis-l2,796be48,synth,-0.989,,,,,1229202,41160,
3,test-mode-free,b13ed83,place,-0.365,-11.794,-0.634,0.0997,,1438988,50019,
4,test-mode-held,07bbe46,place,0.381,0.000,-0.649,0.0990,,1436889,50028,
5,first-tree,f90ac28,cts,0.120,0.000,0.100,,,1467585,52734,
6,pin-edge-registers,990f902,place,0.536,0.000,-0.643,0.0997,,1436673,49966,
7,two-updaters,046117e,place,0.101,0.000,-0.639,0.0987,,1376558,46453,
8,scan-en-multicycle,0283189,place,-0.441,-0.441,-0.638,0.0991,,1375473,46572,
9,placement-repair,4e5414c,place,0.804,0.000,-0.638,0.0991,,1376202,46610,
10,first-route,1a7fad9,route,0.616,0.000,0.100,0.0987,43,1408998,,124
11,notch-pins-clear,bc21341,route,0.700,0.000,0.100,0.0987,0,1408310,,6
12,first-signoff,e34961d,signoff,0.493,0.000,0.073,0.0987,0,1408310,48792,6
13,signoff-pass,03f8fed,signoff,0.263,0.000,0.056,,0,1409305,48945,
14,signoff-sram-clock-taps,78a2712,signoff,0.209,0.000,0.065,,0,1408332,49024,1
15,signoff-ring-resets,026f465,signoff,0.655,0.000,0.057,,0,1409250,48970,10
16,signoff-faults-record,d9a5ef1,signoff,0.655,0.000,0.057,,0,1409250,48970,10
17,closure-release,6d5d495,signoff,0.464,0.000,0.089,,20,1413862,49356,0
18,release-1.0.1,3d682bf,signoff,0.464,0.000,0.089,,0,1413862,49356,0
19,clock-tree-release-1.1,d79bf72,signoff,0.519,0.000,0.072,,0,1410955,48835,2
20,error-monitor-eco,de31feb,signoff,0.527,0.000,0.056,,0,1430555,50002,2
21,monitor-release-1.2,059b9ad,signoff,0.522,0.000,0.087,,0,1430700,50012,2
22,monitor-release-1.2.1,fed9932,signoff,0.500,0.000,0.071,,0,1430914,49987,2
23,release-2.0-first-build,b0c2683,signoff,0.536,0.000,0.085,,0,1426171,49611,1
24,route-setup-repair,1856787,signoff,0.606,0.000,0.085,,0,1426409,49630,1
25,release-2.0,a4f866f,signoff,0.606,0.000,0.085,,0,1426409,49630,1
26,release-2.0.1-first-build,56a9a8a,signoff,0.538,0.000,0.054,,0,1427769,49824,3
27,clock-gates-balanced-after-tree,dc3d7e0,slack-clocks,0.616,0.000,0.077,,,,,
28,route-skew-step-0.19,dc3d7e0,slack-clocks,0.639,0.000,0.077,,,,,
29,route-skew-step-0.165,4603d12,signoff-record,0.639,0.000,0.077,,0,1425409,49476,2
30,release-2.0.1-run-without-lock,9db9350,signoff,0.639,0.000,0.077,,0,1425409,49476,2
31,release-2.0.1,9db9350,signoff,0.639,0.000,0.077,,0,1425409,49476,2
