r46: whole sign-off runs after the flat-hold fix, and the ECO slice
===================================================================

Whole runs of the sign-off command in both modes, one level after the other,
each with ``--record`` (runs/signoff.csv), on the layouts of r44 (top) and r43
(partitions, rebuilt from an empty build folder with the same results) and the
ECO slice of r45.

=============  =======================  =========  ========  ========
level          verdict                  setup, SS  hold, FF  power
=============  =======================  =========  ========  ========
rxr_slice      SIGNOFF PASS, 27 passed  +65.5 ps   +8.3 ps   48.3 mW
rxr_place      SIGNOFF OPEN, 26 passed  +11.6 ps   +1.9 ps   68.9 mW
rxr_top        SIGNOFF OPEN, 27 passed  +20.6 ps   +9.4 ps   282.9 mW
rxr_slice_eco  SIGNOFF PASS, 28 passed  +63.8 ps   +8.3 ps   48.3 mW
rxr_top_eco    SIGNOFF OPEN, 28 passed  +20.6 ps   +9.4 ps   282.9 mW
=============  =======================  =========  ========  ========

The placement partition
-----------------------

The partition's first whole run in this series failed three checks. The bench
then held checks of the partition's own ports (``init_done`` no earlier than
its 256-cycle table walk, no verdict credit before it), written to catch
mutant 28, which makes ``init_done`` rise one cycle into the walk. They caught
it (26 of 30), but sign-off refuses a bench that reaches inside the design::

  FAIL  design       13 of 14 items passed, 66 s
        fail bench/inside: 8 places where the bench reaches inside the design: tb/tb.sv:198 dut.u_place, ...

and from a random start state, gate simulation saw a verdict before any credit
in the second cycle of reset. The checks were taken out again. Its second run is
open on its mutants alone::

  OPEN  mutants      1 of 2 items passed, 1613 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

This is the third attempt at the partition's bar. The first (r43) traced each
survivor to the ports, the second added bench runs from the specification
(extent gaps at every set place, the whole buffer table after a reset, records
lost in a reset), which caught slice mutant 21 but no partition mutant, and the
third watched the partition's own ports. Each survivor and its cause stand in
signoff/pending.

The ECO slice
-------------

The stale-packet ECO slice passes every check, with ``frozen`` against the
frozen slice's routed DEF::

  PASS  frozen       6 of 6 items passed
        ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes, placement 0 changes
  SIGNOFF PASS rxr_slice_eco: 28 passed

Its first run failed only ``design``, for the same partition port checks, which
its bench then still held.

The top
-------

The top's run is open on two checks. Its supplies are now fed under bumps, and
the drop exceeds its share (r47 has the cause)::

  OPEN  ir           0 of 2 items passed, 697 s
        fail drop/VDD: 2.6267 % (at most 2), 18.4 mV at u_slice1 (351.648, 198.404)
        fail drop/VSS: 3.3573 % (at most 2), 23.5 mV at u_slice2 (185.76, 85.7)

``levels`` now names each partition's whole run by its report. The slice's run
is accepted on the slice's GDS, which r43 could not explain; the check had then
no report named and did not find the run in its folder. The placement
partition's open run leaves the item open::

  OPEN  levels       1 of 2 items passed, 0 s
        fail rxr_place: build/signoff/rxr_place.full/report.json says OPEN [open: listed at the block's level]

Every other check passed, DRC on 266 of the die's 1326 windows as the command
draws them, and the mutant check with 28 of 30 (20 of 20 in control logic).
A first run of the top in this series was stopped after its IR check, to lay the
denser grid of r47.

The ECO top
-----------

The ECO top passes the same checks as the top and its ``frozen`` check, which
holds its ports, netlist and clock tree to the frozen top's routed netlist
(3 of 3 items). Its layout is the frozen top's, byte for byte, with the ECO
slice's views and GDS, so it is open on the same two items. A first run with the
frozen top's DEF as the start of ``frozen`` was stopped, because the check
refuses a start that is the final layout itself::

  ERROR frozen       0 of 1 items passed, 9 s
        error run: frozen.start is the final layout itself

  SIGNOFF OPEN rxr_top_eco (not signed off): 28 passed; open: ir, levels

Not run: a whole run of the frozen slice with the bench's newer runs (its run
in this record used the bench before the extent tests, which catch slice mutant
21 in the ECO slice's run), and the scan shift simulation of the ECO's netlists.

