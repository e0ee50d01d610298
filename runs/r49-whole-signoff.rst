r49: whole sign-off runs on the r48 build
=========================================

Whole runs of the sign-off command in both modes at every level, each with
``--record`` (runs/signoff.csv), on the layouts of r48 (commit ``88334ee``,
built from an empty folder) and the ECO made on them.

=============  =======================  =========  ========  ========  ===========
level          verdict                  setup, SS  hold, FF  power     IR drop
=============  =======================  =========  ========  ========  ===========
rxr_slice      SIGNOFF PASS, 27 passed  +68.0 ps   +7.9 ps   48.3 mW   0.37%
rxr_place      SIGNOFF OPEN, 26 passed  +31.5 ps   +8.3 ps   68.7 mW   0.35%
rxr_top        SIGNOFF OPEN, 28 passed  +27.6 ps   +9.4 ps   281.5 mW  1.48%
rxr_slice_eco  SIGNOFF PASS, 28 passed  +69.0 ps   +7.9 ps   48.3 mW   0.37%
rxr_top_eco    SIGNOFF OPEN, 29 passed  +27.6 ps   +9.4 ps   281.5 mW  1.48%
=============  =======================  =========  ========  ========  ===========

Against r46, the top's drop at bumps now passes (2.63% and 3.36% before), the
placement partition's hold rose from +1.9 ps to +8.3 ps and its setup from
+11.6 ps to +31.5 ps, and the top gained 7 ps of setup. The slice's mutant check
caught 30 of 30 (19 of 20 in control logic) with the present bench, against
29 of 30 in r46.

Each level is open on one item
------------------------------

The placement partition is open on its mutants alone::

  OPEN  mutants      1 of 2 items passed, 1732 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

and the top and the ECO top on ``levels`` alone, through that run::

  OPEN  levels       1 of 2 items passed, 0 s
        fail rxr_place: build/signoff/rxr_place.full/report.json says OPEN [open: listed at the block's level]

Each survivor was traced at every top port, cycle by cycle, over the bench's
twelve runs and twelve more (random seeds, host back-pressure, errors and
resets of 16 to 24 cycles), in a scratch copy of the bench that was not
committed. None differs at a port in a way that the specification fixes. The
reasons stand in signoff/pending. This is the fourth attempt at the
partition's bar (r43, r46 twice, and this one).

The IR check
------------

A first whole run of the top was stopped after its IR check had run before the
placement partition's run had finished::

  ERROR ir           0 of 1 items passed, 894 s
        error run: macro.report: there is no file build/signoff/rxr_place.full/report.json

The top's run was started again once both partitions had finished. It reads::

  PASS  ir           2 of 2 items passed, 1436 s
        note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 129 points of power.sources
  VDD  Worstcase IR drop: 1.04e-02 V   Percentage drop  : 1.48 %
  VSS  Worstcase IR drop: 1.01e-02 V   Percentage drop  : 1.44 %

The split over the levels passes for both designs (``make targets``,
``make targets-ir-eco``), at 1.85% at worst (VDD at ``u_slice0``, 1.48% in the
top and 0.36% in the slice) against 3%.

Other checks
------------

DRC passes at every level, the top on 266 of the die's 1326 windows as the
command draws them. The ECO slice's ``frozen`` check finds 0 changes to ports,
pins, pin order, outline, clock tree and placement, with 15 cells added and 38
nets rerouted, and the ECO top's finds its netlist, ports and tree unchanged.
Flat timing passes for both designs (setup +9.6 ps and +8.4 ps, hold +8.6 ps
and +8.5 ps), and the scan shift simulation passes every chain of both.
The top's surviving mutants (25 and 29, both in the control of a queue's reset)
and the slice's control survivor 94 still have no better test.
