# DIE AND KEEP-OUT
# Partition corners sit on an 8.64 um grid in y and a 1.728 um grid in x, the least
# common steps of rows, sites and the M2 to M7 tracks, so that mirrored copies stay on track.
set die_box {0 0 540 270}
set keepout_box {470 200 540 270} ;# process and thermal monitor

# PARTITION OUTLINES
set partition_size(rxr_place) {88.128 235.44}
set partition_size(rxr_slice) {181.44 114.48}

# PARTITION PLACEMENT
# instance, master, lower left corner in die coordinates, orientation
set partitions {
  {u_place  rxr_place   0.000  34.56 R0}
  {u_slice0 rxr_slice  96.768 155.52 R0}
  {u_slice1 rxr_slice 286.848 155.52 MY}
  {u_slice2 rxr_slice  96.768  34.56 R0}
  {u_slice3 rxr_slice 286.848  34.56 MY}
}

# TOP REGIONS
set corridor_box {0 0 540 34.56}
set east_region_box {468.288 34.56 540 200}
set max_channel 10.0

# UTILIZATION TARGETS
# standard-cell area over the core less macros and their halos
set target_utilization(rxr_slice) 0.60
set target_utilization(rxr_place) 0.64
set utilization_tolerance 0.05
set macro_halo 2.0
