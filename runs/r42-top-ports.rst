r42: port buffers and repeater rows at the top
==============================================

Commits ``88b0f99`` and ``b3c837d``, on the routed views of both
partitions. The first whole sign-off run of the top, on the r40 layout, failed
these checks (other checks of that run passed; it was stopped before its
decks)::

  FAIL  structure   fail drivers: 8 nets with drivers that can fight: scan_out[0], scan_out[1], ...
  ERROR power       error run: ... error: lvalue required as left operand of assignment
  FAIL  parasitics  fail SS: 643 of 37329 loaded nets have no or partial parasitics: rx_tdata[0], ...
  FAIL  electrical  fail slew/func/SS: 141 pins over; worst load_slew7665/A 0.4938 ns (at most 0.32)
                    fail port_buffers: 648 ports meet logic with no buffer or pad between: ...

Causes and fixes:

- **Scan outputs.** Stitching took the top's ``scan_out[k]`` pins off the net
  that ``u_slice3`` drives and gave them a new net, but left the old net with
  the port's name. The written netlist then had two drivers on each
  ``scan_out`` bit, and the command's activity simulation failed to build. The
  kept net is now renamed ``scan_chain_k``.
- **Receive ports.** The receive pins joined the placement partition's pins by
  abutment, with no wire and no buffer. The partitions now stand 5.184 um off
  the west edge, and a strip of 800 rows with a tap each holds a buffer on
  every receive port. The global-route stage buffers every top port, as it
  does at the partitions (635 buffers).
- **Slew.** The upper slices' port nets ran about 160 um down the channel
  between the slice columns from the slice's BUFx2 port buffer, with no row on
  the way for a repeater (0.56 ns against 0.32 at the slow corner). A strip of
  rows 4.32 um wide down the middle of that channel takes the repeaters, and
  slew repair at global route keeps a 25% margin. A probe of the routed top
  then found no pin over the limit at the slow corner.

===========================  ==========  ===========
figure (flow's extraction)   r40         r42
===========================  ==========  ===========
router violations            0           0
setup WNS, slow (ps)         +55.5       +31.7
hold WNS, fast (ps)          +9.0        +9.9
port buffers                 0           636
cell area (um2)              6385.9      6530.1
slew violators, slow         141         0
===========================  ==========  ===========

The partitions' flow figures did not change with the floorplan. The top's
clock arrival at the partition pins (183 to 238 ps at the slow corner in r40)
put the upper slices' registers about 40 ps ahead of the top's own registers.
That is not repaired here, and the figure for this layout is in the targets
report of r43.
