# FLOORPLAN
# One row pair stays free at the die's bottom edge, so that the outer rail gets
# its vias inside the die. The top edge lies under the partitions and the keep-out.
set core_margin {0.54 0} ;# bottom, top

# The partitions stand where the outline settings put them. The top keeps the
# corridor along the south edge and the east region below the keep-out.
set hard_blocks {rxr_place rxr_slice}
set macro_slots {}

# scan_en stands midway between the mouths of the two channels that lead to the partitions' enable pins.
set pin_regions {
  {left 34.56 250.56 rx_*}
  {right 2 176 hw_* cpl_*}
  {bottom 250 370 msg_*}
  {bottom 175 185 scan_en}
  {bottom 150 200 scan_*}
  {bottom 380 420 clk rst_n}
}
# The M6 and M7 straps run out to the die's edges, and pins beside them break the end-of-line rule there.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}

# UNIT REGIONS
# They seed the first placement. The hub and the posts stand at the south end of the channel between the slice
# columns, the port stage and the arbiter below the keep-out, with the arbiter's inputs from the slices at the
# channel and the write bus's register halfway along the corridor. name, box, instance patterns; a cell joins
# the first region that names it.
set unit_regions {
  stage {140 0 240 34.56} {u_host_port.*_stage*}
  hub {240 0 375 34.56} {u_hub.* u_post_intake.* u_config.* u_completion.g_slice*.record_edge*
    u_completion.cr_credit*}
  east {430.272 0 501.12 180.56} {u_host_port.* u_completion.*}
}
set region_net_pins 32 ;# wider nets draw no logic into a region

# The channels between partitions get no rows: they carry wires and the clock.
set row_halo 4.32
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14
# Two strips narrower than any row that the tap step keeps get rows of their own, each with a tap at its west
# end: the one between the west edge and the placement partition, for the receive port buffers, and one down the
# middle of the channel between the slice columns, for repeaters on the upper slices' ports, which otherwise
# cross 160 um of channel from a partition's port buffer. x0 y0 x1 y1
set edge_rows {
  {0 34.56 4.644 250.56}
  {266.544 34.56 270.864 250.56}
}

# PDN
# layer, width, spacing, pitch, offset
# M6 to M7 and M8 to M9 vias need a wider cut pitch than the default to keep the
# via spacing rules.
set pdn_pin_layer M9
set pdn_straps {
  {M5 0.12 0.072 2.7 1.0}
  {M6 0.288 0.096 5.4 2.0}
  {M7 0.544 0.256 10.8 4.0}
  {M8 1.9 3.5 10.8 4.0}
  {M9 1.9 3.5 10.8 4.0}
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
set scan_en_split_buffer BUFx16f_ASAP7_75t_L
set sync_first_stages {*reset_sync*stage1*}

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.60
# The DC clock gates need about twice the enable setup of the others (58 to 77 ps against 34 to 44 at SS), and the
# gates behind the host-write ready inputs can't spare it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R ICGx*DC_ASAP7*}

# SPARE CELLS
set spare_pitch 30 ;# um
# The top's clusters hold no flop. With 32 spare flops on the top's tree the host port's clock gates were clocked
# 17 ps further ahead of the registers' mean arrival, and the enable path from hw_wready missed setup by 8.6 ps in
# flat timing.
set spare_mix {
  NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1 AOI22x1 1 TIEHIx1 1
}

# CLOCK TREE
# One tree from the corridor feeds the top's registers and the five partition clock pins.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set min_clock_routing_layer M4
set cts_max_skew 20 ;# ps
set cts_max_slew 45 ;# ps at the slow corner
set clock_balance_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_balance_step 15 ;# ps, about one buffer's delay
set clock_balance_limit 6

# TIMING REPAIR
set setup_margin 10 ;# ps
set hold_margin 6 ;# ps
# The repair on the routed layout aims at these, in ps. Hold keeps the margin of the repairs before, which flat
# timing takes back inside a partition. Flat timing reads the paths from the top's input ports to its clock gates
# 13 to 20 ps worse than the top alone, since their budgets then count from the mean arrival of every level's
# registers, so setup aims 20 ps high.
set routed_setup_margin 20
set routed_hold_margin 6
# Long corridor and channel wires came out 50% over the slew limit after extraction at a margin of 0.
set slew_margin 25 ;# percent
# SLVT port buffers, because the host-write ready inputs reach clock gates that sit high in the tree.
set port_buffer BUFx2_ASAP7_75t_SL

# ROUTING
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
