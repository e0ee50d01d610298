source [file join [file dirname [info script]] common.tcl]

# Run by openroad, which draws; the picture is taken from the DEF.
set stage [env_or STAGE place]
set checkpoint [dict get {floorplan floorplan pdn pdn scan_swap scan_swap stitch stitch place placed cts cts
  groute groute route final} $stage]
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage/$checkpoint.def

save_image -resolution [env_or IMAGE_RESOLUTION 0.25] -display_option {Nets/Signal false} \
  $build_dir/$stage/layout.png

# CONGESTION
# The router's own estimate in this session only serves the picture.
if {[env_or CONGESTION 0]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  global_route -allow_congestion
  save_image -resolution [env_or IMAGE_RESOLUTION 0.25] \
    -display_option {{Heat Maps/Routing Congestion} true} $build_dir/$stage/congestion.png
}
