r53: make signoff from an empty build, and a stronger partition bench
======================================================================

The whole runs of r52 were made one level at a time on an existing build, and
``make signoff`` had not been run as one sequence. Read against a fresh
checkout, its step list had a gap: the scan shift simulation and flat timing
read the routed netlists that ``make equiv-LEVEL`` writes, and no step of
``make signoff`` made them. Commit ``d1d32c6`` adds the equivalence check of
every level after the flow.

make signoff
------------

A fresh clone of ``d1d32c6`` with an empty build folder, ``make signoff
SIGNOFF_JOBS=8``, one step after the other:

=========================  ======  ======
step                       result  time s
=========================  ======  ======
``flow-rxr_slice``         passed      75
``flow-rxr_place``         passed     205
``flow-rxr_top``           passed     173
``equiv-rxr_slice``        passed      10
``equiv-rxr_place``        passed      15
``equiv-rxr_top``          passed      10
``signoff-rxr_slice``      passed     659
``signoff-rxr_place``      passed    1003
``signoff-rxr_top``        passed    1771
``eco``                    passed      38
``equiv-eco-rxr_slice``    passed      80
``signoff-rxr_slice_eco``  passed     678
``signoff-rxr_top_eco``    passed    1708
``handoff-frozen``         passed      27
``handoff-eco``            passed      22
``scan-shift``             passed      26
``scan-shift-eco``         passed      28
``flat-timing``            passed      31
``flat-timing-eco``        passed      30
``targets``                passed     250
``targets-ir-eco``         passed       4
``xcheck``                 passed       6
=========================  ======  ======

The sequence took 114 minutes (6849 s) on the machine's 15 cores.

The routed DEF and the netlist of every level, and of the ECO slice and ECO
top, are the same as those of the r51 build, line for line apart from the
date, so every slack, area and power figure is that of r52. Every whole run says SIGNOFF
PASS::

  SIGNOFF PASS rxr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rxr_place: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rxr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rxr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  22 passed, 0 failed

Bench change after the run
--------------------------

The partition's own bench was then made strong enough to stand alone
(``23a4ff8``). Its random runs used only buffer handles 0 to 31, so errors
bound to one handle went unseen. Two ``handles`` runs now open messages on all
256 handles, with at most one error response or translation drop in each, and
check the token's error bit. The directed run adds 4 KB splits whose page
number carries over 13 to 39 bits and malformed packets of 129 to 259 beats.
Two ``replay`` runs record 1500 cycles after ``rst_n`` rises and compare every
output, cycle by cycle, after six more resets of 16 to 41 cycles, started in a
host burst, with the staging buffer full or at random, and released in even
and odd cycles. The eleven runs take about 1.7 s together.

``make checks-rxr_place`` on ``23a4ff8`` (lock, design, bench, coverage and
mutants) passes, with 27 of 30 and 19 of 20, survivors 4, 14 and 19 and the
control survivor 93, as in r52.

The bench was also measured alone, with an uncommitted configuration in which
it replaced the top's bench as the partition's bench:

=========================  ============  ============
tb_place alone             before        after
=========================  ============  ============
mutants, whole draw        21 of 30      27 of 30
mutants, control draw      14 of 20      18 of 20
=========================  ============  ============

So the partition's bench alone would meet the release bars. It is not the
partition's main bench, because the partition's power and IR drop come from
the main bench's workload, and the top's workload is the one that runs the
partition at its rated traffic. Making it the main bench needs a workload run
of its own first. Control survivor 101 of that measurement (a packet queue
entry's gate without reset) is hidden by any reset of 16 cycles or more.

CI
--

``.ci/run`` in a fresh clone of ``1cec170`` with an empty build folder: 21
steps passed, none failed, in 35 minutes (2083 s).

What stays open
---------------

- A release run would still fail the partition's mutant bar (25 of 30 by the
  top's bench alone). No release run was made.
- The partition's own bench has no workload run, so it can't give the
  partition's power.
- The replay runs compare every byte of ``w_data``, masked bytes included,
  which is stricter than the specification's reading of transfer data.
