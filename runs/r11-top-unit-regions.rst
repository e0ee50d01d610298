r11: top units held in regions
==============================

Commit ``4501ad4`` with two region boxes on the top's registers: the hub, the
post intake and the configuration decoder in the corridor at x = 190 to 340
um, and the host-write port stage and the completion arbiter below the
keep-out (x = 425 to 501 um, y = 0 to 181 um). Pins of ``msg_`` moved beside
the hub and ``scan_en`` to x = 165 um.

WNS fell from -100 to -660 ps. The regions showed two paths that are long by
design once the units stand where the floorplan puts them.

* Slice records. The slices' ports face the channel between the slice
  columns, so a record from ``u_slice1`` runs 150 um down the channel and
  160 um along the corridor into the arbiter's queue::

    Startpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_completion.g_slice[1].u_record_fifo.g_wide.g_entry[3].entry[5]$_DFF_P_
     238.52  238.52 ^ u_slice1/cr_index[5] (rxr_slice)
     215.60  454.12 ^ load_slew14166/Y (BUFx2_ASAP7_75t_L)
    -660.28   slack (VIOLATED)

* Configuration responses. The decoder's response queue count goes through
  the arbiter's round robin and back to the pop in one cycle, so the corridor
  is crossed twice::

    Startpoint: u_config.u_response_queue.count[0]$_DFF_P_
    Endpoint: u_completion.output_fields[29]$_DFF_P_
    -474.5   slack (VIOLATED)

Both were changed in the RTL (commit ``59e1771``): each slice record now takes
a register at the channel's south end, and the decoder sends each response
from a register into a 4-entry queue in the arbiter, against a credit for each
entry. The bench passed all 12 runs after the change.

Registers alone in the regions (r12, same boxes with the new RTL) left the
logic between them free, and the placer stretched it along the corridor toward
the partition pins: the host-write data mux ran into the corridor at x = 0 to
225 um, and WNS was -845 ps.
