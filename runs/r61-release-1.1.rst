r61: release 1.1, make signoff under the release bars from an empty build
=========================================================================

Release 1.1 is commit ``111ff2d``. Against release 1.0 (r57) it brings the
spare cells of every level (r59), the stale-packet check made in metal alone
on the base with spares (r60) with its two levels, ``rxr_slice_metal`` and
``rxr_top_metal``, and the sign-off records of all seven levels renewed with
``--record`` on the same layouts.

Run
---

A fresh clone of ``111ff2d`` with an empty build folder ran ``make signoff
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8``, one step after the other, from
11:47. CI (``.ci/run`` from an empty build folder on the same commit, ``env -i``
with an empty home) ran beside it twice. On ``111ff2d`` it
failed one step of 24, ``check-floorplan``, in 2369 s: the project's floorplan
check took the 24 and 23 spare flops of the slice and the placement partition
for registers without scan::

  FAIL rxr_slice scan-flops: 24 without scan: spare_00_dffhqnx1_0 (DFFHQNx1_ASAP7_75t_L), ...
  FAIL rxr_place scan-flops: 23 without scan: spare_00_dffhqnx1_0 (DFFHQNx1_ASAP7_75t_L), ...

The plan keeps the spare flops off the chains, so the rule now passes the
flops that the place stage lists and still fails any other plain register
(``37e2b7d``). It was seen to fail with one spare flop left out of the list and
with no list. On ``37e2b7d`` CI passed all 24 steps in 2205 s. The release
run's ``targets`` step runs the same script, but takes over only its
utilization, keep-out, channel and SLVT items, so the fix changes no result of
this run.

===========================  ======  ======
step                         result  time s
===========================  ======  ======
``flow-rxr_slice``           passed      67
``flow-rxr_place``           passed     234
``flow-rxr_top``             passed     173
``equiv-rxr_slice``          passed       7
``equiv-rxr_place``          passed      12
``equiv-rxr_top``            passed       8
``signoff-rxr_slice``        passed     687
``signoff-rxr_place``        passed    1020
``signoff-rxr_top``          passed    1717
``eco``                      passed      35
``equiv-eco-rxr_slice``      passed      78
``signoff-rxr_slice_eco``    passed     592
``signoff-rxr_top_eco``      passed    1614
``metal``                    passed      39
``equiv-metal-rxr_slice``    passed      81
``gds-layers-metal``         passed      49
``signoff-rxr_slice_metal``  passed     676
``signoff-rxr_top_metal``    passed    1791
``handoff-frozen``           passed      19
``handoff-eco``              passed      20
``handoff-metal``            passed      18
``scan-shift``               passed      20
``scan-shift-eco``           passed      23
``scan-shift-metal``         passed      21
``flat-timing``              passed      21
``flat-timing-eco``          passed      22
``flat-timing-metal``        passed      23
``targets``                  passed     208
``targets-ir-eco``           passed       2
``targets-ir-metal``         passed       2
``xcheck``                   passed       6
===========================  ======  ======

The steps took 9286 s (155 minutes). Every release run says SIGNOFF PASS::

  SIGNOFF PASS rxr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxr_place: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rxr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rxr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS rxr_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rxr_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
  31 passed, 0 failed

The passed counts include the lock check, which compares the project's limits
with the locked copies beside the checkout. A checkout without them counts the
lock check as not applicable, so each level then counts one fewer.

Results
-------

The routed DEFs of the three levels are byte for byte those of the builds of
r59, so the figures equal the records:

==========================================  ===========================================
figure                                      r61
==========================================  ===========================================
setup WNS, slice, place, top (SS)           +60.7, +35.9, +21.8 ps
hold WNS, slice, place, top (FF)            +4.9, +7.5, +7.5 ps
flat timing, setup and hold, func           +18.2 ps (SS), +7.6 ps (FF)
all-layer ECO slice setup and hold          +60.7 ps, +4.9 ps; flat +17.2 ps, +7.6 ps
metal-only ECO slice setup and hold         +49.3 ps, +4.9 ps; flat +16.2 ps, +7.6 ps
power, top with its partitions              281.77 mW
static IR drop, top at bumps, worst total   1.49% VDD, 1.44% VSS; 1.85%, in all three designs
SLVT share, slice, place, top               2.1%, 7.2%, 2.5%
mutants, slice, place, top                  30/30, 27/30, 28/30
metal slice, frozen check                   10 of 10, base layers and V4, M5, V5, M6 held
==========================================  ===========================================

GDS
---

The GDS files of the release build differ from those of r59's build in their
bytes, from byte 18 on, where the file's date stands. ``make gds-rebuilt
GDS_REFERENCE=...`` compared each level's GDS with r59's, layer by layer, by
merged shapes and texts (``scripts/compare_gds.py --all``)::

  rxr_slice  34 layers same, 0 differ, 43 s (2 s reading), 4 threads
  rxr_place  38 layers same, 0 differ, 76 s (3 s reading), 4 threads
  rxr_top    47 layers same, 0 differ, 392 s (8 s reading), 4 threads

So the hand-off GDS files rebuild in their shapes. The metal ECO's layers came
from the same comparison (``gds-layers-metal``) in this run::

  M2              20/0     412586     412782     1700.4721     1701.3540    1.056816 ...  differs
  V1              21/0     929767     929791      301.2451      301.2528    0.029160 ...  differs
  V4              45/0      53312      53312       30.7077       30.7077    0.000000 ...  same
  M5              50/0     107935     107935     2918.7660     2918.7660    0.000000 ...  same
  28 layers same, 6 differ (M2 V1 V2 M3 V3 M4), 48 s (2 s reading), 4 threads
  PASS held V4 M5 V5 M6

The table is line for line that of r60.

Not checked
-----------

The DRC deck ran on the windows that the command draws, with the SRAMs taken
as their LEF pins, and ASAP7 has no antenna rules. Every figure that rests on
the SRAMs' typical views is an estimate. The GDS comparison reads merged
shapes by area, so a change that neither adds nor removes area on a layer (a
shape's edge moved onto another's) would not show.
