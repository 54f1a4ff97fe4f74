# Router's timing ECO on extracted routes

# Repair limits, setup and hold, route and extract again, and keep only rounds that gain
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -all_gains \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -hold_args [list -max_buffer_percent $hold_buffer_percent] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations]
