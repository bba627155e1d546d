lane,corner,capture_flops,capture_arrival_min_ns,capture_arrival_max_ns,lane_flops,insertion_max_ns,capture_skew_ns,setup_margin_ns,hold_margin_ns,result
0,slow,10,0.394,0.461,100,0.464,0.007,0.646,0.808,ok
1,slow,10,0.398,0.467,100,0.475,0.008,0.648,0.801,ok
2,slow,10,0.389,0.458,100,0.465,0.009,0.642,0.810,ok
3,slow,10,0.399,0.465,100,0.467,0.005,0.649,0.805,ok
0,fast,10,0.166,0.201,100,0.203,0.008,0.690,0.881,ok
1,fast,10,0.168,0.199,100,0.210,0.003,0.691,0.883,ok
2,fast,10,0.163,0.197,100,0.205,0.008,0.687,0.885,ok
3,fast,10,0.170,0.202,100,0.203,0.003,0.694,0.880,ok
