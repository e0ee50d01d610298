# DIE AND KEEP-OUT
# Partition corners sit on an 8.64 um grid in y and a 1.728 um grid in x, the least
# common steps of rows, sites and the M2 to M7 tracks, so that mirrored copies stay on track.
set die_box {0 0 501.12 250.56}
set keepout_box {431.12 180.56 501.12 250.56} ;# process and thermal monitor

# PARTITION OUTLINES
set partition_size(rxr_place) {93.312 216.0}
set partition_size(rxr_slice) {157.248 103.68}

# PARTITION PLACEMENT
# instance, master, lower left corner in die coordinates, orientation
# The partitions stand 5.184 um off the west edge, where a strip of rows holds the receive port buffers.
set partitions {
  {u_place  rxr_place   5.184  34.56 R0}
  {u_slice0 rxr_slice 107.136 146.88 R0}
  {u_slice1 rxr_slice 273.024 146.88 MY}
  {u_slice2 rxr_slice 107.136  34.56 R0}
  {u_slice3 rxr_slice 273.024  34.56 MY}
}

# TOP REGIONS
set corridor_box {0 0 501.12 34.56}
set east_region_box {430.272 34.56 501.12 180.56}
set max_channel 10.0

# UTILIZATION TARGETS
# standard-cell area over the core less macros and their halos
set target_utilization(rxr_slice) 0.60
set target_utilization(rxr_place) 0.64
set utilization_tolerance 0.05
set macro_halo 2.0

# SPARE CELLS
# cell and count in each cluster, with a tie cell for every few inputs besides. ASAP7 has no two-input mux, so
# AOI22 with a spare inverter stands in.
set spare_mix {
  NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1 AOI22x1 1 DFFHQNx1 1 TIEHIx1 1
}
set spare_vt L
set spare_tie_loads 12
set spare_span 6.0 ;# um of row that a cluster takes
set spare_clearance 1.0 ;# um beyond a macro's halo
