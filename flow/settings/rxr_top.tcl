# FLOORPLAN
# One row pair stays free at the die's bottom edge, so that the outer rail gets
# its vias inside the die. The top edge lies under the partitions and the keep-out.
set core_margin {0.54 0} ;# bottom, top

# The partitions stand where the outline settings put them. The top keeps the
# corridor along the south edge and the east region below the keep-out.
set hard_blocks {rxr_place rxr_slice}
set macro_slots {}

set pin_copies {rx_* u_place}
set pin_regions {
  {left 34.56 250.56 rx_*}
  {right 2 176 hw_* cpl_*}
  {bottom 100 300 msg_*}
  {bottom 300 380 clk rst_n scan_*}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# The channels between partitions get no rows: they carry wires and the clock.
set row_halo 4.32
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14

# PDN
# layer, width, spacing, pitch, offset
# M6 to M7 and M8 to M9 vias need a wider cut pitch than the default to keep the
# via spacing rules.
set pdn_pin_layer M9
set pdn_straps {
  {M5 0.12 0.072 2.7 1.0}
  {M6 0.288 0.096 5.4 2.0}
  {M7 0.544 0.256 10.8 4.0}
  {M8 1.6 1.0 21.6 8.0}
  {M9 1.6 1.0 21.6 8.0}
}
set pdn_connects {
  {M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}
}
set pdn_macro_halo 0.5
set pdn_macro_grids {
  partitions {rxr_place rxr_slice} {
    {M7 0.544 0.256 10.8 4.0}
  } {
    {M6 M7 0.078} {M7 M8}
  }
}

# IR DROP
# Bumps on M9 feed the top. Each partition draws its own estimate (cells at the
# default activity and its SRAMs) through its M6 pins.
set supply_voltage 0.7
set macro_power {rxr_place 0.065 rxr_slice 0.053} ;# watts
set ir_source_type BUMPS
set ir_sources {-bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1}

# SCAN
set scan_chains 8
set sync_first_stages {*reset_sync*stage1*}

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
