# laypnr's detailed router counts the violations of a routed layout without routing it, and writes them where a
# route writes its own.
detailed_route -check_only -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
