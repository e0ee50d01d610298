=================================
Skardu-RXR stale-packet check ECO
=================================

This note describes a change made after sign-off. The frozen RTL and scripts
stay as they are. The change is a patch, ``eco/stale_packet.patch``, which
``make eco-rtl`` applies to a copy of the RTL in ``build/eco/rtl``. The design
files ``designs/rxr_slice_eco.json`` and ``designs/rxr_top_eco.json`` name that
copy.

Rule
====

A data packet's header carries an 8-bit generation (Skardu-RXR interface
specification, Formats, Receive header). The frozen design carries it to the
slice and ignores it. With the change, a header to an active context whose
generation differs from the context's generation is stale. It is dropped with
the duplicate reason. A stale header is not merged, is not counted in the
context's lines received, changes neither the context nor its extent set, and
raises no completion.

The context's generation is the one that the accepted post wrote (Skardu-RXR
plan, Data formats, Context word, bits 57:50). Posts are unchanged. A post is
still judged only by the context's state and its own length, and a post that
opens a message still writes its generation into the context.

Where the check sits
====================

The check is made in stage M of the tracker slice, in the merge, beside the
context SRAM, one master for all four slice instances (Skardu-RXR plan, Units,
Tracker slice). It compares the header's generation in M with the generation
field of M's operand.

The compare must use M's operand and not the SRAM read data. The operand comes
from the read data only for a request that read the SRAM. Otherwise R takes it
by forwarding: from M's own result when M holds a request of the same entry,
else from W's result, else from the write-back buffer (Skardu-RXR plan, Units,
Tracker slice, Forwarding). A post just ahead of a header writes its new
generation into that forwarded word, while the SRAM still holds the old one
until the write-back. Only M's operand gives the generation that the header
must meet, as for every other field the merge reads.

The stale condition joins the header acceptance term in the merge, beside
idle, out of range, duplicate and overflow. That term already gates every set
select, the count, the context update, the changed flag and the completion. So
a stale header leaves the merged word equal to M's operand, as a duplicate
does. Gating only the write-back would not be enough: the merged word also
returns to M's operand register and passes to W, and both forward it to the
next request of the message. The write-back buffer also stores every word that
lands, changed or not.

Cost and timing
---------------

The change adds no registers. It adds an 8-bit equality compare of two
registers (about three gate levels) whose output enters the header acceptance
term at an input that arrives earlier than the extent compares. The merge loop
(M's operand register to itself) keeps its depth: in the synthesized slice its
longest path has 23 gates before and after the change. Resynthesized, the slice
has 25 more cells (20,350 to 20,375 with the macros).

Priority
========

A slice reports the first reason that holds, in this order:

#. idle message, when the context is not active. A header to an idle message
   keeps the idle reason, whatever its generation.
#. duplicate, when the header is stale.
#. out of range.
#. duplicate, when the header overlaps a line already received.
#. overflow.

A stale header comes before out of range because it belongs to an earlier
message, so its range against this message's length means nothing.

At the ports
============

What changes:

* The verdict of a stale header on an active context has reason 1
  (duplicate) on ``vd_reason`` of the slice, with ``vd_last`` low. It reaches
  the placement partition as a drop, so the packet's staged beats are
  discarded and nothing is written to the host. The drop counters count it as
  a duplicate (Skardu-RXR interface specification, Configuration and counters,
  Drop counters).
* Reuse of a message ID (Skardu-RXR interface specification, Ordering): a late
  packet of the earlier message that arrives after the new post is dropped as
  a duplicate rather than merged into the new message, when the two posts use
  different generations. The generation has 8 bits, so a packet 256 posts late
  still meets the same generation.
* While ``vd_valid`` is low, as for a post, the value on ``vd_reason`` may
  differ from the frozen design's. It has no meaning there.

What does not change: the ports of every level, their widths and timing, the
verdict latency and order, the credits, the completion records and their
fields, the post path and its status codes, the verdicts of headers that are
not stale, and the outline, pins and macro placement of every level.

Routed change
=============

The change is made on the routed database of the frozen slice by a script of
15 cells, so that every frozen cell keeps its place and only the touched nets are
routed again. Synthesis gives no single net for the header acceptance term, so
the script uses two points that the frozen netlist keeps by name:

* Eight XOR cells and an OR tree compare ``m_generation`` with bits 57:50 of
  ``m_operand`` and give the stale signal.
* The range compare reads the carry bit of ``m_stop`` (bit 20), which no message
  length reaches. The script forces that bit to 1 for a stale header, at the
  range compare's input alone. A stale header on an active context then fails
  the range check, which leaves the merged word, the count and the completion
  as for any refused header. The extent compares read the same bit, but they lie
  on the merge loop, so they keep the register's own value. The scan chain does
  too.
* A stale header on an active context now gives the range reason, the only
  reason of a slice with bit 2 set. Two cells at the D inputs of ``vd_reason``
  turn it into the duplicate reason (bit 2 cleared, bit 0 set).

The script finds the range compare's input by its cone. It follows the carry
bit's loads through their buffers and inverters and takes the gate whose cone
reads the context's length field (bits 29:10 of ``m_operand``). The bit is
forced there alone, because forcing it at every load would put the generation
compare in front of the extent compares on the merge loop.

The equivalence check proves the ECO's routed netlist equal to the patched RTL.
The top keeps its own cells and wires and takes the changed slice's views and
GDS.

Metal-only change
=================

The same change is made a second time on the routed slice of the base with
spare cells, in the metal and via masks alone, as it would be on wafers held
before metal. It uses the same patched RTL, bench patch and equivalence
reference as the all-layer change. Only its implementation differs: no
instance is added, removed, moved, resized or given another master, fill and
taps included, and nets change only on the routing layers. Its levels are
``rxr_slice_metal`` and ``rxr_top_metal``. The top keeps its own layout and
takes the metal slice's views and GDS, one master for all four slices.

The edit, ``eco/stale_packet_metal.tcl``, maps the logic of the all-layer script
onto the spare mix (Skardu-RXR plan, Spare cells):

======================================  ===============================  ======
function                                spare cells                      count
======================================  ===============================  ======
bit equality of the two generations     XNOR2x1                          8
stale, from the equalities              NAND2x1, NOR2x1, NAND2x1         4, 2, 1
current, for the verdict reason         BUFx2, INVx1                     1, 1
forced stop bit                         NOR2x1, INVx1                    1, 1
reason bit 2 cleared                    NAND2x1, INVx1                   1, 1
reason bit 0 set                        AOI21x1, INVx1                   1, 1
======================================  ===============================  ======

The spare buffer takes the reason's loads off the stale net, which the forced
stop bit reads on the merge's path. The spares are picked as the plan's Spare
cells section describes, and the 23 come from both dense groups and three
clusters of the slice.

Routing below M5
----------------

The stage, ``make metal``, routes only the changed nets, on M2 to M4 with their
vias, and holds every other wire:

#. The edit changes connections alone, and the stage fails if any instance,
   master, place or orientation differs from the routed slice.
#. A net that only gains loads keeps its wires. A net that loses pins is cut
   back to where the branch of each lost pin left the rest of the net.
#. In a scratch session every other net is made special, with its shapes as
   special wires, so the router cannot move it. The router routes anew any net
   that has wire above its top layer, so a changed net with wire on M5 or M6 is
   held on a special net of its own, and its new branches start at its driver.
#. The new wiring is spliced into the patched layout, which is read whole, and
   the router's check counts the violations of the final layout.
#. The final layout is compared with the routed slice: instances, pins, supply
   wiring and every unchanged net must be as they were, and no net may differ on
   V4 or above.

Two edit points of the all-layer script lie on nets that run on M5 and M6 in
this base. Cutting a pin off such a net leaves a dead end on the upper layers,
which the router's check counts, or changes those layers. So the edit takes an
equal point below M5 in both cases:

* The range compare reads the stop bit on the B input of an AO21. The stop bit's
  net runs on M5 and M6, so the gate's output is forced to 1 for a stale header
  instead, which B at 1 gives.
* Reason bit 0 enters its register from an AO21 over a net that runs on M6, so
  the new term goes into that AO21's B input, which ORs into its output.

The equivalence check proves the result equal to the patched RTL either way.
A branch is cut back whole, with its upper parts, because a cut end left on the
upper layers is a dead end with spacing and area violations. Each spare is
chosen by the pins of both its input and output nets, and then refined (Skardu-RXR
plan, How an ECO picks a spare), since spares chosen by their inputs alone
spread the compare over groups up to 30 um apart and miss setup.

Results
=======

The figures are the flow's for the routed slice in run r62. Setup and hold rest
on the SRAMs' typical views, derated as the Skardu-RXR plan's Memories section
gives, and are estimates.

=====================================  ===========  =============  ==============
routed slice                           base         all-layer ECO  metal-only ECO
=====================================  ===========  =============  ==============
cells added, moved, removed, resized   \-           15, 0, 0, 0    0, 0, 0, 0
spare cells used                       \-           \-             23 of 432
nets changed                           \-           18             52
setup WNS at the slow corner           +43.0 ps     +42.7 ps       +43.0 ps
hold WNS at the fast corner            +8.4 ps      +8.4 ps        +8.4 ps
router violations, unrouted nets       0, 0         0, 0           0, 0
layers changed                         \-           all            M2, M3, M4, V1 to V3
=====================================  ===========  =============  ==============

The layers changed are read from a comparison of the routed slice's GDS and the
metal ECO's, layer by layer, by their merged shapes and texts
(``make gds-layers-metal``). Every base layer, M1, V4, M5, V5 and M6 are the
same in both.

Registers kept for the change
=============================

The frozen design keeps the header's generation registers from stage I
through the request queue to M, 8 bits in each of 12 queue slots and 5 stages,
136 flops (Skardu-RXR plan, Decisions from review, Generation registers). In
the frozen design nothing reads the last of them, ``m_generation``, for a
header. The change reads it and adds no flops. The check of kept registers
still finds ``s_generation``, ``r_generation`` and ``m_generation`` in the
synthesized slice with the change.
