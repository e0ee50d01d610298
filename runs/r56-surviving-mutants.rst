r56: surviving mutants against the RTL
======================================

The sign-off command's mutant check left eight survivors that still meet its
bars. Its own proofs compare the two netlists from independent states without a
reset, so they find none equivalent. We checked each survivor against the RTL
from one start state shared by both copies, with the reset rule of the
interface specification (Reset at the ports): ``rst_n`` low for at least 16
cycles, and the ports compared from the cycle in which it rises.

Set-up
------

``make mutant-proofs`` runs ``tests/cases/mutants/prove.py`` on the proofs of
``tests/cases/mutants/proofs.toml``, outside CI, and fails unless every proof
passes. For each proof it copies the level's design files to
``build/mutant-proofs/NAME``, applies the mutant's patch from
``tests/cases/mutants/patches`` to one copy (each patch starts with the change
it stands for, read from the sign-off netlist), and reads both copies with a
generated harness:

* Every register of the mutated copy starts equal to its counterpart, and
  ``scan_en`` is 0.
* A register behind a kit clock gate becomes a register with an enable of ENA
  or SE on the gate's clock.
* The mutated copy reads the reference copy's memories, and every write port of
  the two copies must write the same words in the same cycles. While that holds
  the memories are equal, so the sharing is exact.
* ``rst_n`` is low from the first cycle for 16 cycles or more, and every later
  reset is as long. A ``state`` proof asserts every register equal at a given
  cycle, from which equal inputs keep both copies equal. An ``outputs`` proof
  asserts the ports equal in every cycle after the release, unbounded.

The unknown word that the macro models return after a write is free and
separate in each copy, unless a proof says ``undefined = "zero"``.

Results
-------

The change column gives the mutant as the sign-off netlist applies it. That of
slice mutant 94 and top mutant 29 drives the slice's inverted reset net, whose
34 readers are the reset terms of all 34 clock gates of the slice, not the gate
of write-back entry 0 alone as r50 read it.

=========  ============  =========================================  ===============  =======================================================  ======================
level      mutant        change                                     class            how it was shown                                         proof run, time
=========  ============  =========================================  ===============  =======================================================  ======================
rxr_place  4             ``reset_rotator`` stuck at 0               hidden by reset  argued: the reader's reset clears both slot valids       none
                                                                    (argued)         from cycle 4 of the reset and holds ``read_cycle`` at
                                                                                     0, so ``held_valid`` and ``rotated_valid`` are 0 from
                                                                                     cycle 5; the gated data registers only miss loads
rxr_place  14            ``u_table_size`` ``ce`` stuck at 1         hidden by reset  argued: an accepted lookup always follows its own        none
                                                                    (argued)         read, since ``table_enable`` and ``access_valid``
                                                                                     load from the same ``go`` and clear in one reset
rxr_place  19            ``slot_b_flush`` loads its complement in   hidden by reset  argued: the flag is read in even cycles only, where      none
                         odd cycles                                 (argued)         both agree while ``read_cycle`` alternates; after the
                                                                                     release the complement reaches ``held_flush`` and
                                                                                     ``rotated_flush`` under invalid beats, gone 6 cycles
                                                                                     after ``rst_n`` rises
rxr_place  93, control   ``u_rotated_gate`` enable stuck at 1       equivalent       argued: ``rotated_data`` is read only under a valid      rxr_place-93, FAIL,
                                                                    (argued)         beat that is no flush, which opened the gate a cycle     17 s (base case on the
                                                                                     before; k-induction with that invariant               m  acros' unknown word)
rxr_place  101, control  ``u_packet_queue`` ``read_pointer`` reset  open             argued below: hidden by 16 cycles unless the table       rxr_place-101, FAIL,
                         stuck at 0                                                  macro's output during the walk holds a valid entry       157 s (the macros'
                                                                                                                                              unknown word)
rxr_top    25            ``token_valid`` reset stuck at 0           hidden by reset  argued: the token differs in the first cycle of the      rxr_top-25, TIMEOUT,
                                                                    (argued)         completion reset only, and its push writes entry 0       900 s (abc pdr)
                                                                                     of one token queue held in reset
rxr_top    29            slice 94's change in ``u_slice3``          as slice 94      through the slice's ports: ``slice_rst_n[3]`` is         none of its own
                                                                                     ``rst_n`` through four flops
rxr_slice  94, control   every clock gate's reset term stuck at 0   hidden by reset  argued: no gated register of the slice has a reset,      rxr_slice-94, TIMEOUT,
                                                                    (argued)         and the valid and dirty flags of what they hold are      600 s (BMC at step 2)
                                                                                     reset outside the gates (r50)
=========  ============  =========================================  ===============  =======================================================  ======================

No proof passed, so every class above rests on the
reading of the RTL, and ``make mutant-proofs`` fails as it stands.

The placement partition's level proofs compare 181 named registers and share
6 memories, with 150 clock gates a copy, and the slice's 78, 7 and 34. Where a
proof failed, the counterexample traces back to the table and staging macros'
read data after a write, which the model leaves unknown and the harness draws
separately in each copy. Mutant 93's base case fails at step 1 on
``u_translate.entry_upper``, and mutant 101's BMC at step 16 on ``aw_addr``
while ``aw_valid`` is low, through ``sum_base`` and ``split_high``. Neither is a
difference that the mutant makes.

With that word taken as zero in both copies (``undefined = "zero"``, not in the
list), mutant 93's base case passes and its induction step fails after 4
minutes on ``u_rotator.previous_data`` and ``u_wout.u_beat_queue.entry`` (the
run ends as TIMEOUT at 600 s). In a
reset the open gates copy the differing ``rotated_data`` into both, where it is
never read before the next load. An unbounded proof of 93, and likewise of 4,
94 and 25, needs invariants that bound such dead words by the valid flags and
pointers that hold them. Mutant 101's whole-state check at cycle 19 with that
word as zero reached step 16 in 2.5 minutes and ended as TIMEOUT at 600 s.

Mutant 101
----------

In the mutant the packet queue's read pointer keeps popping through the reset
while the write pointer is held at 0. From cycle 4 of a reset the job count and
credits are in reset, so the head pops every cycle until the pointers meet,
unless the head is a job that is no skip and takes two bursts. A pointer needs
up to 15 pops, and cycles 4 to 18 of a 16-cycle reset give exactly 15, which is
why any reset of 16 cycles or more hides it (r53) when the queue drains.

During the reset every entry loads the split stage's output, which is formed
from the stale heads of the verdict and descriptor queues and from the table's
read data while the walk writes it. A stale accepted verdict is a skip unless
its table entry fits, and the fakeram model returns an unknown word during a
write. If the macro can return a valid entry there that fits and crosses a
page, the head sticks, and after the release the partition sends a host write
that the RTL does not. No test at the ports can reach that with the model,
because the simulator turns the unknown word into a fixed value. The question
is the macro's read data during a write.

Top mutant 25
-------------

A first PDR run let ``rst_n`` fall for a single cycle after the first reset.
It found a port difference in 45 s: a token in that one-cycle reset is pushed
by the mutant into slice 1's token queue, the slice's record leaves two cycles
early and ``cr_credit`` differs four cycles after the release. With every reset
held for 16 cycles or more, PDR ran out its 900 s without an answer.

Failing once
------------

``tests/cases/mutants/caught.toml`` holds top mutant 108 (``grant == '0``
inverted, caught by ``test=drops,seed=1``) in the completion unit's harness.
The script fails on it with a counterexample and exits 1::

  FAIL: rxr_top-108 outputs FAIL (2 s, 54 registers, 0 memories, 52 clock gates)
  0 passed, 1 failed

Not done
--------

No proof closed. The slice's and the partition's BMC runs spend minutes a
step from step 2 on, and PDR gave no answer on the completion unit. The
unknown word after a write should be one value shared by both copies, or the
macros' read-during-write behaviour should be fixed by their data sheet, before
the partition's proofs can pass. Mutants 4, 14 and 19 have patches and no proof
run. No testbench was changed.
