r16: top placement with regions, registered arbiter inputs and scan_en between the channels
===========================================================================================

Commit ``2687734``, partitions' placed views as in r10. The top's own RTL has
the registered arbiter inputs (``59e1771``) and the counts that take push and
pop late (``2285915``). The units seed from their regions (``f027348``), and
``scan_en`` enters the south edge at x = 180 um, midway between the mouths of
the channel west of the slices (to ``u_place``, x = 97 um) and the channel
between the slice columns (to the slices, x = 263 um).

===================================  ==========  ==========
figure (slow corner, ideal clocks)   r10         r16
===================================  ==========  ==========
setup WNS (ps)                       -100.0      -5.8
setup TNS (ps)                       -676.8      -18.9
ends below 0                         22          4
cell area (um2)                      5,537.3     5,959.3
registers                            9,926       10,446
===================================  ==========  ==========

The ends that r10 and r11 named now meet: ``hw_awaddr`` +229.7 ps, the slice
records into the arbiter's queues +470.5 ps, the configuration responses
+542.7 ps and ``cpl_tdata`` +248.0 ps. Four ends remain, all scan paths between
the partitions' pins:

==========================================  ========
end                                         slack ps
==========================================  ========
``u_slice0/scan_en``                        -5.8
``u_slice0/scan_in[7]``                     -4.9
``u_slice1/scan_en``                        -4.4
``u_place/scan_en``                         -3.7
==========================================  ========

The top's wire now brings ``scan_en`` to ``u_place`` 210 ps after the input
delay, inside the top's 25% (238 ps). The miss is the partition's own arc at
the 114 ps slew that the 58 um of channel without rows leaves at its pin::

   113.9   36.4  495.8 v u_place/scan_en (rxr_place)
         -429.9  492.1   library setup time

``u_slice0/scan_in[7]`` is the chain link from ``u_place`` to ``u_slice0``,
380 um through two channels and the corridor with no top cell on it.

Placement noise
---------------

The scan enable tree at placement changes with small changes of the netlist or
the pins. With ``scan_en`` at x = 95, 125, 160, 180, 205, 235 and 263 um the
worst of the four ends above ranged from -5.8 to -48.5 ps, and the hub's region
moved 37 um to the east gave -85.8 ps. The midpoint was kept because it splits
the distance between the two channel mouths. A denser placement (0.75) gave
-40.8 ps at ``u_place/scan_en`` and was not kept.

Clock tree
----------

The top's clock tree stage now has its settings and runs (r15, same layout).
It is not yet a usable tree: the placed views give the partitions' clock pins
433 fF (slice) and 864 fF (placement partition), the whole net inside them, so
the leaf nets to the partition pins reach slews of 5 ns and the latency spread
is 844 to 2,093 ps (setup WNS -548 ps, hold WNS -706 ps after repair). With the
slice's routed view (7.7 fF at ``clk``, written at 09:45) and the placement
partition still placed, the spread was 537 to 802 ps, setup WNS -216 ps and
hold WNS -115 ps, with hold repair stopped at its buffer cap (6,764 buffers).

Not run: global and detailed routing of the top, the equivalence check of the
top's netlist, and the top with both partitions' routed views (the placement
partition's routed view had not been written).
