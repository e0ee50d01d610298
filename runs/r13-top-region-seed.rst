r13: regions as a seed for the top's placement
==============================================

Base commit ``2285915`` before it was made, with the RTL of ``59e1771``. The
regions of r11 now take the logic too: a cell joins a region when every
neighbour that has a region has that one. Of 23,852 cells, 9,950 went to the
hub's box and 13,508 to the east box, and 394 stayed free.

Held to the end of placement, the regions act as fences for every other cell.
The buffers that repair adds belong to no region, so the placer and the
legalizer kept them out of both boxes, and the scan enable tree of the 6,700
registers in the east box was built from outside it. The leaf nets ran up to
92 fF, with 7,413 slew violations left after repair::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_host_port.u_data.u_queue.g_wide.g_entry[4].entry[333]$_DFF_P_
   37.50 1122.50 v load_slew9658/Y (BUFx8_ASAP7_75t_L)
  221.00 1343.60 v u_host_port...entry[333]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
  -547.7   slack (VIOLATED)

The regions were then dropped right after the first global placement in the
stitch stage (r13d), so that they only seed the places from which the timed
placement starts. The units kept their places: the hub and the decoder along
the corridor from x = 145 to 375 um, the port stage and the arbiter below the
keep-out.

=====  =================================  ========  ===========
run    regions                            WNS ps    TNS ps
=====  =================================  ========  ===========
r10    none                               -100.0    -676.8
r12    registers, to the end              -845.0    -200,995.7
r13    registers and logic, to the end    -547.7    -290,966.8
r13d   registers and logic, seed only     -59.5     -226.8
=====  =================================  ========  ===========

In r13d the ends left were the ``scan_en`` pins of the partitions (-59.5 ps at
``u_slice0``), the hub's order queue count (-30.3 ps) and the write queue count
behind ``hw_wready`` (-22.2 ps). Both counts ran the late push or pop through
the count's ripple adder::

  Startpoint: u_hub.u_order_fifo.read_pointer[1]$_DFFE_PP_
   71.0  567.4 v _25529_/Y (AO21x2_ASAP7_75t_SL)
   71.3  638.8 ^ _36974_/CON (FAx1_ASAP7_75t_L)
   ...
   27.0  929.0 v _36991_/Y (AND2x2_ASAP7_75t_L)
  -30.3   slack (VIOLATED)

The counts now form plus and minus one ahead, and push and pop only select
(commit ``2285915``); the hub's verdict slot count and the decoder's credit
count, which synthesis named next, got the same form.
