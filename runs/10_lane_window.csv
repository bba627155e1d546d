lane,corner,capture_flops,capture_arrival_min_ns,capture_arrival_max_ns,lane_flops,insertion_max_ns,capture_skew_ns,setup_margin_ns,hold_margin_ns,result
0,slow,10,0.380,0.447,100,0.453,0.008,0.630,0.825,ok
1,slow,10,0.386,0.451,100,0.456,0.006,0.634,0.820,ok
2,slow,10,0.380,0.450,100,0.460,0.012,0.633,0.821,ok
3,slow,10,0.380,0.445,100,0.455,0.006,0.631,0.825,ok
0,fast,10,0.163,0.198,100,0.206,0.008,0.685,0.886,ok
1,fast,10,0.166,0.201,100,0.206,0.008,0.687,0.882,ok
2,fast,10,0.163,0.201,100,0.214,0.012,0.686,0.883,ok
3,fast,10,0.163,0.198,100,0.208,0.008,0.685,0.885,ok
