r43: whole sign-off runs of every level
=======================================

Whole runs of the sign-off command in both modes, one level after the other,
each with ``--record`` (runs/signoff.csv). The slice and the top were run on
commit ``e8219ee``, the placement partition on ``5188758``, whose RTL, layout
and GDS of that partition are the same.

==========  ==========================  ==============  ============  ==========
level       verdict                     setup, SS (ps)  hold, FF (ps)  power (mW)
==========  ==========================  ==============  ============  ==========
rxr_slice   SIGNOFF PASS, 27 passed     +65.5           +8.3          48.3
rxr_place   SIGNOFF OPEN, 26 passed     +11.6           +1.9          68.9
rxr_top     SIGNOFF FAIL, 28 passed     +1.7            +9.8          89.9
==========  ==========================  ==============  ============  ==========

The placement partition is open on its mutants alone::

  OPEN  mutants      1 of 2 items passed, 1638 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

so the top's ``levels`` check, which needs a passing run of every hardened
block on the same GDS, stays open too. The top's run gave::

  FAIL  levels       0 of 2 items passed, 0 s
        fail rxr_slice: no run of its own has judged this GDS; see 'signoff help levels'
        fail rxr_place: build/signoff/rxr_place.full/report.json says OPEN [open: listed at the block's level]

The slice's item is not explained yet. The slice's run, finished 40 minutes
before the top's check, says PASS and lists the same GDS hash (``29404b85``)
among its inputs. Every other check of the top passed, DRC on 266 of 1326
windows.

Flat timing on these layouts (``make flat-timing``) meets setup with +33.7 ps
at the slow corner but misses hold by 2.6 ps at the fast corner in both modes,
on ``msg_data[40]`` and ``msg_data[39]`` into ``u_post_intake``::

  func  fast setup WNS   166.2 ps TNS       0.0 ps, hold WNS    -2.6 ps TNS      -3.7 ps, 0 unannotated, failed

On the r42 layouts, before the slice and the top were routed again, the same
runs gave +1.8 ps. The top's own flow read +1.2 ps of setup and +10.1 ps of
hold after the new route. The flat run takes its port reference at the mean
arrival over the registers of both levels, the top's own run over the top's
registers alone, so the input hold differs between them. It stands in the
pending list.

Earlier whole runs in this series, and what they found:

- The first run of the placement partition failed ``structure`` on its unread
  ``b_resp[0]``. A write succeeds on OKAY and EXOKAY alike, so only bit 1 of
  the response is read, and the input is now allowed with that reason.
- The first run of the top failed ``structure``, ``crossings``, ``power``,
  ``ir``, ``parasitics``, ``electrical`` and ``gatesim``, which led to r42 and
  to allowed reserved inputs and zero record bits. Its ``crossings`` entry for
  mode shift named a mode that the command does not search, and was dropped.
- The slice's first run failed only ``record``, which wants the figures in
  runs/signoff.csv.
- A top run on the r42 layout passed 28 checks and failed only ``levels``,
  because the slice was routed again (r41) while it ran.

Notes that the runs print and that bound what was judged:

- LVS on ASAP7 traces the GDS's metal and vias to the cells' pins and extracts
  no device. The SRAMs are black boxes taken as their LEF pins.
- The top's DRC ran on 266 of the die's 1326 windows, as the command draws
  them.
- The top is timed on the partitions' Liberty views, not flat. Flat timing is
  the project's own script (``make flat-timing``).
- The top's IR analysis feeds each supply at the 23 M9 pin shapes of its grid.
- Mutants that survive but leave the bar met: slice 21 (merge start with
  ``insert | grow_right`` stuck at 1) and 94 (a write-back entry's gate reset
  stuck off), top 25 (a record FIFO's reset stuck off, in the logic of ``token_valid``) and 29
  (a write-back entry's gate reset stuck off in ``u_slice3``). They have no better test yet.

CI from an empty build folder (``.ci/run`` in a fresh clone of ``fef60a0``,
which differs from the commit of these figures only in records and documents)
took 28 minutes: 18 steps passed or open, 0 failed, with ``flat-timing`` open
on its pending row. Every level routed with no router violation and every
level's routed netlist was proved equal to its RTL.
