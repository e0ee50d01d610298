r03: scan enable split between the top and the partitions
=========================================================

Commit ``671cfd7``. The partitions' ``scan_en`` input delay went from 45% to
55% of the period, after r02 showed the top's wire from its ``scan_en`` pin to
the partition pins taking about 230 ps against the 143 ps it had been left.

=========  ===========  ====================  ========
level      utilization  WNS r02 -> r03 (ps)   TNS (ps)
=========  ===========  ====================  ========
rxr_slice  59.0%        +53.7 -> +6.7         0
rxr_place  67.7%        +27.1 -> +29.4        0
=========  ===========  ====================  ========

Both partitions still meet setup at placement, the slice with less room
because its enable tree now has 45% of the period. The top's side of the path
was taken up in the top's own runs (r10 to r22), which met setup at placement
with the ``scan_en`` pin midway between the two channel mouths and the top's
own flops on a buffer of their own.

The partitions were re-placed by other runs between these two measurements,
so the slice's figure also reflects a new placement seed; the change was not
repeated on its own.
