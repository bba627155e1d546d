lane,corner,capture_flops,capture_arrival_min_ns,capture_arrival_max_ns,lane_flops,insertion_max_ns,capture_skew_ns,setup_margin_ns,hold_margin_ns,result
0,slow,10,0.390,0.453,100,0.459,0.003,0.642,0.816,ok
1,slow,10,0.398,0.464,100,0.470,0.005,0.650,0.804,ok
2,slow,10,0.390,0.458,100,0.461,0.007,0.644,0.810,ok
3,slow,10,0.390,0.455,100,0.463,0.005,0.640,0.814,ok
0,fast,10,0.168,0.202,100,0.206,0.006,0.692,0.881,ok
1,fast,10,0.175,0.204,100,0.214,0.002,0.698,0.878,ok
2,fast,10,0.170,0.204,100,0.209,0.006,0.695,0.878,ok
3,fast,10,0.171,0.203,100,0.210,0.004,0.694,0.879,ok
