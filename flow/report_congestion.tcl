source flow/load.tcl
load_stage $::env(ODB)

# Adjustments as planned for routing: Metal2 and Metal3 carry most pin access
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-${max_routing_layer} 0.15
global_route -allow_congestion -congestion_iterations 30 -verbose -congestion_report_file $reports/congestion.rpt
report_wire_length -global_route -summary
