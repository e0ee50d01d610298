r32: CI from an empty build folder
==================================

Commit ``0ec4d12``, run as ``.ci/run`` in a fresh clone with its own empty
build folder (the build link had been committed by mistake and was taken out in
that commit, so earlier trial runs had reused built results).

==========================  ============  ========
step                        result        seconds
==========================  ============  ========
checks, three levels        pass, pass    203, 461
checks-rxr_place            fail          213
xcheck                      pass          2
flow-rxr_slice              pass          52
flow-rxr_place              pass          113
flow-rxr_top                open          180
equiv, three levels         pass          5 to 10
early, three levels         pass          82 to 128
check-floorplan             pass          9
check-kept-registers        pass          2
==========================  ============  ========

The whole run took about 48 minutes. ``checks-rxr_place`` failed on its
mutants (25 of 30 against 26)::

  FAIL  mutants      1 of 2 items passed, 212 s
        fail all: 83.333 % (at least 85), 25 of 30 caught

That shortfall now stands as a pending row with its survivors, and a run of
``--only lock,mutants`` with the row reads it as open. The top's detailed
routing, now on the partitions' routed views, left 42 faults::

  [ERROR RCX-0577] 42 faults of the layout; no parasitics are kept.

so its extraction, views and later checks did not run. The top's route was not
examined further in this run.
