r05: slice routed
=================

Commit ``ef3d132``. The slice went from the tree through global routing with
repair, fill, detailed routing, extraction and the GDS merge. Three faults
stopped the first runs, each fixed before the next.

* **SRAM pins off track.** The detailed router found no access point for any
  of the 1,473 SRAM pins (``DRT-0073``). The kit's SRAM pins are 24 nm squares
  on M4, one track wide, at 48 nm steps from the macro's lower edge, and the
  macros stood at y = 9.72 and 30.78 um, half and a quarter of a track off.
  Every SRAM of both partitions now stands on a multiple of 2.16 um, the
  common step of rows and M4 tracks (slice 8.64 and 30.24 um; placement
  partition 120.96 and 77.76 um).
* **Pins on the supply straps.** Ten violations were left, seven of them
  shorts of M6 port pins with the M6 straps at the east edge::

    violation type: Short
      srcs: net:cr_length[11] net:VSS
      bbox = (157.1790, 29.5680) - (157.2480, 29.6000) on Layer M6

  The M6 straps run to the east and west edges, where they become supply
  pins, and the pins were placed before the grid. Horizontal signal pins now
  keep to M4.
* **Timing without wires.** The router's extraction reaches the timer only
  through ``read_spef``, so the first report had no wire delay at all (hold
  -38.5 ps at the SRAMs). The stage now writes the SPEF and reads it for each
  corner.

=====================  ============  =============  ===========
figure                 global route  detail route   change
=====================  ============  =============  ===========
setup WNS (ps)         +32.4         +48.7          +16.3
hold WNS (ps)          +6.0          +4.1           -1.9
cell area (um2)        4,875.8       4,875.8        0
utilization            70.0%         70.0%          0
router violations      n/a           0              n/a
=====================  ============  =============  ===========

Global routing ended with no overflow, the tightest spot at 121% of what
detailed routing can fill and 3.9% of the die above 100%. Detailed routing took
9 s on 8 threads, and the whole slice from synthesis to GDS about 35 s.
Routed clock (the project's report, extracted wires):

======  ===================  ==================  =============================
corner  insertion mean (ps)  register skew (ps)  port registers from mean (ps)
======  ===================  ==================  =============================
slow    254.4                26.6                13.3 at most
fast    148.6                23.7                12.2 at most
======  ===================  ==================  =============================

Hold at the routed slice is 4.1 ps, under the 6 ps margin that flat timing at
the top may take. No repair on routed wires was made.
