r40: the top routes clean
=========================

Commit ``a41ad30``, on the routed views of both partitions. In r32 the top's
detailed routing ended after five rounds with 99 violations, and extraction
refused the layout on 42 shorts. The router's report placed them in two
spots::

  13 at ( -0.01 72.89 ) - ( 0.23 73.03 ): more nets than tracks
   8 at ( 501.01 29.34 ) - ( 501.12 30.08 ): pins or wires hemmed in by obstructions or supply wires

The first was ``rx_tready``. The top's receive pins are copies of the
placement partition's pins, so the two join by abutment. Hold repair had put
three buffers on that net, and the buffered net then needed a second wire on
the same pin shape. Port hold there was +67 ps with the buffers and about
+6 ps without, against the 6 ps margin. The second group was the host-write
pins on M6 at the east edge, beside the M6 straps that run out to the die
edge, where the end-of-line rule failed.

The fixes:

- Nets that join a partition pin by abutment are marked do-not-touch in the
  floorplan, so no repair reaches them.
- The top's pins keep to M4 and M5, off the M6 and M7 straps.

A first run with these fixes left 2 shorts at (0.04, 119.03), on the placement
partition's ``rx_enable`` input. That pin matched ``rx_*`` in the partition's
pin settings and stood on the die edge, where the top could reach it only along
the edge. The partition's west edge now takes ``rx_t*`` alone, and
``rx_enable`` moved to its east edge.

==========================  ================  ============
figure                      r32               r40
==========================  ================  ============
router violations           99                0
setup WNS, slow (ps)        not extracted     +55.5
hold WNS, fast (ps)         not extracted     +9.0
cell area (um2)             not reported      6385.9
utilization                 not reported      17.9%
GDS                         not written       merged
==========================  ================  ============

Slack is the flow's own, with its extraction read for each corner. The placement
partition was routed again for the pin move: 0 violations, setup +13.6 ps and
hold +1.8 ps (against +29.0 and +7.9 in r21). The route stage now fails on a
router violation, an unrouted net or negative slack. Run on the r32 database
it stops with::

  route: 99 router violations, listed in .../rxr_top/route/drc.rpt; 642 unrouted nets

(the 642 are the abutting receive nets, which that database did not yet mark).
