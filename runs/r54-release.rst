r54: the partition's own bench as its sign-off bench, and release runs
======================================================================

The sign-off command counts an extra bench only outside a release. Under
``signoff run --release`` the placement partition's mutant draw rested on the
top's testbench alone, 25 of 30 against 26, so a release run of ``rxr_place``
would have failed. The partition's own bench (``tb/place/tb_place.sv``) met the
bars alone in r53, but it had no workload run to give the partition's power.

Bench change
------------

``e83c0d8`` adds a ``workload`` run to the partition's bench. It gives the
partition the top's environment at full rate: a beat offered in every cycle,
tables for 128 line-aligned handles, up to 24 open messages of 8 to 320 lines
in packets of 1 to 64 lines, header credits at once, verdicts 10 cycles after
the header register, AW and W credits in every cycle and B responses 4 cycles
after each burst's last beat. It measures the beats taken over 10,240 cycles
and then the headers of 2,048 one-line packets in an unbroken run, and fails
when either figure is under 990. Every check of the bench stays on.

=========================  =====  ======
figure, seed 1             value  needed
=========================  =====  ======
``rx_beats_per_kcycle``    1000   990
``hh_headers_per_kcycle``  1000   990
=========================  =====  ======

Seeds 1 to 12 all give 1000 and 1000. The check was seen to fail on two
temporary, uncommitted changes of the bench: with 2% of MAC cycles left idle
it read 977 and 985, and with the AW credit returned in only 60% of cycles it
read 1000 and 607, each ending in BENCH FAIL. The eleven other runs give the
same logs as before. All twelve runs take about 1.1 s together.

``f758959`` makes this bench the partition's bench in ``designs/rxr_place.json``
in place of the top's, removes the ``[[extra_bench]]`` entry, and adds goals of
990 on both figures to ``signoff/rxr_place.toml``. ``make checks-rxr_place``
then gives::

  PASS  coverage     3 of 3 items passed, 84 s
  PASS  mutants      2 of 2 items passed, 197 s
        note: survivor 4 (all): rtl/place/rxr_place.sv:74: reset_rotator stuck at 0
        note: survivor 14 (all): rtl/common/rxr_sram_256x64.sv:11: u_translate.table_enable stuck at 1 at pin ce_in of u_translate.u_table_size.u_macro
        note: survivor 19 (all): rtl/place/rxr_place_reader.sv:193: the value after 'if (!read_cycle) begin' inverted, in the logic of u_reader.slot_b_flush
        note: survivor 93 (control): rtl/place/rxr_place_rotator.sv:121: u_rotator.u_rotated_gate.enable stuck at 1
        note: survivor 101 (control): rtl/place/rxr_place_fifo.sv:26: u_burst.u_packet_queue.g_entry[0].u_gate.reset stuck at 0 ...
  figures: bench_rx_beats_per_kcycle=1000 bench_hh_headers_per_kcycle=1000 bench_cycles=16410

=============================  =====================  ================
rxr_place                      before (r53)           after
=============================  =====================  ================
bench at sign-off              the top's, as u_place  its own
mutants outside a release      27 of 30, 19/20        27 of 30, 18/20
mutants at a release           25 of 30               27 of 30, 18/20
coverage, lines and branches   100%, 100%             100%, 100%
cell power                     68.65 mW               69.10 mW
static IR drop, worst rail     0.348%                 0.347%
=============================  =====================  ================

The partition's power now comes from its own workload run, 0.6% above the
figure from the top's workload, and its drop is unchanged. Control mutant 101
survives the partition's bench alone, as in r53, because any reset of 16
cycles or more hides it.

Runs
----

A first attempt, ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_RECORD=--record`` from an empty build folder, stopped every sign-off
step at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its other steps ran: the flows, the equivalence checks, the ECO, the hand-off
views, scan shift and flat timing of both designs and ``xcheck`` passed, and
``targets`` and ``targets-ir-eco`` failed because the sign-off runs' drop
reports were missing (15 passed, 7 failed). The routed DEFs and netlists of
every level, the ECO's included, are the same as those of r53 apart from the
date. The Makefile now says that the two options are never given together.

The record was then renewed by a whole run of the partition with ``--record``
(SIGNOFF PASS, 28 passed), because the first release run of the partition
failed on the top bench's figures that the record still held::

  FAIL  record       16 of 17 items passed, 0 s
        fail measured: 3 recorded figures were not measured: bench_distinct_headers_per_kcycle, bench_distinct_one_slice_headers_per_kcycle, bench_same_message_headers_per_kcycle

The whole run rewrote the partition's rows and dropped those three. Then
every level was run whole with ``--release`` on that build and the committed
record:

=============  ===========================  =========  ========  ========  =====  ============
level          verdict under ``--release``  setup, SS  hold, FF  power     IR     mutants
=============  ===========================  =========  ========  ========  =====  ============
rxr_slice      SIGNOFF PASS, 28 passed      +68.0 ps   +7.9 ps   48.3 mW   0.37%  30/30, 19/20
rxr_place      SIGNOFF PASS, 29 passed      +31.5 ps   +8.3 ps   69.1 mW   0.35%  27/30, 18/20
rxr_top        SIGNOFF PASS, 30 passed      +27.6 ps   +9.4 ps   282.0 mW  1.49%  28/30, 20/20
rxr_slice_eco  SIGNOFF PASS, 29 passed      +69.0 ps   +7.9 ps   48.3 mW   0.37%  30/30, 19/20
rxr_top_eco    SIGNOFF PASS, 31 passed      +27.6 ps   +9.4 ps   282.0 mW  1.49%  28/30, 20/20
=============  ===========================  =========  ========  ========  =====  ============

The slice and the ECO slice ran at ``-j 4``, the partition at ``-j 8`` and the
two tops side by side at ``-j 6``, in about 50 minutes each. The partition's run
counts its goals, and the tops take its new power::

  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS rxr_place: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
        note: each rxr_place counts with the 69.1 mW of its own run
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS rxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rxr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's power rose by 0.45 mW to 281.95 mW and its drop at the bumps from
1.4847% to 1.4853%, within the record's 2%, so the tops' record stands.

``make targets targets-ir-eco`` then passed on these runs. The worst total
drop is still 1.85% against 3% (VDD at ``u_slice0``), and the placement
partition's total 1.55% on VDD::

  PASS ir total/u_place/VDD: 1.55 % (10.8 mV) in the top and rxr_place together, at most 3.0 %
  PASS ir total/u_slice0/VDD: 1.85 % (12.9 mV) in the top and rxr_slice together, at most 3.0 %
  ir split: passed

CI
--

``.ci/run`` in a fresh clone of ``f758959`` with an empty build folder, beside
the first attempt above: 21 steps passed, none failed, in 35 minutes (2106 s).

What stays open
---------------

- The partition's bench models the top loosely in two ways: it holds any
  number of waiting verdicts and never withholds header credits as the top's
  order FIFO would, and its workload window has no configuration packets,
  slice drops or EXOKAY responses, with a fixed B delay.
- Mutants 4, 14, 19, 93 and 101 of the partition survive, as in r51 and r53.
