r48: partition clock balance, routed repair and the denser top grid
====================================================================

The denser M8 and M9 grid of r47 cost the top 21.6 ps of setup, through hold
buffers that global route's repair put on the host write handshakes. That repair
inserted about 4,200 hold buffers at the top. Two causes were found.

Partition clock pins
--------------------

The top's skew script showed each partition's registers clocked ahead of the
top's own registers at the slow corner::

  clock/u_place/slow   pin 208.9 ps, mean -36.3 ps and port registers -41.4 to -13.7 ps from the top's mean
  clock/u_slice2/slow  pin 245.0 ps, mean -29.3 ps and port registers -44.0 to -25.8 ps from the top's mean

so every path out of a partition needed hold padding at the top. Each
partition's views stage now writes the mean arrival at its port registers,
measured from its clock pin without a driving cell, and the top's tree stage
adds buffers at each partition clock pin, trying each size, until the two
arrivals meet at the slow corner. On placement estimates::

  clock balance u_place: port registers -48.9 ps from the top's mean, -0.3 ps after BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  clock balance u_slice0: port registers -41.4 ps from the top's mean, -4.2 ps after BUFx2_ASAP7_75t_L
  clock balance u_slice3: port registers -56.7 ps from the top's mean, -5.5 ps after BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L

The skew script also took a partition's insertion with the driving cell of the
partition's own constraints on its clock pin, which the top's tree replaces,
so it read each partition 20 to 28 ps later than it is clocked. It now counts
from the pin at every level. On the routed top, each partition's registers are
now within -3.5 to +13.5 ps of the top's mean::

  PASS   clock/u_place/slow         pin 246.2 ps, mean +10.3 ps and port registers +4.9 to +31.9 ps from the top's mean, at most 47.6 ps
  PASS   clock/u_slice0/fast        pin 164.3 ps, mean -3.5 ps and port registers -18.2 to -0.4 ps from the top's mean, at most 47.6 ps

With the partitions clocked with the top, the two flat-timing hold workarounds
of r44 (an earlier minimum input delay on the message post inputs, and
buffers at seven write queue D pins) were taken out. Flat timing passes
without them.

Clock estimates at global route
-------------------------------

Global route's hold repair still padded the ``hw_wready`` paths. On the same
database, the router's estimates from global routes spread the top's register
clock arrivals over 63 ps at the fast corner, while placement estimates gave
21 ps and extraction after routing 20 ps::

  groute est fast: mean 386.3 min 363.0 max 426.4
  placement est fast: mean 319.9 min 307.9 max 329.4

so that repair pads paths that have 40 to 50 ps of hold once routed. Routes of
the top in this series, with the balance in place:

======================================================  ===============  ==============
top                                                     setup, route     hold, route
======================================================  ===============  ==============
r46 layout, M8 and M9 1.6 um every 21.6 um              +21.3 ps         +9.6 ps
r47 grid, 1.9 um every 10.8 um, with balance            -22.5 ps         +8.7 ps
and without the r44 flat-hold workarounds               -9.5 ps          +7.5 ps
and port buffers ahead of the repairs                   -6.5 ps          +7.9 ps
and repair on the routed layout (this build)            +22.7 ps         +9.8 ps
======================================================  ===============  ==============

The last two rows are separate draws. Port buffers now go in before global
route, so that the repairs size them and time the paths through them, and again
after the last repair for a port that lost its buffer. A repair of setup, hold
and limits on extracted parasitics now runs after detailed routing, at 5 ps of
setup and 6 ps of hold margin. It closed the -6.5 ps draw at +8.4 ps in 16 s.
In this build it changed 126 pins at or over their slew and load limits, and
its slack is that of the route.

The full build from an empty folder gave:

=============  ==============  =========  ========  ==========  ===================
level          hold buffers    setup      hold      cell area   router violations
               at groute
=============  ==============  =========  ========  ==========  ===================
rxr_slice      not counted     +53.8 ps   +8.6 ps   4641.0 um2  0
rxr_place      not counted     +35.4 ps   +8.8 ps   8330.2 um2  0
rxr_top        424 (about 4,200)  +22.7 ps   +9.8 ps   6484.6 um2  0
=============  ==============  =========  ========  ==========  ===================

Both partitions changed with the port buffers. The placement partition's route
rose from +13.6 ps of setup and +1.8 ps of hold (r40) to +35.4 ps and +8.8 ps,
and the slice's fell from +58.4 ps (r43) to +53.8 ps.

Flat timing::

  func  slow setup WNS     9.6 ps TNS       0.0 ps, hold WNS    26.6 ps TNS       0.0 ps, 0 unannotated, passed
  func  fast setup WNS   182.6 ps TNS       0.0 ps, hold WNS     8.6 ps TNS       0.0 ps, 0 unannotated, passed

Flat hold rose from +1.8 ps to +8.6 ps, and flat setup fell from +12.7 ps to
+9.6 ps.

Drop at bumps
-------------

The top's grid now has M8 and M9 straps of 1.9 um every 10.8 um on each rail,
35% of each layer, under the deck's 2 um width limit. A first IR check alone
(``--only ir``) on the -6.5 ps draw above read 0.50% on VDD and 0.71% on VSS,
but that run found no whole run of either partition in its build folder and
counted them at 0 W (20 mW in all, against 282 mW)::

  set ::so::watts [list ... "u_place" "0.0" ... "u_slice0" "0.0" ...]

so those figures are not the block's. The whole top run of r49, with each
partition at the power of its own run, reads 1.48% on VDD and 1.44% on VSS,
against 2.63% and 3.36% on the r46 grid. The straps run twice as densely, so
each bump sits closer to a strap of its rail, and the M7 runs to the M8 straps
are half as long.
