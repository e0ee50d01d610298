r01: first placement of every level
===================================

Commit ``4cc3e24``. All three levels were taken from the first synthesis through
floorplan, power grid, scan swap, stitching and timing-driven placement on the
derived outline (501.12 x 250.56 um). Timing is the slow corner with 5% derates,
30 ps setup uncertainty and ideal clocks.

=========  ===========  =========  ===========  ==============
level      utilization  WNS (ps)   TNS (ps)     cell area um2
=========  ===========  =========  ===========  ==============
rxr_slice  59.9%        -53.2      -13,086.7    4,170.2
rxr_place  62.5%        -117.6     -104,721.0   7,213.8
rxr_top    15.4%        -84.6      -1,581.5     5,489.4
=========  ===========  =========  ===========  ==============

Every failing path of both partitions started at ``scan_en``::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_rotator.held_data[295]$_DFF_P_
   666.40  666.40 v input external delay
   ...
  -117.57   slack (VIOLATED)

The partition constraints gave every input, ``scan_en`` included, the 70%
boundary budget. ``scan_en`` is held at 0 by case analysis in mode func at
sign-off, and only the flow times it at the functional period (so that shift
paths get hold repair). Its tree to several thousand scan enable pins cannot fit
in the remaining 30%, and the placer spent its effort on an enable that never
switches in functional operation.

The fix was to budget ``scan_en`` from the top's scan port budget (30%) plus
the top's wire to the partition pin, in r02. Global routing estimates showed no
overflow at any level. The placement partition's spine beside the staging
macros' pin edges was the most crowded area (122% of what detailed routing can
fill, 10.9% of the die above 100%).

Not run: clock tree, routing, sign-off timing.
