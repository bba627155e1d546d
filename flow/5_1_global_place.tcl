source flow/load.tcl
load_stage $build/4_pdn.odb

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} 0.3

global_placement -density $place_density -routability_driven -timing_driven \
    -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
write_db $build/5_1_global_place.odb
