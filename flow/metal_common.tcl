source [file join [file dirname [info script]] common.tcl]

# METAL-ONLY ECO
# The edit changes connectivity alone, and only the changed nets are routed again, up to the top layer below.
# Every other wire, and every shape above that layer, stays as the frozen level left it.
set frozen_dir [file normalize [env_or FROZEN_DIR $root_dir/build/$level]]
set eco_top_layer M4
set patched_def $build_dir/route/patched.def
set scratch_def $build_dir/route/scratch.def
set spliced_def $build_dir/route/spliced.def
set changed_list $build_dir/route/eco_nets.txt
set new_pin_list $build_dir/route/new_pins.txt
set reduced_list $build_dir/route/kept_wires.txt
