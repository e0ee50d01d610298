r45: the stale-packet ECO on the routed slice
=============================================

The change is the patch of the slice RTL described in the stale-packet ECO
note. Its routed form (``eco/stale_packet.tcl``, run by ``flow/eco.tcl`` on the
frozen slice's routed database) adds an 8-bit generation compare between
``m_generation`` and the operand's generation field and makes a stale header
fail the range check, which refuses it as the merge refuses any header. Two
cells then turn its range reason into the duplicate reason at ``vd_reason``.

The first version forced the carry bit of ``m_stop`` at every load. That bit
also feeds the extent compares, which lie on the merge loop, and the compare
came 200 ps ahead of them::

   128.07  408.86 v u_pipeline.m_operand[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    55.27  464.13 v eco_generation_differs_0/Y (XOR2x1_ASAP7_75t_L)
    56.48  520.61 v eco_stale_low/Y (OR4x1_ASAP7_75t_L)
    37.26  557.86 ^ eco_current/Y (NOR2x1_ASAP7_75t_L)
    49.39  607.26 ^ eco_stop_forced/Y (AND2x2_ASAP7_75t_L)
    ...
  -130.73   slack (VIOLATED)

The loads of that bit were then traced through their buffers and inverters to
the first gates. Of 34 gates, one (an AO21 whose cone reads the length field)
belongs to the range compare; the others read extent starts. Forcing the bit at
that gate alone keeps the slice's frozen slack.

=============================  =========  =======  =======================================
routed slice                   setup      hold     change
=============================  =========  =======  =======================================
frozen                         +58.4 ps   +8.4 ps  \-
carry bit forced at each load  -130.7 ps  +8.4 ps  15 cells, stage failed
forced at the range compare    +58.4 ps   +8.4 ps  15 cells added, 0 moved, 37 nets routed
=============================  =========  =======  =======================================

The router reported no violation and no unrouted net. The equivalence check
proved the ECO's routed netlist equal to the patched RTL (75 s)::

  Verdict: EQUIVALENT (exit 0)

The sign-off command's ``frozen`` check on the ECO slice, against the frozen
slice's routed DEF, passed with its ports, pins, pin order, outline, clock tree
and placement kept (6 of 6 items): 15 cells added, none removed, resized or
moved, 37 nets routed again.

The top keeps its own database and takes the ECO slice's views and GDS
(``flow/eco.tcl`` without edits). Its timing with the new views is that of the
frozen top (setup +21.3 ps, hold +9.6 ps). Flat timing across the ECO's levels
(``make flat-timing-eco``) passes both modes: setup +15.2 ps at the slow corner,
hold +1.8 ps at the fast corner. The LEF views of both ECO levels equal the
frozen ones byte for byte.

Not run in this record: the ECO's whole sign-off runs, and the scan shift
simulation of the ECO's netlists, whose chains the frozen check keeps.
