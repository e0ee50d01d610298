# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_slew $cts_max_slew
