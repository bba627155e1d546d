lane,corner,capture_flops,capture_arrival_min_ns,capture_arrival_max_ns,lane_flops,insertion_max_ns,capture_skew_ns,setup_margin_ns,hold_margin_ns,result
0,slow,10,0.396,0.458,100,0.465,0.002,0.646,0.811,ok
1,slow,10,0.400,0.467,100,0.475,0.006,0.651,0.802,ok
2,slow,10,0.394,0.457,100,0.464,0.003,0.645,0.811,ok
3,slow,10,0.399,0.464,100,0.468,0.004,0.648,0.804,ok
0,fast,10,0.166,0.198,100,0.203,0.004,0.691,0.884,ok
1,fast,10,0.168,0.199,100,0.210,0.003,0.692,0.883,ok
2,fast,10,0.167,0.197,100,0.204,0.003,0.691,0.884,ok
3,fast,10,0.170,0.202,100,0.204,0.004,0.693,0.880,ok
