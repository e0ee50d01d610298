r22: top placement meets setup
==============================

Commit ``64614c7``. Since r16 the top has three more changes.

* ``scan_en`` is split in the stitch stage (``511ac3c``). The top's 11,157 scan
  flops and clock gates take it through a BUFx16f that repair keeps, so the
  partitions' five enable pins sit on a net of their own. Before, the slack at
  ``u_place/scan_en`` moved between -4 and -264 ps with small changes of the
  pins or the netlist, because placement hung the pin at the leaves of the
  flops' tree.
* The host-write bus takes a register halfway along the corridor (``436d3d9``).
  The write data had missed by 60 ps on the 430 um from the partition's south
  edge to the port stage::

    Startpoint: u_place (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_host_port.u_data.out_data[356]$_DFF_P_
     131.4  131.4 ^ u_place/w_data[291] (rxr_place)
    -59.7   slack (VIOLATED)

* The slice record edge registers load every cycle. Their clock gate took its
  enable down the row-free channel at a 510 ps slew, with 102 ps of setup
  (-51.3 ps).

The run was made with the partitions' placed views of r10 and again with the
slice's routed view (written from its routed layout at 09:45) beside the
placement partition's placed view, the newest views of each. The placement
partition has no routed view yet.

======================================  =========  ===========  ===============
figure (slow corner, ideal clocks)      r10        r22, placed  r22, slice
                                                   views        routed view
======================================  =========  ===========  ===============
setup WNS (ps)                          -100.0     +3.5         +7.3
setup TNS (ps)                          -676.8     0            0
ends below 0                            22         0            0
``u_place/scan_en`` slack (ps)          -100.0     +40.1        +45.9
``hw_awaddr`` worst slack (ps)          -65.5      +200.3       +178.2
cell area (um2)                         5,537.3    6,159.0      6,144.1
======================================  =========  ===========  ===============

The worst ends are inside the completion arbiter: a record queue's read
pointer through the round robin to the token count and the output register,
about 25 cells in one cycle (+3.5 ps). With ``scan_en`` at 170 or 190 um
instead of 180, this path and the scan enable pins fell to -10 to -31 ps, so
the layout meets with little in hand.

The placed netlist of the second run is equal to the RTL (equivalence check,
``scan_en`` held at 0, 71 s). The bench passes all 12 runs. The
distinct-message figure went from 971 to 967 with the corridor register.

Clock tree
----------

The clock tree stage runs. With the slice's routed view it gave a latency of
412 to 706 ps and setup WNS -108.4 ps (``scan_en`` to ``u_place``), hold WNS
-33.5 ps. The placement partition's placed view still gives its clock pin
864 fF, and that leaf reaches a slew of 1,080 ps. With both placed views hold
repair stopped at its buffer cap. The tree needs the placement partition's
routed view before it can be judged.

Not run: global and detailed routing of the top.
