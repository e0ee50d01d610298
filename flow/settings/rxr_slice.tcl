# FLOORPLAN
# One row pair stays free at the die's bottom and top edges, so that the outer
# rails get their vias inside the die.
set core_margin {0.54 0.54} ;# bottom, top

set hard_blocks {}

# Six macros in one row at the west end of the master, all mirrored so that their
# pin edges face the logic to the east. The context macro stands nearest the logic.
# Each lower edge is a multiple of 2.16 um, the common step of rows and M4 tracks, since
# the SRAM pins are single M4 track squares that the router reaches only on a track.
set macro_slots {
  fakeram_256x128 {
    {0.000 8.64 MY} {18.900 8.64 MY} {37.800 8.64 MY} {56.700 8.64 MY} {75.600 8.64 MY}
  }
  fakeram_256x64 {
    {94.500 30.24 MY}
  }
}

set pin_regions {
  {right 0 45 *}
}
# The M6 straps run out to the east and west edges, where they become supply pins, so
# signal pins there keep to M4.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}

set row_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14

# PDN
# layer, width, spacing, pitch, offset
set pdn_pin_layer M6
set pdn_straps {
  {M5 0.12 0.072 2.7 1.0}
  {M6 0.288 0.096 5.4 2.0}
}
set pdn_connects {
  {M1 M2} {M2 M5} {M5 M6}
}
set pdn_macro_halo 0.5
set pdn_macro_grids {
  sram fakeram* {
    {M5 0.12 0.072 5.4 1.0}
  } {
    {M4 M5} {M5 M6}
  }
}

# IR DROP
# The top feeds the partition over the whole length of its M6 straps.
set supply_voltage 0.7
set macro_power {fakeram_256x128 0.005 fakeram_256x64 0.003} ;# watts
set ir_source_type FULL
set ir_sources {}

# SCAN
set scan_chains 8
set sync_first_stages {}

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.68
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}

# SPARE CELLS
set spare_pitch 18 ;# um
# Two denser groups, each with a generation compare and its gating twice over: one beside the context macro,
# and one at the merge stage's generation registers, which global placement puts some 30 um east of it beside the
# ports. name, anchor, mix
set spare_dense {
  context {macro fakeram_256x64} {
    XNOR2x1 8 XOR2x1 2 NAND2x1 6 NOR2x1 6 INVx1 6 BUFx2 2 AOI21x1 2 OAI21x1 2 AOI22x1 2 DFFHQNx1 2 TIEHIx1 1
  }
  merge {cells u_pipeline.m_generation*} {
    XNOR2x1 8 XOR2x1 2 NAND2x1 6 NOR2x1 6 INVx1 6 BUFx2 2 AOI21x1 2 OAI21x1 2 AOI22x1 2 DFFHQNx1 2 TIEHIx1 1
  }
}

# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set min_clock_routing_layer M4
# Sign-off holds port registers to 30 ps of the mean arrival, so the tree is built to a tighter bound.
set cts_max_skew 20 ;# ps
set cts_max_slew 45 ;# ps at the slow corner; sign-off allows 60 at typical

# TIMING REPAIR
set setup_margin 10 ;# ps
# The SRAMs' 50 ps hold is in their view. The margin covers the 4 to 6 ps that the top's flat timing loses
# against the block alone. At 12 ps nearly every scan flop took a hold buffer.
set hold_margin 6 ;# ps
# The repair on the routed layout aims at these, in ps. Hold keeps the margin of the repairs before, which flat
# timing takes back inside a partition.
set routed_setup_margin 5
set routed_hold_margin 6
set port_buffer BUFx2_ASAP7_75t_L

# ROUTING
# The filler of a gap takes the flavour of the cells beside it, so both flavours in use are listed.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
