source [file join [file dirname [info script]] common.tcl]

# Run by openroad, which draws; the picture is taken from the DEF.
set stage [env_or STAGE place]
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage/$stage.def

save_image -resolution [env_or IMAGE_RESOLUTION 0.25] -display_option {Nets/Signal false} \
  $build_dir/$stage/layout.png
