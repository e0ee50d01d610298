# laypnr repairs the routed layout on extracted parasitics, and routes and extracts each round again. Its estimates
# at global route put the top's clock arrivals 50 ps further apart than extraction does, so that hold repair there
# pads paths that have slack once routed.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/route/drc.rpt]
