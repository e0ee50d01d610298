r51: reset replay, and whole runs from an empty build
=====================================================

The interface specification now says that a reset leaves no trace at the
ports (Reset at the ports): from the cycle in which ``rst_n`` rises, the same
inputs give the same valid, ready and transfer data in every cycle, for any
reset of 16 cycles or more started in any traffic. The bench had no check of
that rule, and the placement partition's control mutant 104 (the staging
reset stuck off) survived r49 because its only effect is a host write that
leaves one cycle later after a reset.

Bench change
------------

``+test=reset_traffic`` ends with five resets in running traffic, of 16, 17,
16, 17 and 29 cycles, released in even and odd cycles so that each of the two
shorter lengths ends once on each phase of the read rotation. They fall in
mid-packet, in a host burst, with the host port stopped and the staging buffer
full, and with completion records and B responses held. After each release the
bench restarts its stimulus from the same seed and records every port for 2400
cycles, and each replay is compared with the first, cycle by cycle. An input
that differs before any output does is reported as a bench fault. The run grows
from 17,663 to 31,883 cycles.

On a scratch copy of the RTL with the staging reset tied off (mutant 104's
change, not committed) the run fails in the first odd-cycle replay::

  ERROR cycle 22429: reset replay 1: hw_wvalid is 1 in cycle 342 after rst_n rises (bench cycle 20372), 0 in the first replay (bench cycle 17951)
  reset replay 1: hw_wdata differs in 1946 of 2400 cycles

The sign-off run of the partition now catches mutant 104 in this run
(``test=reset_traffic,seed=1`` in its mutant table).

Whole runs
----------

The machine was replaced before this run, so every level was built again from
an empty build folder on commit ``daa3584``. The routed layouts came out with
the same areas and slacks as r48, and every recorded figure in runs/signoff.csv
is unchanged. Whole runs of the sign-off command in both modes, with
``--record``, at ``-j 4``, the partitions side by side and then the two tops:

=============  =======================  =========  ========  ========  ============
level          verdict                  setup, SS  hold, FF  power     mutants
=============  =======================  =========  ========  ========  ============
rxr_slice      SIGNOFF PASS, 27 passed  +68.0 ps   +7.9 ps   48.3 mW   30/30, 19/20
rxr_place      SIGNOFF OPEN, 26 passed  +31.5 ps   +8.3 ps   68.7 mW   25/30, 19/20
rxr_top        SIGNOFF OPEN, 28 passed  +27.6 ps   +9.4 ps   281.5 mW  28/30, 20/20
rxr_slice_eco  SIGNOFF PASS, 28 passed  +69.0 ps   +7.9 ps   48.3 mW   30/30, 19/20
rxr_top_eco    SIGNOFF OPEN, 29 passed  +27.6 ps   +9.4 ps   281.5 mW  28/30, 20/20
=============  =======================  =========  ========  ========  ============

The placement partition is open on its mutants alone, and both tops on
``levels`` alone, through that run::

  OPEN  mutants      1 of 2 items passed, 1699 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  OPEN  levels       1 of 2 items passed, 0 s
        fail rxr_place: build/signoff/rxr_place.full/report.json says OPEN [open: listed at the block's level]

The control draw rose from 18 to 19 of 20 with mutant 104. The whole draw
stays at 25 of 30 against 26, with survivors 4, 10, 14, 19 and 28, and the
control survivor 93. This is the fifth attempt at that bar (r43, r46 twice,
r49, and this one). Read against the RTL, 14, 19 and 93 are equivalent (a read
whose data is registered only in the lookup cycle, a flag that is wrong only in
cycles that do not read it, a data gate whose extra loads are never queued),
10 and 28 can only happen in the cycles after the partition's own table walk,
before the top lets any traffic in, and 4 shows only under a reset shorter
than the specification's 16 cycles. The sign-off command's proof runs on the
partition alone, with free inputs, and finds none of them equivalent. The
reasons stand in signoff/pending.

A sixth attempt, after these runs, added to the bench a monitor of each
partition boundary, with the credit, walk and order rules of the interface
specification (Partition ports), read through hierarchical references to the
partition instances' ports. It catches survivor 28, whose ``init_done`` rises
in the first cycle of the table walk, and the partition's draw would reach
26 of 30. The sign-off command refuses such a bench, because its design check
does not let the bench reach inside the design::

  FAIL  design       13 of 14 items passed, 4 s
        fail bench/inside: 87 places where the bench reaches inside the design: tb/tb.sv:211 dut.u_place, ...
  FAIL  mutants      2 of 3 items passed, 152 s
        fail pending/*: nothing fails under the pending row rxr_place:mutants: remove the row

so the monitor was not kept, and the figure stays at 25 of 30. The command
allows a hardened block a bench of its own, at its own ports, and that is the
remaining route to survivors 10 and 28: a bench of the placement partition
with a reference model of its header, verdict, host-write and token ports. It
has not been written.

The top's survivors 25 and 29 still survive the replay, as the reasons in r50
say they would: both differ only inside a reset.

The project's own steps
-----------------------

The other steps of ``make signoff`` were run one by one on the same build, not
through ``make signoff`` itself, and all pass: ``make eco``,
``equiv-eco-rxr_slice``, the equivalence check of every level,
``handoff-frozen`` and ``handoff-eco`` (28 files each), ``scan-shift`` and
``scan-shift-eco`` (8 chains a level), ``xcheck``, ``targets`` and
``targets-ir-eco``. Flat timing:

==========  ===================  ===================
design      func, slow (setup)   func, fast (hold)
==========  ===================  ===================
frozen      +9.6 ps              +8.6 ps
ECO         +8.4 ps              +8.5 ps
==========  ===================  ===================

The IR split is 1.85% at worst (slice 0's VDD, the top's 1.48% at the pins and
the slice's 0.36%), against 3%.

CI
--

``.ci/run`` in a fresh clone of ``daa3584`` with an empty build folder, beside
the two top runs: 21 steps passed, none failed, in 34 minutes (2045 s).
