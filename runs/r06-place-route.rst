r06: placement partition at global and detailed route
=====================================================

Commit ``ef3d132``. The placement partition went through the same stages as
the slice in r05. Timing and area after each stage, slow and fast corners
together:

=========  ==========  ==========  =========  =========  ===========
stage      setup (ps)  TNS (ps)    hold (ps)  cell um2   utilization
=========  ==========  ==========  =========  =========  ===========
place      +29.4       0           n/a        7,759.0    67.7%
cts        -79.1       -79.1       -49.9      8,671.1    75.7%
groute     -67.0       -4,859.0    +6.0       9,275.3    80.9%
=========  ==========  ==========  =========  =========  ===========

Global routing reported no overflow, but 15.7% of the die above what detailed
routing can fill, the worst at 123% in the spine between the staging macros.
Detailed routing then did not converge. Violations over the first iterations
were 70,494, 109,514, 37,637 and 28,172, and the run was stopped. Of the
shorts in the last report, most lay at x 30 to 60 um and y 120 to 180 um, the
spine beside the staging macros' pin edges, on M3, M5 and M6.

Setup at global route fails at the receive ports. Beside the clock gate of
r04, the beat registers miss by up to 50 ps::

  Startpoint: rx_tdata[238] (input port clocked by clk)
  Endpoint: u_intake.beat_data[238]$_DFF_P_
  -50.23   slack (VIOLATED)

These registers are placed near their loads over the whole height of the
partition, far from the receive pins on the west edge, while their inputs
keep only 30% of the period. Hold repair added about 15,000 buffers over the
tree and global route, mostly on scan paths, and took cell area 19.5% above
the placement.

A trial from the same stitched database placed with the tree's latency
foreseen and with routability (``-virtual_cts -routability_driven``):

==========================  ==========  ==========
figure at global route      r06         trial
==========================  ==========  ==========
setup WNS (ps)              -67.0       -61.5
setup TNS (ps)              -4,859.0    -333.8
hold WNS (ps)               +6.0        +5.0
cell area (um2)             9,275.3     9,444.5
die above 100% (share)      15.7%       19.8%
==========================  ==========  ==========

Timing improved, crowding did not, so the trial was not taken into the flow.
The partition needs more routing room in the spine, or fewer cells there:
the beat registers beside the receive pins, a registered gate enable, and
fewer scan hold buffers (chains ordered within clock branches) would each
help. No routed placement partition exists, so its sign-off, views and GDS
were not made.
