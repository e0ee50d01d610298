r60: the stale-packet check in metal alone
==========================================

The stale-packet change was made a second time on the routed base slice with
spare cells (r59), from spares and rewiring alone, with only the changed nets
routed again on M2 to M4 and every other wire held. Each attempt below ran the
whole stage (``make metal-rxr_slice``, about 25 s at 4 threads); the last one
also ran at 8 threads, as ``make signoff`` does, with the same result. Tries 1
to 4 ran on an earlier build of the base, with one dense group and 6 threads.
The violations are the scratch route's in try 4, and those of the check of the
whole final layout from try 5 on.

Attempts
--------

=====  =================================================  ==========  ===========  ==============================
try    change                                             setup WNS   violations   held layers (V4 to M6)
=====  =================================================  ==========  ===========  ==============================
1      changed nets destroyed and routed afresh           \-          \-           refused: 4 nets ran on M5, M6
2      nets keep their wires, lost branches cut back      -40.8 ps    0            M5 and M6 wires lost
3      the router given M6 with guides on M2 to M4        -35.1 ps    0            215 new elements on M5, M6
4      nets with wire above M4 held apart, cut kept        -39.6 ps    76           same
       their upper part as a stub
5      second dense group at the merge registers          -13.3 ps    33           same
6      stubs cut whole                                    -10.6 ps    14           M5 and M6 lose 49 elements
7      edit points moved below M5 (forced AO21 output,    -29.6 ps    0            same
       reason bit 0 at its AO21's B input)
8      refinement passes of the spare choice              -3.1 ps     0            same
9      spare buffer between stale and the reason's loads  +29.8 ps    0            same
=====  =================================================  ==========  ===========  ==============================

Causes and fixes
----------------

* The router routes anew every net that has wire above its top layer, and a
  net that only gained a load lost its M5 segments (try 2). Given M6 as its
  top layer it kept them, but took M5 for new branches of 12 nets (try 3). So
  such nets are held on a special net of their own in the scratch session,
  and their new branches start at the driver pin, whose own shapes are left out
  of the held copy.
* A branch to a lost pin that climbed to M5 or M6 can't be cut below M5 alone.
  Kept as a stub it left 20 dead ends, 5 lone via pads under minimum area and 8
  spacing faults at the cut ends (tries 4 and 5), which the held copy keeps the
  router from mending. Cut whole it changed M5 and M6 (try 6). The nets were
  the stop bit's net, which has 17 loads and runs on M5 and M6, and the input
  of reason bit 0, which runs on M6. The edit now takes equal points below M5
  there: the range compare's AO21 is forced at its output, which its B input
  at 1 gives, and the reason's term enters the AO21 that drives bit 0 at B.
* The merge stage's generation registers lie 30 um east of the context macro,
  where global placement put them beside the ports, so a second dense group
  was placed at them (try 5).
* Choosing each spare from its input drivers alone left the compare zigzagging
  between the groups: the path from ``m_generation[3]`` crossed 30 um four
  times, 335 ps of spares before the merge. Refinement passes move each gate
  toward all the pins on its nets (try 8), and a spare buffer takes the reason
  bits' loads off the stale net that the forced stop bit reads (try 9).

Result
------

The last attempt passes the stage: no instance changed, 23 spares used, 56
nets changed, 0 router violations in the check of the whole layout, no net
different on V4 or above, setup +29.8 ps and hold +7.6 ps in the flow's own
timing. ``make equiv-metal-rxr_slice`` proves the routed slice equal to the
patched RTL (77 s). The GDS comparison (``make gds-layers-metal``):

::

  M2              20/0     412586     412782     1700.4721     1701.3540    1.056816 ...  differs
  V1              21/0     929767     929791      301.2451      301.2528    0.029160 ...  differs
  V4              45/0      53312      53312       30.7077       30.7077    0.000000 ...  same
  M5              50/0     107935     107935     2918.7660     2918.7660    0.000000 ...  same
  28 layers same, 6 differ (M2 V1 V2 M3 V3 M4), 40 s (1 s reading), 4 threads
  PASS held V4 M5 V5 M6

``tests/check_metal_eco.sh`` passes the finished run and fails each of its ten
bad inputs. The sign-off runs of the metal levels are in r61.

Not checked here: the stage on a base other than r59's, and any net of the
edit that would have to run above M4 (the edit fails on one rather than widen
the layers).
