r52: a testbench of the placement partition's own
==================================================

The placement partition missed its mutant bar in r51 with 25 of 30 caught
against 26. Two of the survivors, 10 and 28, change the partition's ports in
the cycles after its table walk, but the top's testbench can't reach those
cycles, because the top holds ``rx_enable`` low until the slices have finished
their own, later walks. A monitor of the partition's ports read through
hierarchical references caught 28 in r51 and was refused by the sign-off
command's design check.

Bench change
------------

``tb/place/tb_place.sv`` instantiates ``rxr_place`` alone and stands in for the
top at its ports, from the interface specification (Partition ports). It
drives the receive stream, answers every header with a verdict in header
order against the partition's verdict credits, carries buffer table writes on
configuration verdicts, returns header, AW and W credits as its own FIFO
entries leave, and answers each burst with a B response. A reference of the
parser, the buffer table and the host addressing checks every header, every
AW (alignment, length, 4 KB boundary), every W beat (rotated data, strobes,
last) and every token. Monitors in every run check the credit rules: no
``pv_credit`` before ``init_done``, exactly 8 verdict credits when idle, never
more headers, AW or W transfers than the credits given, ``rx_tready`` low until
``init_done`` and ``rx_enable``, and ``init_done`` no earlier than 256 cycles
after ``rst_n`` rises.

It is listed as an ``[[extra_bench]]`` of ``signoff/rxr_place.toml`` with seven
runs (directed, early, random twice, backpressure, reset twice), about 0.5 s
together. The ``early`` run holds ``rx_enable`` high from reset and returns each
verdict in the first cycle it may, so that a verdict is consumed while the
partition is still paying its initial verdict credits.

Before the sign-off run, each survivor was applied by hand to a scratch copy of
the RTL (not committed). Mutant 28 fails every run (``init_done`` high 5 cycles
after ``rst_n`` rises), and mutant 10 fails the early run with 7 verdict credits
held when idle. Mutants 4, 14 and 93 pass, and so does 19 as the command draws
it.

Whole runs
----------

Commit ``71540d0``, on the layouts built from an empty build folder for r51.
No input of the flow has changed since ``daa3584``, so no stage was redone,
and ``make eco`` found the ECO slice's GDS unchanged. Whole runs of the
sign-off command in both modes, with ``--record``, at ``-j 4``, the three
partition runs side by side and then the two tops:

=============  =======================  =========  ========  ========  ============
level          verdict                  setup, SS  hold, FF  power     mutants
=============  =======================  =========  ========  ========  ============
rxr_slice      SIGNOFF PASS, 27 passed  +68.0 ps   +7.9 ps   48.3 mW   30/30, 19/20
rxr_place      SIGNOFF PASS, 27 passed  +31.5 ps   +8.3 ps   68.7 mW   27/30, 19/20
rxr_top        SIGNOFF PASS, 29 passed  +27.6 ps   +9.4 ps   281.5 mW  28/30, 20/20
rxr_slice_eco  SIGNOFF PASS, 28 passed  +69.0 ps   +7.9 ps   48.3 mW   30/30, 19/20
rxr_top_eco    SIGNOFF PASS, 30 passed  +27.6 ps   +9.4 ps   281.5 mW  28/30, 20/20
=============  =======================  =========  ========  ========  ============

The partition's mutant check now passes::

  PASS  mutants      2 of 2 items passed, 1712 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release

  10,all,caught,"tb_place.test=early,seed=1", ... '~verdict_pop' stuck at 1, in the logic of u_verdict.owed_out
  28,all,caught,"tb_place.test=early,seed=1", ... 'walk_index == 8'd255' stuck at 1 ..., in the logic of u_translate.init_done

=========================  ============  ============
placement partition        r51           r52
=========================  ============  ============
mutants, whole draw        25 of 30      27 of 30
mutants, control draw      19 of 20      19 of 20
whole sign-off run         OPEN          PASS
=========================  ============  ============

The partition's run passing closes the ``levels`` check of both tops, which
read it::

  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS rxr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rxr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

What stays open
---------------

- The command counts an extra bench only outside a release. Under
  ``signoff run --release`` the partition's draw rests on the top's testbench
  alone, which catches 25 of 30, so a release run of ``rxr_place`` would fail
  its mutant bar. No release run was made.
- The survivors 4, 14, 19 and 93 stand as r51 describes them. Mutant 10 is
  caught by one run only, through one verdict that lands in the eight cycles
  of credit payment, so a change of the partition's intake latency could lose
  that catch.
- ``make signoff`` was not run as one sequence. Its steps were run one by one
  on the r51 build, as listed below.

The project's own steps
-----------------------

On the same build: ``xcheck``, ``scan-shift`` and ``scan-shift-eco`` (8 chains
a level), ``flat-timing`` (+9.6 ps setup at the slow corner, +8.6 ps hold at
the fast corner) and ``flat-timing-eco`` (+8.4 ps, +8.5 ps) all pass.
After the top runs, ``targets`` and ``targets-ir-eco`` pass (the IR split is
1.85% at worst, slice 0's VDD, against 3%), and ``handoff-frozen`` and
``handoff-eco`` write 28 files each.

CI
--

``.ci/run`` in a fresh clone of ``71540d0`` with an empty build folder, beside
the two top runs: 21 steps passed, none failed, in 36 minutes (2130 s). Its
mutant step of ``rxr_place`` runs the partition's own bench too.
