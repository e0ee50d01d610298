============================
Skardu-RXR integration notes
============================

Skardu-RXR is delivered as one hard block, ``rxr_top``, with its two partition
types inside it. The NIC carries two instances, one per 400G port. Each
instance takes the receive stream of its MAC, the message posts of the host
and the write port of a host bridge, and it returns completion records. The
ports, formats and ordering rules are in the Skardu-RXR interface
specification, and the design behind them in the Skardu-RXR plan.

Clock
=====

* ``clk`` is the only clock, 1.05 GHz (0.952 ns) in functional mode and 100 MHz
  in scan shift. The MAC and the host bridge must present their ports
  synchronous to it and own any crossing into their clocks.
* The block's timing includes 30 ps of setup and 8 ps of hold uncertainty. The
  chip's clock must not need more.
* The clock pin is on the south edge. The block's insertion delay is in its
  Liberty view, and the chip balances its tree to that pin against the
  registers of the MAC and the bridge.
* ``clk`` must run while ``rst_n`` is low, because the registers have a
  synchronous reset.
* ``scan_en`` must be 0 in functional operation.

Reset
=====

* ``rst_n`` is active low and may be asserted and released asynchronously.
* It must stay low for at least 16 cycles of ``clk``.
* The MAC and the host bridge must be reset by the same reset. Before ``rst_n``
  rises the bridge must have discarded any open burst and any B response it
  still owes, and the MAC must have abandoned any packet in progress. A bridge
  that needs more time sets a longer pulse.
* ``rx_tready`` and ``msg_ready`` are raised at most 300 cycles after ``rst_n``
  rises. Nothing sent before then is lost, since the ports take no transfer.
* A reset loses the messages in progress. The host must rewrite the buffer
  table and post its messages again.

Obligations of the neighbours
=============================

MAC (receive stream)
--------------------

* Sets ``rx_tuser[0]`` on the first beat of each packet and clears it on the
  others, and puts the header on the first beat.
* Sends one packet at a time, one 64-byte line a beat, with ``rx_tlast`` on the
  last beat, and holds a beat until ``rx_tready`` takes it.
* May resume in the middle of a packet after reset. Those beats are discarded.

Host bridge (host write)
------------------------

* Takes 64-byte beats and INCR bursts as fixed, since there are no ``awsize``
  or ``awburst`` pins, and expects one ID.
* Returns B responses in AW order, and accepts AW and W independently.
* Reports errors as SLVERR or DECERR, which the block turns into a data error in
  the message's completion.

Host software
-------------

* Writes the buffer table entry for a handle before it posts a message on it.
* Posts a message before the sender can start, so that the post reaches the
  block at least 3 cycles before the message's first beat.
* Keeps one live message per buffer handle, and reposts a handle or a message
  ID only after the earlier message's completion record.
* Uses line-aligned buffers where the full rate is needed. A misaligned buffer
  works but costs one host beat a packet.

Port budgets
============

The block is timed with these external delays in functional mode. The same
figure applies to the inputs and outputs of an interface. All ports are
modelled with a BUFx4_ASAP7_75t_L driver and a 10 fF load. In shift mode, and
for the ``scan_`` ports in both modes, the ports take 30% of the period.

========================  =====  ======================
interface                 edge   input and output delay
========================  =====  ======================
receive stream (``rx_``)  west   380 ps
message post (``msg_``)   south  475 ps
host write (``hw_``)      east   520 ps
completion (``cpl_``)     east   430 ps
``scan_``                 south  30% of the period
========================  =====  ======================

All ports are registered inside the block, and the ready outputs come from
flops. No path runs from an input to an output within one cycle.
``rst_n`` is asynchronous and enters a synchronizer, so it has no budget.

Partition budgets
=================

Each partition is signed off alone against a share of the period at its
ports, and the top is timed with the partitions' views against the rest. The
external delays below count from the mean clock arrival at the registers,
which the top's tree gives the partitions' registers within a few ps of its
own. The minimum external delay is 0 ps at every partition port, so each side
holds its own data past the clock edge.

=============================================  ==============  ================  ============  ================
ports                                          top, func       partition, func   top, shift    partition, shift
=============================================  ==============  ================  ============  ================
``rxr_slice``, every port but ``scan_en``      666.4 ps (70%)  285.6 ps (30%)    7.0 ns        3.0 ns
``rxr_place``, other ports but ``scan_en``     666.4 ps (70%)  285.6 ps (30%)    7.0 ns        3.0 ns
``rxr_place``, receive stream (``rx_t*``)      475.2 ps        476.8 ps          7.0 ns        3.0 ns
``scan_en``, both partitions                   held at 0       held at 0         5.5 ns (55%)  4.5 ns (45%)
=============================================  ==============  ================  ============  ================

* The top's share at a partition port is the time from its own register to
  that pin, wire and port buffers included. The partition's share is the time
  from the pin to its port register, or from the register to the pin.
* The placement partition's receive ports abut the block's ``rx_`` pins, so
  their outside is the block's 380 ps external delay and 95.2 ps (10% of the
  period) of top wire.
* ``scan_en`` reaches the partitions from the block's pin over an unregistered
  wire. The block's pin takes 30% of the period and the wire about 25%, so the
  enable tree inside each partition gets the remaining 45% in shift.
* Both forms of the ECO keep every budget. Each slice is signed off with the
  frozen slice's constraints and port entries, and each top with the frozen
  top's.

Outline and pins
================

* The outline is a 2:1 rectangle of 501.12 x 250.56 um, derived from the first
  synthesis. It is fixed at RTL freeze, and the LEF view gives the final figure.
* The receive stream is on the west edge, the message post on the south edge,
  and the host write and completion on the east edge below the keep-out. The
  clock, reset and scan pins are on the south edge.
* A 70 x 70 um keep-out at the north-east corner holds the die's process and
  thermal monitor. The block has no cell, macro, pin or wire in it, and the
  chip places the monitor there.
* The block uses M1 to M7 for signals over its whole outline, outside the
  keep-out. The chip can route over it on M8 and M9 only where the block's grid
  leaves tracks free.

Supply and IR drop
==================

* The block's grid is on M8 and M9, with straps that the chip's grid connects
  to. VDD and VSS are the only supplies.
* The static IR drop inside the block is budgeted at 3% of the supply per rail:
  2% in the top's grid and 1% inside each partition. The top's share is
  judged with the supplies fed under bumps 50 um apart on each rail, each
  16 um pad on the M9 straps of its rail, as listed in the top's sign-off
  power table. The chip's drop to the bumps comes on top of it.
* In run r62 the top's grid drops 1.49% on VDD and 1.45% on VSS at that
  feed, at the slices' supply pins. With each partition's own drop the worst
  total is 1.85% (VDD at ``u_slice0``). The chip must feed the block at least as
  densely.
* The analysis takes 5 mW for each of the 20 extent-set macros, 3 mW for each
  of the 6 context and buffer table macros, and 4 mW for each of the 4 staging
  macros, 134 mW in all. Cell power follows from the sustained workload's
  activity and is reported with the hand-off.

Scan
====

There are 8 chains. Chain k enters at ``scan_in[k]``, runs through the
placement partition, the four slices and the top's flops, and leaves at
``scan_out[k]``. Shift runs at 100 MHz with ``scan_en`` at 1. The clock gates
take ``scan_en`` as their test enable.

Hand-off views
==============

``make handoff`` builds the views for the frozen design, for the all-layer ECO
and for the metal-only ECO (``make handoff-frozen``, ``make handoff-eco`` and
``make handoff-metal`` build one set each). They are written to
``build/handoff/frozen/LEVEL``, ``build/handoff/eco/LEVEL`` and
``build/handoff/metal/LEVEL`` for each of ``rxr_top``, ``rxr_place`` and
``rxr_slice``, with the SHA-256 of every file in ``hashes.txt`` beside them.

==================  ====================================================================
file                contents
==================  ====================================================================
``LEVEL.gds``       layout, with the cells, the partitions and the macros' layouts merged
``LEVEL.lef``       abstract with outline, pins and the routing blockages of the layers used
``LEVEL_slow.lib``  timing view at the slow corner, and likewise ``_typical`` and ``_fast``
``LEVEL.v``         routed netlist with scan stitched, without taps, fillers and decaps
``LEVEL.spef``      extracted parasitics, one set that serves every corner
``LEVEL.func.sdc``  constraints of mode func, and likewise ``.shift.sdc`` for mode shift
==================  ====================================================================

* Each timing view is written in a session with its corner alone, from the
  level's constraints without the driving cells of its ports, so that the
  clock-to-output of the fast view is the fast corner's. In the slice's views
  of run r53, ``vd_valid`` rises 182 ps after the clock at the fast corner,
  233 ps at the typical and 321 ps at the slow, at the smallest slew and load.
* The SDC files are written from the routed layout with its clock tree. The port
  budgets in them are resolved against the mean clock arrival of that layout's
  registers, with the register nearest the mean as the reference pin.
* The macros have typical views alone. Their delays and checks are derated
  in every timing run from the kit's corner spread (Skardu-RXR plan, Memories).

* Both view sets of release 1.0 were built by run r57, ``make signoff
  SIGNOFF_RELEASE=--release`` from an empty build folder on the release
  commit: the frozen set by its ``handoff-frozen`` step and the ECO set by its
  ``handoff-eco`` step, each from the routed databases of the same run.

The ECO changes only the slices' logic beside their context macros. The
outline, pins and macro placement of every level stay as they are, so the LEF
views of the ECO equal those of the frozen design, and the top's own cells and
wires are the frozen top's.

Metal-only ECO
==============

The stale-packet check is also delivered as a change in metal alone, made on
the base with spare cells (Skardu-RXR stale-packet check ECO, Metal-only
change). It has the function, ports, budgets, outline, pins and macro places of
the all-layer ECO, and every cell of the base stays where it is.

Spares used, all in the slice master, so in each of the four slices:

=========  =====  ==========================================================
cell       count  instances
=========  =====  ==========================================================
XNOR2x1    8      ``spare_merge_xnor2x1_1``, ``spare_merge_xnor2x1_2``,
                  ``spare_merge_xnor2x1_3``, ``spare_merge_xnor2x1_6``,
                  ``spare_merge_xnor2x1_7``, ``spare_06_xnor2x1_0``,
                  ``spare_07_xnor2x1_0``, ``spare_08_xnor2x1_0``
NAND2x1    6      ``spare_merge_nand2x1_0``, ``spare_merge_nand2x1_1``,
                  ``spare_merge_nand2x1_3``, ``spare_06_nand2x1_0``,
                  ``spare_06_nand2x1_1``, ``spare_08_nand2x1_1``
NOR2x1     3      ``spare_merge_nor2x1_1``, ``spare_06_nor2x1_0``,
                  ``spare_06_nor2x1_1``
INVx1      4      ``spare_merge_invx1_4``, ``spare_merge_invx1_5``,
                  ``spare_06_invx1_0``, ``spare_06_invx1_1``
BUFx2      1      ``spare_merge_bufx2_1``
AOI21x1    1      ``spare_06_aoi21x1_0``
=========  =====  ==========================================================

Spares left after the change:

=============  =====  =====================================================
level          left   of them
=============  =====  =====================================================
``rxr_slice``  409    80 in the dense groups, 11 of them XNOR2x1, and 17 XNOR2x1 in the clusters
``rxr_place``  391    all, none used
``rxr_top``    512    all, none used
=============  =====  =====================================================

Mask layers, read from a comparison of the base slice's GDS and the metal ECO
slice's, layer by layer, by merged shapes and texts (``make gds-layers-metal``,
run r62):

==============================================  ==============================
layers                                          base against metal-only ECO
==============================================  ==============================
M2, M3, M4, V1, V2, V3                          differ
M1, V4, M5, V5, M6, their pins and labels       same
every base layer (well, fin, gate, active,      same
diffusion, V0, select, Vt, boundary)
==============================================  ==============================

So a metal ECO wafer needs new M2 to M4 masks and their three via masks. The top
keeps its own cells and wires, and its GDS changes only inside the slices.

Timing against the all-layer ECO, from the sign-off runs of run r62 and flat
timing of the same layouts (estimates, since they rest on the SRAMs' typical
views):

===========================================  ===============  ===============  ===============
figure                                       base             all-layer ECO    metal-only ECO
===========================================  ===============  ===============  ===============
slice setup WNS, slow corner (sign-off)      +53.5 ps         +55.0 ps         +53.5 ps
slice hold WNS, fast corner (sign-off)       +6.0 ps          +6.0 ps          +6.0 ps
flat setup WNS, func, slow corner            +3.1 ps          +2.5 ps          +2.1 ps
flat hold WNS, func, fast corner             +7.5 ps          +7.5 ps          +7.5 ps
slice power at the workload                  48.42 mW         48.42 mW         48.42 mW
===========================================  ===============  ===============  ===============

The slice's worst setup path lies outside the change in all three, and flat
timing's worst path in all three runs from ``hw_wready`` to a clock gate of the
top's host-write port. The metal-only compare is built of x1 spares spread over
two clusters and the merge group, where the all-layer script placed its cells at
the registers.

Steps for the next metal ECO:

#. Write the change as a patch of the RTL and the bench in ``eco/``, as the
   all-layer ECO does, and prove the bench on it.
#. Write an edit script in the form of ``eco/stale_packet_metal.tcl``. It finds
   the frozen registers by name, builds the change from spares with its gate
   procedure, lists the nets it changed and the spares it used, and adds no
   instance. Keep edit points off nets that run above M4: take an equal point
   below, or widen the layers and say why.
#. ``make metal METAL_EDITS=FILE`` runs the stage. It fails on an instance that
   changed, a router violation, an unrouted net, negative slack, or a wire that
   differs on V4 or above.
#. ``make equiv-metal-rxr_slice`` proves the routed slice equal to the patched
   RTL, ``make gds-layers-metal`` gives the mask layers, and the sign-off runs of
   ``rxr_slice_metal`` and ``rxr_top_metal`` with ``scan-shift-metal``,
   ``flat-timing-metal`` and ``targets-ir-metal`` sign it off.
#. A second metal change on top of this one starts from its routed slice
   (``METAL_FROZEN``), and the spares it used are no longer free.

Limits of the analysis
======================

The analysis of every level stands on these limits:

* The SRAMs have typical views alone, derated as the Skardu-RXR plan's
  Memories section gives, so every timing and power figure that rests on them
  is an estimate.
* The SRAMs' power in the drop analysis is the specification's figure per
  macro, not a measured one.
* ASAP7 has no antenna rules, so the antenna check finds nothing to judge.
* The DRC deck runs on a sample of windows that the sign-off command draws:
  266 of the top's 1,326, 44 of the placement partition's 220 and 36 of the
  slice's 176. The SRAMs have no layout there and are taken as their LEF
  pins.

Release 1.1
===========

Release 1.1 is the base with spare cells at every level, the stale-packet ECO
made on it in all layers, and the same change made in metal alone, each signed
off at every level with the same limits, and the hand-off views of the three.

* ``make handoff`` writes ``build/handoff/frozen``, ``build/handoff/eco`` and
  ``build/handoff/metal``. The metal set differs from the all-layer one in the
  slice's GDS, netlist, SPEF, timing views and SDC files, and in the top's GDS
  and timing views. The SDC files differ only in the register that stands for
  the mean clock arrival. The metal slice's LEF holds the same pins and shapes
  as the others in another order, since its database is read back from DEF.
  The placement partition's views and the top's netlist, SPEF, LEF and
  constraints are the same in both sets.
* The base's outline, pins, macro places and partition budgets are those of
  release 1.0.
* Releases 1.1 and 1.0 derate the SRAMs less than the limits above give. The
  integration notes in each release's own commit state its derate.
* The base's layout differs from 1.0's by its spares and the placement and
  repair around them, so 1.0's views do not serve the base 1.1 design.

Release 1.0
===========

Release 1.0 holds the frozen design and the stale-packet ECO, both signed off
at every level with the same limits, and the hand-off views of each.

* ``make handoff`` writes the views to ``build/handoff/frozen/LEVEL`` and
  ``build/handoff/eco/LEVEL``. The ECO set differs from the frozen one in the
  slice's views, all but its LEF, and in the top's GDS, SPEF and timing
  views. The placement partition's views, every LEF and the top's netlist and
  constraints are the same in both.
* The partition budgets are given above and are the same for both designs.
