r02: scan enable budget
=======================

Commit ``e940d62``. Same flow as r01, with ``scan_en`` at the partitions given
45% of the period as input delay in place of 70%.

=========  ===========  =====================  =====================
level      utilization  WNS r01 -> r02 (ps)    TNS r01 -> r02 (ps)
=========  ===========  =====================  =====================
rxr_slice  58.7%        -53.2 -> +53.7         -13,086.7 -> 0
rxr_place  66.9%        -117.6 -> +27.1        -104,721.0 -> 0
rxr_top    15.4%        -84.6 -> -89.7         -1,581.5 -> -377.0
=========  ===========  =====================  =====================

Both partitions now meet setup at placement. The top's remaining misses are the
``scan_en`` wire from the top's pin to the partitions' ``scan_en`` pins::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_place (rising edge-triggered flip-flop clocked by clk)
  -89.70   slack (VIOLATED)

The wire across the die took about 230 ps, against the 15% (143 ps) that the
45% budget left the top. The split was moved to 55% at the partitions (25% for
the top's wire), from these measured delays, in r03.
