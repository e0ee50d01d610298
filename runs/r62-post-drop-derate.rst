r62: post priority, dropped packets at full rate, the latency assertion, SRAM derates and the unrouted-net check
================================================================================================================

Three faults of the RTL and two weaknesses of the constraints and the flow were
mended together on top of release 1.1 (``ee86783``), and the design was laid
out again from synthesis at every level, with both forms of the stale-packet
ECO on the result.

* The hub took a post only in a cycle in which no data header went to its
  slice, so a post to a slice that got a header every cycle waited without
  bound, held up the posts behind it, and let the new message's first packet
  overtake it (dropped as idle, its line never written). A post left at the
  head of the intake now goes ahead of the next header to its slice
  (``fc124a8``).
* The reader passed over a dropped packet's beats only in the odd cycle with no
  job in progress, so dropped one-line packets freed the staging ring at half
  rate. It now passes over a dropped packet in any cycle without a job, and
  beside a pair that ends the current job (``bdc0d46``).
* The hub's header-to-verdict assertion took a header as uncontended even while
  the slice's stage A waited for a completion-queue slot, and fired under legal
  back-pressure. It now checks only headers whose own credit comes back 7 cycles
  after arrival, which happens only when stage A takes the header at once
  (``ba4d2a7``).
* The SRAM macros' delays take 1.52 late and 0.71 early and their checks 1.52,
  derived from the kit's corner spread, at both partitions and in flat timing
  (``f7e0da4``).
* The route, ECO and metal-only stages no longer skip dont_touch nets in their
  unrouted-net check (``fd6bb18``).

Tests
-----

Each fault got a check in the top-level testbench, written from the
specification, within the bench's 12 runs. On ``ee86783`` they fail:

==============  ==========================================================================================
run             first failure on the old RTL
==============  ==========================================================================================
drops           ``duplicate_rx_beats_per_kcycle: 500 beats taken in 1000 cycles ... at least 990 expected``
                (the five feeds read 500, 500, 500, 500 and 667)
backpressure    ``Assertion failed in tb.dut.u_hub.g_latency[3]`` about 600 cycles into the first part
slice           ``post in a message run: no record ... within 64 cycles``, and the same for cases B and D;
                case C: the counter read behind a new message's first packet counts one idle drop more
==============  ==========================================================================================

With the mended RTL all 12 runs pass, and the five drop feeds read 1000 each.
The unrouted-net check was run by ``make check-unrouted`` on the routed slice:
it passes the slice and lists ``spare_00_tie_0`` once its wire is taken away.

Layout trials
-------------

The levels were laid out in a scratch worktree from the mended RTL and
constraints before the top's settings below, each flow at 8 threads. The slice
and the placement partition closed at once. Routed flow figures, setup and
hold in ps:

===========  ============  ==========  =======================================
level        setup         hold        note
===========  ============  ==========  =======================================
rxr_slice    +43.0         +8.4        sign-off slack run +53.5 / +6.0
rxr_place    +30.3         +8.9        sign-off slack run passed, 36 of 36
rxr_top      +16.0         +9.5        flat timing -3.7 at the slow corner
===========  ============  ==========  =======================================

Flat timing missed setup from ``hw_wready`` to the W queue's entry clock gates:

.. code-block:: text

   -3.72  hw_wready -> u_host_port.u_data.u_queue.g_wide.g_entry[1].u_gate.u_icg/ENA
   -0.74  hw_wready -> u_host_port.u_data.u_queue.g_wide.g_entry[0].u_gate.u_icg/ENA

The top alone read +16.0 ps on the same path. The routed repair had sized those
gates to ICGx5p33DC (LVT), whose enable setup is 74 ps at SS against 34 to 44 ps
for the plain gates, and could not reach its 20 ps aim. The gates sit about
260 ps ahead of the registers' mean arrival, and flat timing counts the port
budget from the mean of every level's registers, about 19 ps later than the top
alone does.

=====  ===============================================  ==============  ===========
try    top setting                                      top alone       flat setup
=====  ===============================================  ==============  ===========
1      as in release 1.1                                +16.0 ps        -3.7 ps
2      DC clock gates not used                          +19.5 ps        +0.1 ps
3      as 2, routed setup aim 30 ps in place of 20      +18.8 ps        -0.3 ps
4      as 2, SLVT port buffers                          +22.9 ps        +3.1 ps
=====  ===============================================  ==============  ===========

Try 4 was kept (``591be6f``). Its top passed the sign-off slack, electrical and
clock checks (+18.0 ps setup, +7.3 ps hold), and flat timing of both ECO forms
on it read +2.5 and +2.1 ps.

Sign-off run
------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` ran on commit
``a97e6ad`` in a new clone. Its build folder was empty until, a few minutes
before, the layout steps (``flow-*``, ``equiv-*``, ``eco``, ``metal``,
``equiv-eco-rxr_slice``, ``equiv-metal-rxr_slice``, ``gds-layers-metal``)
had been made in it from ``591be6f``, whose inputs to those steps equal
``a97e6ad``'s: the three commits between them change only ``tb/`` and the
ECO's bench patch. ``make signoff`` found them up to date and ran every
sign-off step afresh. CI (``.ci/run`` with an empty home, from its own empty
build folder) ran on ``a97e6ad`` beside it: 24 of 24 steps passed in 3011 s, slower than its usual 37 minutes because it shared the machine with the sign-off run and the checks below.

All 31 steps passed (``31 passed, 0 failed``) in 9593 s. The whole sign-off
runs took 666 s (slice), 1047 s (placement partition), 1916 s (top), 645 s and
1747 s (all-layer ECO slice and top) and 721 s and 2006 s (metal-only
ECO slice and top); the top's and the ECO tops' runs shared the machine with CI
and the checks below. Flat timing, scan shift of 8 chains in all three designs,
``make targets`` and both ECOs' IR splits passed.

=====================  ==============  ==========================================
level                  verdict         passed, not applicable
=====================  ==============  ==========================================
rxr_slice              SIGNOFF PASS    28; frozen, antenna, rebuilt, levels, faults, record
rxr_place              SIGNOFF PASS    28; frozen, antenna, rebuilt, levels, faults, record
rxr_top                SIGNOFF PASS    29; frozen, antenna, rebuilt, faults, record
rxr_slice_eco          SIGNOFF PASS    29; antenna, rebuilt, levels, faults, record
rxr_top_eco            SIGNOFF PASS    30; antenna, rebuilt, faults, record
rxr_slice_metal        SIGNOFF PASS    29; antenna, rebuilt, levels, faults, record
rxr_top_metal          SIGNOFF PASS    30; antenna, rebuilt, faults, record
=====================  ==============  ==========================================

The record check is not applicable in a run with ``--record``, which wrote the
figures of every level into ``runs/signoff.csv``.

Sign-off figures (setup at SS and hold at FF, in ps; every one rests on the
SRAMs' typical views and is an estimate):

=====================  ========  =======  =======================================
level                  setup     hold     note
=====================  ========  =======  =======================================
rxr_slice              +53.5     +6.0     SLVT 10.5% (2.1% in r61), power 48.42 mW
rxr_place              +27.2     +8.4     SLVT 7.7%, power 69.68 mW
rxr_top                +18.0     +7.3     SLVT 5.2% with SLVT port buffers, power 283.41 mW
rxr_slice_eco          +55.0     +6.0
rxr_top_eco            +18.0     +7.3
rxr_slice_metal        +53.5     +6.0     frozen 10 of 10 with V4 to M6 held
rxr_top_metal          +18.0     +7.3
flat, base             +3.1      +7.5     ``hw_wready`` to the W register gate
flat, all-layer ECO    +2.5      +7.5
flat, metal-only ECO   +2.1      +7.5
=====================  ========  =======  =======================================

Mutants: slice 29 of 30 (control 19 of 20), placement partition 27 of 30
(18 of 20), top 27 of 30 (20 of 20). Slice 4 was new: the request queue's
bypass into its head register stuck off, one cycle more through an empty
queue. The reworked latency assertion had stopped checking any header that
stage A did not take at once, and so no longer saw it. ``e746775`` makes the
assertion leave out a header only while records of its slice wait at the top.
Top 14 was new too: the order FIFO's full compare off by two, which no run
reaches, because no run fills the order FIFO. The order FIFO can't fill: every packet
in it still holds its descriptor in the placement partition's 32-entry
descriptor queue, which is popped only when the verdict leaves the partition's
verdict FIFO, so at most 32 headers are ever in the order FIFO (23 at the most
in a trial phase that held AW and W while 256 one-line packets of 32 messages
arrived, with the descriptor queue at 31). With the compare changed, that
trial and every run pass with unchanged cycle counts. Top 14 is therefore argued
equivalent under legal traffic, and the bench was left as it is.

Assertion commit
----------------

``e746775`` changes the top's RTL in the assertion and the signal that feeds
it alone. Synthesis of the top from it gives a netlist equal byte for byte to
run r62's, the flow from an empty build folder gives the same routed top DEF,
and the equivalence check proves r62's routed top netlist equal to its RTL
(8 s). The sign-off command's lock, design, bench, coverage and mutant checks
ran on it (``--only``, so SIGNOFF PARTIAL by the command's rule):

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

With the queue mutant applied by hand, the workload, drops, config and random
runs stop on ``g_latency``.

Placement partition 19 (slot B's flush flag with its next state inverted in
both cycles) was worked through again on the new reader: the flag is wrong only
in cycles that don't read it, except right after a reset, and its effect
leaves the ports only on ``w_data`` while ``w_valid`` is low inside a second
reset, which the specification leaves free. A lockstep copy of the mutated
partition beside the bench's showed no port difference in any of the 12 runs.
It stays listed.

Not run
-------

* ``make mutant-proofs`` was not run again. Its proofs name the surviving
  mutants of r56, whose numbers the new RTL changed.
* CI did not run on the commits after ``a97e6ad``.
