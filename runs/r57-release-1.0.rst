r57: release 1.0, make signoff under the release bars from an empty build
=========================================================================

Release 1.0 is commit ``fe33ef2``. Against r55 it brings three changes that
sign-off reads:

* The limits of every level hold a goal on ``die_area_um2`` that fixes the
  outline frozen at RTL freeze, within about 1 um2 either way: the top
  501.12 x 250.56 um (125,560.6 um2), the slice 157.248 x 103.68 um
  (16,303.5 um2) and the placement partition 93.312 x 216.0 um
  (20,155.4 um2).
* The placement partition's bench models the top's hub (12 request credits
  and 24 verdict slots per slice, a 64-entry order FIFO, in-order verdict
  return), so its header credits are withheld as in the block, and its two
  random runs go on into 8,000 cycles of mixed traffic with configuration
  packets, slice drops of every reason, EXOKAY and error responses, B delays
  of 1 to 40 cycles, posts and stalls of the host or a slice. The workload run
  keeps its clean windows.
* The partition's record was renewed by a whole run with ``--record`` on the
  build of r54, since the bench now draws its random numbers at other points
  (SIGNOFF PASS, 28 passed, goals 4 of 4).

=============================  ===============  ================
``rxr_place``                  before (r54)     after (r57)
=============================  ===============  ================
bench cycles, 12 runs          16,410           16,094
rate figures                   1000, 1000       1000, 1000
mutants, all and control       27/30, 18/20     27/30, 18/20
coverage, lines and branches   100%, 100%       100%, 100%
cell and macro power           69.10 mW         69.07 mW
=============================  ===============  ================

In the mixed phase of seeds 1 and 2, in Verilator, all 4 header credits were
out for 504 and 444 cycles, the hub waited on request credits 201 and 170
times, on verdict slots 355 and 315 and on the configuration intake 12 and
10, and 186 and 203 responses were EXOKAY. The run fails if the hub was never
held, which was seen once with a 64-entry configuration intake. The same five
mutants survive.

Run
---

A fresh clone of ``fe33ef2`` with an empty build folder ran ``make signoff
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8``, one step after the other. CI
(``.ci/run`` from an empty build folder on ``14bce9c``) ran beside it from its
32nd to its 69th minute and passed all 21 steps in 2198 s.

=========================  ======  ======
step                       result  time s
=========================  ======  ======
``flow-rxr_slice``         passed      57
``flow-rxr_place``         passed     158
``flow-rxr_top``           passed     130
``equiv-rxr_slice``        passed       8
``equiv-rxr_place``        passed      11
``equiv-rxr_top``          passed       7
``signoff-rxr_slice``      passed     695
``signoff-rxr_place``      passed     948
``signoff-rxr_top``        passed    1876
``eco``                    passed      42
``equiv-eco-rxr_slice``    passed      78
``signoff-rxr_slice_eco``  passed     642
``signoff-rxr_top_eco``    passed    1686
``handoff-frozen``         passed      22
``handoff-eco``            passed      21
``scan-shift``             passed      28
``scan-shift-eco``         passed      26
``flat-timing``            passed      29
``flat-timing-eco``        passed      26
``targets``                passed     206
``targets-ir-eco``         passed       3
``xcheck``                 passed       5
=========================  ======  ======

The steps took 6704 s (112 minutes). Every release run says SIGNOFF PASS::

  SIGNOFF PASS rxr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxr_place: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rxr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rxr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  22 passed, 0 failed

The slice and the ECO slice count one check more than in r55, because their
limits now hold a goal. The goals check of each level reads::

  rxr_top    1.2556e+05 (at least 1.2556e+05), 1.2556e+05 (at most 1.2556e+05), and both rate goals at 1000
  rxr_slice  16303 (at least 16303), 16303 (at most 16304)
  rxr_place  20155 (at least 20155), 20155 (at most 20156), 1000 (at least 990), 1000 (at least 990)

Results
-------

The routed DEFs of all three levels are the same as those of r54 apart from the
date, and so are the figures:

==========================================  =====================================
figure                                      r57
==========================================  =====================================
setup WNS, slice, place, top (SS)           +68.0, +31.5, +27.6 ps
hold WNS, slice, place, top (FF)            +7.9, +8.3, +9.4 ps
flat timing, setup and hold, func           +9.6 ps (SS), +8.6 ps (FF)
ECO slice setup and hold                    +69.0 ps, +7.9 ps
ECO flat timing, setup and hold, func       +8.4 ps (SS), +8.5 ps (FF)
power, top with its partitions              281.93 mW
static IR drop, top at bumps, worst total   1.49% VDD, 1.44% VSS; 1.85%
mutants, slice, place, top                  30/30, 27/30, 28/30
==========================================  =====================================

Of the hand-off views, 25 of the 28 files of each set are byte for byte those
of the build of r54. The three GDS files differ in their bytes, and their
shapes were not compared.

Not checked
-----------

The DRC deck ran on the windows that the command draws (266 of the top's
1,326, 44 of the placement partition's 220 and 36 of the slice's 176), with
the SRAMs taken as their LEF pins. ASAP7 has no antenna rules. Every figure
that rests on the SRAMs' typical views is an estimate.
