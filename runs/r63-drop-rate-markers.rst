r63: drop rates measured at the host over 10,000 packets, and CI in two lanes
=============================================================================

The drops run of the top-level testbench ends with five feeds of one-line
packets offered in every cycle. Each feed counted the beats taken at the
receive port in 1,000 cycles, 200 cycles into the feed. The staging buffer can
take 128 beats ahead of the reader, so a reader that passes over drops too
slowly could hide its shortfall there. A sustained rate from about 885 up to
990 beats per 1000 cycles could still count 990 or more, and a longer window
alone still hides 13 per 1000 over 10,000 cycles.

Each feed now sends an accepted one-line marker after 200 packets and a second
one 10,000 packets later. The figure is the beats from the first marker up to
the second over the cycles between their host writes (``6d2fde5``). The
stream is finished in order, and a reader that is behind always has beats
waiting, so the buffer's fill drops out of the figure. What is left is the
difference in the two markers' latency from the reader to the host, a few
cycles, which is under one beat per 1000 cycles. The drops run grows from
8,284 to 53,434 cycles.

Runs
----

The bench was built in Verilator by ``scripts/run_bench.sh`` against three
designs. The slowed reader is a scratch copy of the current RTL, not
committed, whose reader passes over no dropped packet in one cycle of every
64, a true rate of 984 on the first three feeds.

=======================  ===========  ===========  ==============  =============  ==============
feed                     current RTL  ``ee86783``  ``ee86783``     slowed reader  slowed reader
                         new bench    new bench    old bench       old bench      new bench
=======================  ===========  ===========  ==============  =============  ==============
duplicate                1000         500          500             1000           984
idle                     1000         500          500             1000           984
translation_drop         1000         500          500             1000           984
identical_pair           1000         500          500             1000           999
one_duplicate_in_four    1000         666          667             1000           1000
result                   pass         fail         fail            pass           fail
=======================  ===========  ===========  ==============  =============  ==============

On the current RTL both markers of every feed are written 29 cycles after the
packet is taken. The last two feeds mix in accepted packets, which the
slowdown of the scratch copy hardly touches, so they still read 999 and 1000
there. All 12 runs of the bench pass, and so do the 12 runs of the ECO's
patched bench, whose patch still applies unchanged.

Sign-off checks
---------------

The sign-off command's lock, design, bench, coverage and mutant checks ran on
``6d2fde5`` (``make checks-LEVEL``, ``--only``, so SIGNOFF PARTIAL by the
command's rule). No layout input changed, so no layout was run.

=====================  ===========================================================
level                  result
=====================  ===========================================================
rxr_slice              all five pass; mutants 30 of 30, control 19 of 20 (94)
rxr_slice_eco          all five pass; mutants 30 of 30, control 19 of 20 (94)
rxr_slice_metal        all five pass; mutants 30 of 30, control 19 of 20 (94)
rxr_top                all five pass; mutants 27 of 30 (14, 25, 29), control 20 of 20
rxr_top_eco            all five pass; mutants 27 of 30 (14, 25, 29), control 20 of 20
rxr_top_metal          all five pass; mutants 27 of 30 (14, 25, 29), control 20 of 20
=====================  ===========================================================

Coverage reads 100% of lines at every level and 98.98% to 99.72% of branches.
The survivors are those of run r62. The placement partition has a testbench
of its own, which this change does not touch, and its checks were not run
again.

CI
--

``make ci`` ran its 24 steps one after another in about 37 minutes. From
``9e763dc`` the sign-off checks of the RTL run in one lane and the layout with
the steps that read it in another, side by side. ``.ci/run`` on ``9e763dc``,
with an empty home and build folder, passed all 24 steps in 1701 s:
``checks-rxr_top`` took 616 s in the first lane, and the second lane's flows
took 67 s, 517 s and 242 s. With a step name that neither lane runs, the
summary reports it missing and fails.
