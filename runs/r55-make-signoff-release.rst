r55: make signoff under the release bars from an empty build
============================================================

r54 ran each level's release run by hand on a build that ``make signoff``
had made. To show the whole sequence as one run, a fresh clone of ``6ce16e7``
with an empty build folder ran ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=8``, one step after the other. Its first hour overlapped the two
top release runs of r54, so its times are longer than those of r53.

=========================  ======  ======
step                       result  time s
=========================  ======  ======
``flow-rxr_slice``         passed      91
``flow-rxr_place``         passed     223
``flow-rxr_top``           passed     247
``equiv-rxr_slice``        passed       8
``equiv-rxr_place``        passed      14
``equiv-rxr_top``          passed      10
``signoff-rxr_slice``      passed     925
``signoff-rxr_place``      passed    1673
``signoff-rxr_top``        passed    1965
``eco``                    passed      42
``equiv-eco-rxr_slice``    passed      86
``signoff-rxr_slice_eco``  passed     672
``signoff-rxr_top_eco``    passed    1955
``handoff-frozen``         passed      20
``handoff-eco``            passed      19
``scan-shift``             passed      22
``scan-shift-eco``         passed      25
``flat-timing``            passed      27
``flat-timing-eco``        passed      35
``targets``                passed     279
``targets-ir-eco``         passed       3
``xcheck``                 passed       8
=========================  ======  ======

The steps took 8349 s (139 minutes). Every release run says SIGNOFF PASS::

  SIGNOFF PASS rxr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rxr_place: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rxr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rxr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  22 passed, 0 failed

The routed DEFs of all three levels are the same as those of r54 apart from
the date, so the figures of r54 stand. What stays open is listed in r54.
