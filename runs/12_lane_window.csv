lane,corner,capture_flops,capture_arrival_min_ns,capture_arrival_max_ns,lane_flops,insertion_max_ns,capture_skew_ns,setup_margin_ns,hold_margin_ns,result
0,slow,10,0.388,0.454,100,0.457,0.006,0.641,0.815,ok
1,slow,10,0.392,0.463,100,0.470,0.011,0.645,0.805,ok
2,slow,10,0.391,0.459,100,0.461,0.008,0.644,0.809,ok
3,slow,10,0.390,0.455,100,0.461,0.005,0.640,0.814,ok
0,fast,10,0.168,0.203,100,0.205,0.007,0.691,0.880,ok
1,fast,10,0.171,0.203,100,0.214,0.004,0.695,0.878,ok
2,fast,10,0.170,0.204,100,0.209,0.006,0.695,0.878,ok
3,fast,10,0.171,0.203,100,0.208,0.003,0.695,0.879,ok
