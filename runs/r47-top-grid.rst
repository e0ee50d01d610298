r47: a denser top grid for the drop at bumps
============================================

With its supplies fed under bumps (r46), the top's grid drops 2.63% on VDD and
3.36% on VSS against its 2% share::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.6267 % (at most 2), 18.4 mV at u_slice1 (351.648, 198.404)
        fail drop/VSS: 3.3573 % (at most 2), 23.5 mV at u_slice2 (185.76, 85.7)

The block draws 283 mW in 0.126 mm2 (2.3 W/mm2) by the top's sign-off run, of
which the placement partition counts 69 mW and each slice 48 mW, by their own
runs. The drop reaches 19 mV in the top's own cells too, so the top's
grid as a whole is short, not only the path to the partitions' pins. M8 and M9
carry straps of 1.6 um every 21.6 um, 15% of each layer, and M9 is thin. The
deck limits M8 and M9 to 2 um of width, so we laid straps of 1.8 um every
10.8 um on both layers instead (34% of each), and fed every strap of a rail
that lies under a bump's pad.

That layout is another draw of the top's placement and repair. Global route's
hold repair inserted more than 6,000 buffers, some of them on the write and
address queues' inputs from ``hw_awready`` and ``hw_wready``, which are also
the top's setup-critical paths, and the route stage failed::

  cell area 6967.7 um2, taps 134.4 um2, utilization 19.8 %
  setup WNS -21.6 ps, TNS -124.4 ps
  hold WNS 9.8 ps, TNS 0.0 ps

  -21.59  hw_awready -> u_host_port.u_address.u_queue.count[2]$_DFFE_PP_/D
          (through hold17347, hold17313 and hold17314, 85 ps)

==================================  ========  =======  =========  =============
top grid                            setup     hold     cell area  drop at bumps
==================================  ========  =======  =========  =============
M8, M9: 1.6 um every 21.6 um (r44)  +21.3 ps  +9.6 ps  6833 um2   2.63% / 3.36%
M8, M9: 1.8 um every 10.8 um        -21.6 ps  +9.8 ps  6968 um2   not run
==================================  ========  =======  =========  =============

The denser grid was not taken in this session, and the drop stands in
signoff/pending. The hold repair at global route, whose thousands of buffers
make each draw of the top differ by 20 to 40 ps of setup, is the next work,
ahead of the grid.
