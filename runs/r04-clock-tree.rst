r04: clock tree of both partitions
==================================

Commit ``4501ad4``. Each partition got its own tree from its ``clk`` pin,
bounded to 20 ps of skew and 45 ps of slew at the slow corner, built with LVT
buffers (BUFx4 to BUFx12) and estimated on M5 wire values. The constraints were
read again once the tree stood, so that port budgets count from the mean
register arrival, and setup and hold were repaired with the slow and the fast
corner in one session.

SRAM clock pins
---------------

The first try took the SRAMs' clock pins off the net before the tree and hung
each on the leaf of the nearest ungated register afterwards. In the slice all
five extent macros landed on one BUFx4 leaf up to 112 um away::

  347.50  524.08 ^ u_memory.g_set[0].u_set.u_macro/clk (fakeram_256x128)
  50.00  578.01   library hold time
  -363.69   slack (VIOLATED)

Built with the pins left on the net, the tree clocked the SRAMs among the
registers around them (slice, slow corner: SRAM pins 261 to 268 ps against
registers 251 to 275 ps), so the pins stay on the net.

Hold margin
-----------

Most hold ends are scan paths, QN straight to the next flop's SI between
leaves of different branches. With a 12 ps margin the slice took 4,537 hold
buffers at the tree (the repair's 20% cap) and 5,217 more after global routing,
23% more cell area than at placement. The margin was cut to 6 ps, which covers
the 4 to 6 ps that flat timing at the top loses against the block alone.

===========  ==========================  ==================  ==================
level        figure                      hold margin 12 ps   hold margin 6 ps
===========  ==========================  ==================  ==================
rxr_slice    hold buffers after groute   5,217               2,619
rxr_slice    cell area at groute (um2)   5,043.0             4,823.4
rxr_slice    setup WNS at groute (ps)    -0.7                -4.9
===========  ==========================  ==================  ==================

Placement partition
-------------------

After the tree the placement partition missed setup at one end by 72 to 79 ps,
the clock gate of the receive beat registers::

  Startpoint: rx_tvalid (input port clocked by clk)
  Endpoint: u_intake.u_beat_gate.u_icg
   666.40  981.88 ^ input external delay
    1.59 1070.31 ^ u_intake.u_beat_gate.u_icg/CLK (ICGx2_ASAP7_75t_SL)
  -72.49   slack (VIOLATED)

The gate's enable is ``rx_tvalid & ready``, so the input's 70% budget ends at a
gate that the tree clocks about 200 ps before the mean register arrival. Its
600 registers spread over the whole height of the partition (y 8 to 212 um), so
the gated branch needs four levels below the gate. Cloned gates
(``-clone_clock_gates``), useful skew and ``repair_clock_tree`` left the end at
-81, -137 and -137 ps before repair. Only a registered enable or beat registers
kept next to the receive pins can close it.

Results
-------

=========  ==========  =========  =========  ==========  =============
level      setup (ps)  TNS (ps)   hold (ps)  cell um2    utilization
=========  ==========  =========  =========  ==========  =============
rxr_slice  +19.1       0          +0.9       4,632.4     66.5%
rxr_place  -79.1       -79.1      -49.9      8,671.1     75.7%
=========  ==========  =========  =========  ==========  =============

Hold at the tree stops at the repair's buffer cap, and the rest is repaired at
global route. Skew and insertion at the slice's registers (the project's own
report, estimated wires, slow corner): mean 263.8 ps, registers 250.5 to
274.8 ps, port registers at most 13.2 ps from the mean.

Not checked here: routed timing, sign-off.
