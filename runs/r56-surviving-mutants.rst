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
  cycle. An ``outputs`` proof asserts the ports equal in every cycle after the
  release, unbounded.
* Invariants are assertions of the same run, so each is proved with the rest.

The macro models return an unknown word in the cycle after a write. The
harness now draws that word once a cycle for each macro and gives it to both
copies. This is sound because the word is only returned after a write, and in
that cycle the shared write port has already been checked to take the same
address and data in both copies, so both copies stand for one macro doing one
write. A write by one copy alone fails the write check, so the shared word is
never given to two different writes. With ``undefined = "zero"`` the word is
zero instead.

Unit proofs
~~~~~~~~~~~

Where a mutant sits in one unit, the proof takes that unit (or a wrapper of a
few units from ``tests/cases/mutants``) as its top. The rest of the level is
the same in both copies, so equal unit ports give equal level ports, and free
unit inputs cover whatever the rest of the level can drive. The wrapper
``rxr_place_read_path.sv`` holds the placement partition's read scheduler,
rotator and write data output, with the four final reset flops and the read
phase register as ``rxr_place.sv`` has them. Its reset input is the inverted
``reset_middle_n``.

A unit below a partition's reset tree sees its reset from the tree's start
state for the first cycles (``reset_lead``: 2 for the read path, 3 for the
translation unit). The harness leaves the reset free in those cycles, then
applies the 16-cycle rule. It compares the unit's ports from cycle 16 in every
cycle in which its reset input is low or has been high for at least
16 minus ``reset_lead`` cycles, which covers every cycle in which the level's
``rst_n`` can be high.

Two more options are new:

* ``qualified`` compares a port only where its valid is high. The top's host
  port loads ``w_data``, ``w_strb`` and ``w_last`` only under ``w_valid``
  (``rxr_top_host_port.sv``, the gate of ``w_stage``), so the partition's
  write data while ``w_valid`` is low is never read.
* ``masked`` compares only the bytes of ``w_data`` whose strobe is set, under
  ``w_valid``. A byte with its strobe low is not written at the host, so its
  value carries nothing.
* ``merge_equal`` lets the mutated copy's logic read the reference copy of each
  register that the proof asserts equal from the first cycle. Up to the first
  cycle in which one of them differs the merged and the unmerged model agree,
  so any failure of the unmerged model is a failure of the merged one. Without
  it Yices spent minutes on step 1 of mutant 93's base case, showing two copies
  of the rotator's 512-bit data path equal. With it Z3 reached step 3.

Results
-------

The change column gives the mutant as the sign-off netlist applies it. That of
slice mutant 94 and top mutant 29 drives the slice's inverted reset net, whose
34 readers are the reset terms of all 34 clock gates of the slice.

=========  ============  =========================================  ===============  =======================================================  ========================
level      mutant        change                                     class            how it was shown                                         proof run, time
=========  ============  =========================================  ===============  =======================================================  ========================
rxr_place  4             ``reset_rotator`` stuck at 0               open             argued hidden: the reader's reset clears both slot       rxr_place-4, TIMEOUT,
                                                                                     valids and holds ``read_cycle`` at 0, so the rotator's   602 s (BMC, in step 27)
                                                                                     valid flags are 0 from cycle 5 of the reset; its data
                                                                                     words then differ until their next load
rxr_place  14            ``u_table_size`` ``ce`` stuck at 1         open             argued equivalent: an accepted lookup always follows     rxr_place-14, FAIL,
                                                                                     its own read; the check fails on a start state, below    1 s (step 0)
rxr_place  19            ``slot_b_flush`` loads its complement in   hidden by reset  argued: the complement reaches ``held_flush`` and        rxr_place-19, TIMEOUT,
                         odd cycles                                 (argued)         ``rotated_flush`` under invalid beats, gone 3 cycles     602 s (k-induction)
                                                                                     after the unit's reset falls, 6 after ``rst_n`` rises
rxr_place  93, control   ``u_rotated_gate`` enable stuck at 1       equivalent       argued: ``rotated_data`` is read only under a valid      rxr_place-93, TIMEOUT,
                                                                    (argued)         beat that is no flush; each reset copies it into         1202 s (PDR)
                                                                                     ``previous_data``, the beat queue and ``w_data`` in its
                                                                                     cycles 1 to 3, and loads equal words from cycle 4
rxr_place  101, control  ``u_packet_queue`` ``read_pointer`` reset  open             argued below: hidden by 16 cycles unless the table       rxr_place-101, TIMEOUT,
                         stuck at 0                                                  macro's output during the walk holds a valid entry       602 s (BMC, step 16)
rxr_top    25            ``token_valid`` reset stuck at 0           hidden by reset  proved: ``token_valid`` differs in cycle 1 of each       rxr_top-25, PASS,
                                                                    (proved)         reset only, and equal from cycle 2; the entry 0 it       15 s (k-induction)
                                                                                     writes in one token queue is dead while the reset
                                                                                     holds that queue empty and is overwritten by its next
                                                                                     push
rxr_top    29            slice 94's change in ``u_slice3``          as slice 94      through the slice's ports: ``slice_rst_n[3]`` is         none of its own
                                                                                     ``rst_n`` through four flops
rxr_slice  94, control   every clock gate's reset term stuck at 0   hidden by reset  argued: no gated register of the slice has a reset,      rxr_slice-94, TIMEOUT,
                                                                    (argued)         and the valid and dirty flags of what they hold are      602 s (BMC, step 2)
                                                                                     reset outside the gates (r50), so no live register
                                                                                     differs in any cycle of a 16-cycle reset; the gated
                                                                                     words keep their old value until their next load
=========  ============  =========================================  ===============  =======================================================  ========================

One proof passed. The rest of the classes rest on the reading of the RTL, and
``make mutant-proofs`` fails as it stands.

Top mutant 25
-------------

The completion unit's proof is k-induction of depth 4 with two invariants in
``token_storage.svh``. The token edge register is equal except in the cycle
after the first reset cycle, and an entry of a token queue is equal unless it
is entry 0 of an empty queue whose write pointer is 0. Without the second
exemption the base case fails at step 2, where the mutant's token lands in
entry 0::

  pass: rxr_top-25 outputs PASS (15 s, 54 registers, 0 memories, 0 unknown words, 52 clock gates)

Read path mutants 93, 19 and 4
------------------------------

For mutant 93 the invariants of ``read_path_93.svh`` tie ``rotated_data`` to a
valid beat that is no flush or to a reset in the cycle before, and the dead
copies in ``previous_data``, the beat queue and ``w_data`` to the count of
reset cycles. An unsettled flag covers a reset run shorter than 16 cycles from
the tree's start state until a later reset has run 4 cycles. Those for mutant
19 in ``read_path_19.svh`` tie the mutant's ``slot_b_flush`` to the read phase
of the cycle before, and ``held_flush`` and ``rotated_flush`` to the phase
history or a valid beat.

Neither set closed. For mutant 93, Z3's k-induction of depth 4 stopped in the
base case at step 3 (TIMEOUT at 600 s, and again at 1200 s). PDR on the merged
model, the listed proof, had proved 67 of its assertions when its 1200 s ran
out::

  FAIL: rxr_place-93 outputs TIMEOUT (1202 s, 53 registers, 0 memories, 0 unknown words, 40 clock gates)

For mutant 19, k-induction of depth 10 timed out at 600 s, and PDR at 1200 s.

Mutant 4 fails even with the write data qualified by ``w_valid``. In the
counterexample the first beat after the release is valid, first and a flush,
so it does not load ``previous_data``, and the next beat is valid, not first
and no flush, so it takes bytes of ``previous_data``, which the reference
loaded in the reset and the mutant did not. The jobs are free inputs here, so
the open question is whether the burst engine can give the reader such a job.
Without the qualification the check fails at cycle 16 on ``w_data`` while
``w_valid`` is low, from the queue entry that the reset loads.

The listed proof of mutant 4 now compares only the strobed bytes of
``w_data`` (``masked``). Run from a copy of that entry named
``rxr_place-4-strobed``, it found no difference up to step 26 and ran out its
600 s in step 27, the step of the counterexample above, so it is undecided::

  FAIL: rxr_place-4-strobed outputs TIMEOUT (602 s, 53 registers, 0 memories, 0 unknown words, 40 clock gates)

Whether the bytes that the second beat takes from ``previous_data`` can carry
a strobe is therefore still open.

Mutant 14
---------

The translation unit's check fails in its first step on the shared table
macro's write port. The start state may hold ``table_write_enable`` without
``table_enable``, so the mutant writes where the reference does not. Both are
reset at once and the reset walk rewrites all 256 entries after that, but the
shared memory cannot hold two contents, so the check cannot follow it. A proof
needs the two table macros kept apart until the walk is done.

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
that the RTL does not. With the word now shared the whole-state check at cycle
19 still ran out at step 16.

Slice mutant 94
---------------

The whole-state check is the wrong check for this mutant, because the gated
words that the reference loads in a reset keep their old value in the mutant.
Its BMC step 2 is the first step in which a write can follow a one-cycle reset
from the reset tree's start state. The memory unit alone
(``rxr_slice_memory``, reset lead 3) fails there in 3 s on a context write of
``macro_data``, which the reference loaded in that reset and the mutant did
not, with ``data_ready`` low. At the level the solver spends minutes on the
same step with six 256-word memories. An outputs proof needs the pipeline's
guarantee that a write follows ``data_ready`` and invariants for the gated
words of the queue, buffer, pipeline and completion units.

Failing once
------------

``tests/cases/mutants/caught.toml`` holds top mutant 108 (``grant == '0``
inverted, caught by ``test=drops,seed=1``) in the completion unit's harness.
The script fails on it with a counterexample and exits 1::

  FAIL: rxr_top-108 outputs FAIL (2 s, 54 registers, 0 memories, 0 unknown words, 52 clock gates)
  0 passed, 1 failed

The masked comparison was put to placement partition mutant 8 as a bad input
(``rxr_place-8`` in ``caught.toml``: a bit of ``previous_data`` inverted in the
rotator's old-byte term, which the bench catches). It ran out its 600 s without
a counterexample::

  FAIL: rxr_place-8 outputs TIMEOUT (602 s, 53 registers, 0 memories, 0 unknown words, 40 clock gates)

The script fails on it, but only by the time-out, so the masked comparison
itself has not yet been seen to find a difference.

Not done
--------

Only top mutant 25 is proved. Mutants 93 and 19 have their invariants but no
answer within 1200 s. Mutant 4 needs the burst engine's jobs, 14 separate table
macros until the walk ends, 94 an outputs proof, and 101 the macros'
read-during-write behaviour from their data sheet. ``make mutant-proofs`` was
not run end to end, since its proofs take about 40 minutes one after the
other; each proof was run on its own with ``prove.py --only``. No testbench was changed.
