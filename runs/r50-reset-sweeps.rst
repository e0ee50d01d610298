r50: reset sweeps for the surviving reset mutants
=================================================

Three surviving mutants leave their bars met but had no better test: the slice's
control mutant 94 and the top's mutant 29, both the reset input of write-back
entry 0's clock gate stuck at 0, and the top's mutant 25, the reset of slice 0's
completion token queue stuck off in the logic of ``token_valid``. The design
review names the first hazard (a write-back entry valid at reset, its gate shut,
a freed context revived after the walk).

Two tasks were added to the reset runs of the bench, from the interface
specification's reset rules:

* ``+test=reset_traffic``: twelve rounds post eight 64-line messages to each
  slice and send one-line packets in runs of six to distinct messages of one
  slice, so that reads come back to back and write-back entries wait dirty.
  ``rst_n`` falls 20 + 11 x round cycles into that traffic for 16, 23 or 30
  cycles. After the walk every message live before the reset must drop a packet
  as idle (the idle drop counter), and take a new post and complete with
  status 0.
* ``+test=reset_random``: fourteen rounds complete twelve messages of slice 0
  with ``cpl_tready`` low, reset at one-cycle steps after the last beat, then
  run the same messages with B responses 30 to 60 cycles late and an error on
  every third. Each completion must come once, after its responses, with its
  own status.

Both tasks fail on scratch copies of the RTL that break the rule they test (an
init walk that leaves the context memory alone, a token queue that keeps its
count through a reset)::

  ERROR cycle 731: idle counter is 0, expected 32
  ERROR cycle 6516: completion for message 561 with 0 of 128 bytes written

and pass on the design. They do not catch the three mutants. A probe in a
scratch copy found slice 3's entry 0 dirty at 2 of the 12 reset points, but the
entry's valid and dirty flags are held in the slice's schedule with their own
reset, so the stale word behind the gate is never read after the reset. The
token's valid flag differs only in the first cycle of a reset, while the queue
behind it is itself in reset. Neither shows at a port with a reset of the
specification's 16 cycles or more.

The bench-dependent checks were run again on every level and on the ECO with
this bench (``--only lock,design,bench,coverage,mutants,gatesim``):

=============  =====  ========  ==============  ============  ===============
level          bench  gatesim   coverage        mutants       control mutants
=============  =====  ========  ==============  ============  ===============
rxr_slice      pass   24 of 24  100% / 98.98%   30 of 30      19 of 20
rxr_place      pass   24 of 24  100% / 100%     25 of 30      18 of 20
rxr_top        pass   24 of 24  100% / 99.72%   28 of 30      20 of 20
rxr_slice_eco  pass   24 of 24  pass            30 of 30      19 of 20
rxr_top_eco    pass   24 of 24  pass            28 of 30      20 of 20
=============  =====  ========  ==============  ============  ===============

The bench's twelve runs take 6.9 s in Verilator. The whole runs of r49 used the
bench before this change, and their other checks do not read it.
