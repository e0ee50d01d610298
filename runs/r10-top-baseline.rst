r10: top placement, starting point
==================================

Commit ``4501ad4``, with the partitions' placed views taken from the partition
build at 09:19 (placed layouts, ``scan_en`` budgeted at 55% of the period inside
the partitions). The top ran floorplan to placement in a build folder of its
own. Timing is the slow corner with 5% derates, 30 ps setup uncertainty and
ideal clocks. The run repeats the last placement of the top exactly.

Two causes stood behind the misses.

* ``scan_en`` enters at x = 323 um and reaches the ``u_place`` pin, 88 um up
  the channel west of the slices, through eight buffers that also feed the
  top's flops. The wire took 312 ps, and ``u_place`` asks for 424 ps of setup
  at that slew.
* The placer put the address queue of the host-write port stage at x = 185 to
  349 um, pulled between the partition's ``aw_`` pins and the ``hw_`` pins at
  the east edge. The last wire to ``hw_awaddr`` was 150 to 290 um long and
  unbuffered.

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_place (rising edge-triggered flip-flop clocked by clk)
   285.60  285.60 v input external delay
   24.89  598.11 v u_place/scan_en (rxr_place)
  -423.90  498.10   library setup time
  -100.01   slack (VIOLATED)

  Startpoint: u_host_port.u_address.out_data[14]$_DFF_P_
   85.83  208.25 ^ rebuffer4536/Y (BUFx2_ASAP7_75t_SL)
  259.27  467.52 ^ hw_awaddr[6] (out)
  -65.52   slack (VIOLATED)

=================================================  =========  =====
ends under 20 ps                                   worst ps   count
=================================================  =========  =====
``u_place/scan_en``                                -100.0     1
``hw_awaddr``                                      -65.5      15
``hw_awready`` to the address queue count          -49.5      2
``hw_awlen``                                       -31.8      2
=================================================  =========  =====

The configuration decoder was split by the placer: its packet queue beside the
hub (x = 89 to 259 um), its response queue beside the completion arbiter
(x = 330 to 480 um). Both halves met timing only because nothing held them
to a place.
