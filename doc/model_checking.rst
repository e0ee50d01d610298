Model checking of the message protocol and the slice pipeline
=============================================================

The tracker slices hold the protocol state of every message, and the slice pipeline reads that state at stage S and
writes it back several cycles later. We check both with two small Murphi models that Rumur turns into a C verifier.
The pipeline model follows the slice as built, stage by stage. ``make model`` builds and runs them (the rules are in
``murphi/model.mk``), outside CI, and fails when a model finds an error or does not finish within five minutes.

Message protocol model
----------------------

The model (``murphi/message_protocol.m``) follows a message from its post to its completion record.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What the model holds
   * - Host
     - Posts a message on a free handle with the next generation, posts with length 0, and posts a message that is
       still live (only at a time when the post will meet the active context, see the decisions). It reads
       completion records and checks each against what it posted.
   * - Fabric
     - Delivers any packet of either message in any order, with duplicates, overlaps and packets out of range.
       A delivered header enters its slice's request queue and the staging order at once.
   * - Slice
     - Takes one request at a time from its queue, atomically, and only with a record slot free. A header gets a
       verdict (accept, duplicate, overflow, idle, out of range), and a header that closes the set frees the context
       and queues a completion. A post opens the context, or queues a rejection (length 0, or already active).
   * - Top and placement
     - Verdicts return in header order through the order FIFO. Accepted packets wait in the write engine, and their
       B responses return in order, OKAY or error. An error sets the handle's sticky bit. When the packet that
       completed a message retires, a token with that bit goes to the arbiter and the bit is cleared.
   * - Completion arbiter
     - Per-slice record FIFO. A completion leaves only against a token of its slice, and a rejection leaves without
       one.

The model has two slices with one message ID each, two handles, two generations, a message of 3 lines and
N = 1 extent, packets of 1 or 2 lines, and queues of depth 2. That is the smallest size at which two messages
share a handle in turn, a message ID is reused, the verdicts of two slices can cross, a packet coalesces with an
extent, and a packet overflows the set (lines 0 and 2 need two extents). The host and the fabric together send at
most 8 posts and packets (7 in the ECO run), so that every run ends. Every request must then drain, and a state in
which nothing can move is reported as a deadlock.

It checks the following at every state or event:

- Ownership: an active context belongs to the live message of its ID, with the host's handle and generation, and
  no two live messages share a handle. A host write lands only in a buffer that its message owns, and only with
  the owner's generation.
- Data: every line of a message that completes with status ok has been written exactly once, and a line is never
  written twice.
- Order: a completion leaves only when no write of its message is still owed a B response, verdicts reach the
  placement partition in header order, and a token never arrives without a completion waiting for it.
- Errors: status data error is given exactly when a write of the message had an error response.
- Every record that reaches the host was expected, and a state with requests left and nothing enabled is a
  deadlock.

Left out: the init walk and reset, configuration and malformed packets (they take order slots but reach no slice),
translation drops (they act on the error bit and the tokens like an error response), the credit loops between the
partitions, and generations more than one behind. The slice is atomic here, which the pipeline model justifies.

Slice pipeline model
--------------------

The model (``murphi/slice_pipeline.m``) is the slice cycle by cycle: the head of the request queue, stages A, S, R,
M and W, the registers beside the macros, one SRAM operation a cycle, the context and extent tables as one value
per index, the write-back buffer and the completion queue. It takes its rules from the slice RTL:

- A request hits when an entry's tag equals its index, and then needs no SRAM access. Otherwise it reads the SRAM
  and takes over the lowest victim, an entry with no tag or a clean entry that no request in S, R, M or W names.
  With no hit and no victim it waits at the head. An entry keeps its tag until a read takes it over.
- A request is issued only with a completion queue slot free, counting the records queued and the requests in S
  to W.
- When A issues no read, it writes back the lowest dirty entry that no request in S to W names, and clears its
  dirty bit. A hit can issue in the same cycle as a write-back.
- The SRAM operation is registered at the end of A and takes place at the end of S, so a write issued at A in
  cycle t reaches the SRAM before a read issued at t + 1.
- R takes its operand from M's result when M holds a request of the same entry, else from W's result of that
  entry, else from the entry. A request that read takes the read data.
- W lands its result in the entry and sets the dirty bit when the merge changed the word. A changed result adds
  one to the value, and an unchanged one (a duplicate or a drop) leaves it.

Each request takes, as its expected input, the value of an atomic reference table when it enters the head. The
model checks at M that its operand equals it, and at W that the entry still holds the request's index. It also
checks that a read never has an older request of its entry in flight, that the completion queue never overflows,
and that a request which waits at the head with a slot free issues within 8 cycles.

The table values are counted modulo 2. Every cycle the environment may offer a request to any index, may mark it
as changing the word or not and as one that queues a record, and may return a record credit. Indices are a
scalarset, so runs that differ only by a renaming of indices are explored once. The runs differ in size:

- ``pipeline``: 3 indices and 5 entries, no records. A read can take over a clean entry of another index.
- ``pipeline-two-entries``: 3 indices and 2 entries, no records. A request waits at the head for a victim.
- ``pipeline-one-entry``: 2 indices, 1 entry and a completion queue of 5. Every read of the other index takes the
  entry over, and requests wait for queue slots.

A full completion queue only holds the head, which the environment can do by offering nothing, so the larger runs
leave the queue out. The schedule runs offer requests without records and with one value. A new index is one that
no entry holds, so it reads the SRAM and needs a write-back:

- ``schedule-distinct``: a new index every two cycles.
- ``schedule-mixed``: new indices at least two cycles apart, and in any other cycle the last index again or
  nothing. This is a run to one message interleaved with distinct traffic.
- ``schedule-same``: one index, offered in any cycle.

A schedule run fails when an offered request finds the head still waiting. Left out: posts and headers are the
same read-modify-write here, and the init walk, the request credits, the verdict port and the extent merge itself
are not modelled.

Running
-------

``make model`` runs eight checks. A variable on the command line enables a known-bad rule.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Variable
     - Default
     - Meaning
   * - ``MODEL_BUILD``
     - build/model
     - generated model, C, verifier and log
   * - ``MODEL_THREADS``, ``MODEL_TIMEOUT``
     - 4, 300
     - verifier threads and time limit in seconds
   * - ``WB_ENTRIES``
     - 5
     - write-back entries of the pipeline run and the schedule runs
   * - ``PROTOCOL_FAULT``
     - 0
     - 1 release without token, 2 token also for rejections, 3 verdicts in arrival order, 4 post overwrites an
       active context, 5 no overlap check
   * - ``STALE_PACKETS``, ``DUPLICATE_POST_RACE``
     - 0
     - let the fabric deliver a packet of the previous generation, or the host repost a live message at any time
   * - ``PIPELINE_FAULT``
     - 0
     - 1 a victim may be named by a request in S to W, 2 a victim may be dirty, 3 no forwarding from W,
       4 no forwarding of M's result, 5 no completion queue reservation
   * - ``PROTOCOL_BUDGET``, ``ECO_BUDGET``
     - 8, 7
     - posts and packets sent in one run

Results
-------

Rumur 2025.02.02, 4 threads, one run of ``make model`` on a shared machine:

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 8 18

   * - Run
     - Size
     - States
     - Time (s)
     - Result
   * - protocol
     - frozen design, budget 8
     - 9,075,824
     - 75
     - no error
   * - protocol-eco
     - generation check, stale packets, budget 7
     - 11,318,045
     - 80
     - no error
   * - pipeline
     - 3 indices, 5 entries, any arrivals
     - 8,101,173
     - 197
     - no error
   * - pipeline-two-entries
     - 3 indices, 2 entries, any arrivals
     - 697,965
     - 14
     - no error
   * - pipeline-one-entry
     - 2 indices, 1 entry, queue of 5, any arrivals
     - 282,045
     - 4
     - no error
   * - schedule-distinct
     - 5 entries, a new index every 2 cycles
     - 12
     - 0
     - no error
   * - schedule-mixed
     - 5 entries, new indices 2 cycles apart, repeats between
     - 7,288
     - 1
     - no error
   * - schedule-same
     - 5 entries, one index in any cycle
     - 100
     - 0
     - no error

Every bad setting of the table above fails as expected. ``WB_ENTRIES=2`` fails schedule-distinct and
``WB_ENTRIES=3`` fails schedule-mixed (refused request). ``PIPELINE_FAULT`` 1 to 5 each fail pipeline-one-entry,
and 1 to 4 also fail pipeline-two-entries, which has no records. ``STALE_PACKETS=1`` fails the protocol run in the
frozen design (write of a previous generation). The pipeline run took 154 s on a quiet machine, and it holds no
more than three entries in use, so its state count is the same for every entry count from 3 up. We first ran the
protocol with Rumur's liveness property instead of the budget, and its second pass had not finished after 25
minutes at 274 million states, so we dropped it.

Write-back entries and throughput
---------------------------------

Every entry count from one up is correct, because a request with no hit and no victim waits at the head. The count
sets the rate. A distinct index read in A at cycle t lands at the end of t + 4, its write-back passes A at t + 5
when no read takes that cycle, and the entry is a victim again at t + 6. A distinct index therefore holds its entry
for six cycles, and a run to the same index holds it until its last result has landed. We swept the schedule runs
over the entry count and the spacing of new indices:

.. list-table::
   :header-rows: 1

   * - Entries
     - distinct, 1 per 2 cycles
     - 1 per 3
     - 1 per 4
     - 1 per 5
     - 1 per 6
     - mixed, new every 2
     - new every 3 or 4
     - new every 5
     - new every 6
   * - 1
     - fails
     - fails
     - fails
     - fails
     - passes
     - fails
     - fails
     - fails
     - fails
   * - 2
     - fails
     - passes
     - passes
     - passes
     - passes
     - fails
     - fails
     - passes
     - passes
   * - 3
     - passes
     - passes
     - passes
     - passes
     - passes
     - fails
     - passes
     - passes
     - passes
   * - 4 and 5
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes

Distinct messages at one header every two cycles need three entries, and a run interleaved with them needs four.
The slice has five, which leaves one for a second run, as the slice's own measurement shows. A run to one message
needs one entry at any count.

Counterexamples
---------------

Each trace is the shortest that Rumur finds with one thread (the pipeline traces without symmetry reduction, so
that indices keep their names). Message 1 sits in slice 1, message 0 in slice 0.

**P1. Release without a token** (``PROTOCOL_FAULT=1``, completion before its data):

===== ================================================= ==========================================
Step  Event                                             Result
===== ================================================= ==========================================
1     host posts message 1 on handle 1                  message live at the host
2     fabric delivers lines [0, 1)
3     slice 1 takes the post                            context active
4     fabric delivers lines [1, 3)
5     slice 1 takes [0, 1)                              accepted
6     slice 1 takes [1, 3)                              accepted, set complete, record queued
7     arbiter releases the record                       host sees the completion, two writes owed
===== ================================================= ==========================================

**P2. Token required for rejections** (``PROTOCOL_FAULT=2``, deadlock):

===== ================================================= ==========================================
Step  Event                                             Result
===== ================================================= ==========================================
1     host posts message 1, message 0 with length 0,
      and message 0 on handle 0
2     slice 1 takes its post, slice 0 takes the         rejection (length 0) queued in slice 0
      length-0 post
3     host posts message 0 again
4     slice 0 takes the post of message 0               context active
5     fabric delivers [0, 1) of message 0, slice 0      rejection (active) queued, record FIFO full
      takes the second post
6     fabric delivers [0, 1) again, nothing more is     slice 0 takes no header while its FIFO is
      sent                                              full, and the head rejection waits for a
                                                        token: deadlock
===== ================================================= ==========================================

**P3. Verdicts in arrival order** (``PROTOCOL_FAULT=3``):

===== ================================================= ==========================================
Step  Event                                             Result
===== ================================================= ==========================================
1     fabric delivers header A for slice 1              staged first
2     fabric delivers header B for slice 0              staged second
3     slice 0 answers B
4     top returns B's verdict                           head of the staging order is A: out of order
===== ================================================= ==========================================

**P4. A post overwrites an active context** (``PROTOCOL_FAULT=4``):

===== ================================================= ==========================================
Step  Event                                             Result
===== ================================================= ==========================================
1     host posts message 1 on handle 1, generation 1
2     host posts message 1 again, generation 0
3     slice 1 takes the first post                      context active, generation 1
4     slice 1 takes the second post                     context generation 0: not the live message
===== ================================================= ==========================================

**P5. No overlap check** (``PROTOCOL_FAULT=5``):

===== ================================================= ==========================================
Step  Event                                             Result
===== ================================================= ==========================================
1     host posts message 1, slice 1 takes it
2     fabric delivers [0, 1) twice
3     slice 1 takes both                                both accepted
4     both verdicts return, both writes get OKAY        line 0 written twice
===== ================================================= ==========================================

**P6. Stale packet in the frozen design** (``STALE_PACKETS=1``):

===== ================================================= ==========================================
Step  Event                                             Result
===== ================================================= ==========================================
1     host posts message 1, generation 1
2     fabric delivers [0, 1) of generation 0            a late packet of the previous message
3     slice 1 takes the post, then the header           accepted, since the generation is ignored
4     verdict returns, write gets OKAY                  old data in line 0 of the new message
===== ================================================= ==========================================

With the generation check of the ECO the same packet is dropped as a duplicate, and the protocol-eco run passes.

**P7. A repost races with the completing header** (``DUPLICATE_POST_RACE=1``):

===== ================================================= ==========================================
Step  Event                                             Result
===== ================================================= ==========================================
1     host posts message 1, slice 1 takes it
2     fabric delivers [0, 1) and [1, 3)
3     slice 1 takes [0, 1)
4     host posts message 1 again                        still live at the host
5     slice 1 takes [1, 3)                              set complete, context idle, record queued
6     slice 1 takes the second post                     idle context, so a new message opens
===== ================================================= ==========================================

The pipeline traces count cycles from the first issue at A. Requests a and c are to index 0 and b and d to
index 1 unless stated, and every request changes the word unless stated.

**Q1. A victim named by a request in flight** (``PIPELINE_FAULT=1``, one entry):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
0     a reads and takes the only entry
1     b misses and takes the entry over while a is in S entry tagged with index 1
3     b in R, a in M, both on the entry                 b read with an older request of its entry
                                                        in flight, and a's result will land in an
                                                        entry of another index
===== ================================================= ==========================================

**Q2. A dirty victim** (``PIPELINE_FAULT=2``, one entry):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
0     a reads 0
4     a's result (1) lands                              entry dirty
5     b misses and takes the entry over instead of its  a's result is lost
      write-back
10    c misses and reads index 0
13    c in M with read data 0                           reference is 1: error
===== ================================================= ==========================================

**Q3. No forwarding from W** (``PIPELINE_FAULT=3``):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
0     a reads
2     c to index 0 hits a's entry
4     c in R, a's result in W and not yet in the entry  c takes the entry's word, which a's result
                                                        has not reached: error
===== ================================================= ==========================================

**Q4. No forwarding of M's result** (``PIPELINE_FAULT=4``):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
0-1   a reads, c to index 0 hits in the next cycle
3     c in R, a in M                                    c takes the entry's word, which a's result
                                                        has not reached: error
===== ================================================= ==========================================

**Q5. No completion queue reservation** (``PIPELINE_FAULT=5``, queue of 5):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
0-5   six requests to one index, one a cycle, each      every request issues
      queueing a record, no credit returned
4-8   five records fill the queue
9     the sixth request in W                            queue overflow
===== ================================================= ==========================================

**Q6. Two entries at one distinct request every two cycles** (``WB_ENTRIES=2``):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
0, 2  a and b read                                      both entries taken
4     c at the head                                     a's entry is in W and b's in R: c waits
5     a's write-back passes A
6     d offered, c still at the head                    refused (c would issue now)
===== ================================================= ==========================================

**Q7. Three entries with a run among distinct requests** (``WB_ENTRIES=3`` in ``schedule-mixed``):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
0-1   a reads, and a again hits
2, 4  b and c read                                      all three entries taken
6     d at the head                                     a's entry is written back now, b's is in W
                                                        and c's in R: d waits
7     d offered again, d still at the head              refused (d would issue now)
===== ================================================= ==========================================

Decisions
---------

- The slice is atomic in the protocol model. Posts and headers to one slice share one queue, and the free order
  between the two sources is covered by the interleaving.
- Lines received are a set of lines, and a packet overflows when the set would have more runs than N. This is the
  extent set's behaviour without its layout.
- A post of length 0 is rejected with status 3 whatever the context's state, and leaves the context untouched.
- The host sends a second post of a live message only while no header of that message is ahead of it in the
  queue. Without that limit the race of P7 opens a new message, so we made it a host rule.
- A budget of posts and packets ends every run, so that a hang shows as a deadlock. Rumur's liveness check was too
  slow at this size.
- A B response counts its whole packet as written, and an error response writes nothing.
- The pipeline model takes the slice's rules as built. Reads go ahead of write-backs, a hit needs no SRAM access,
  and the lowest victim and the lowest write candidate are chosen, as in the RTL.
- A write-back waits until no request in S to W names its entry. With that condition removed the two smaller
  pipeline runs still pass, so it is not needed for correctness. It keeps a word from being written twice.
- The word of an entry that a read has just taken over is unknown to the model until the read's result lands. A
  request that took it would fail, and this is how Q3 and Q4 fail.
- The schedule runs take one value and no records, because they check only that no request waits. The pipeline
  runs check the data.

Rules for the specification
---------------------------

- The host must not post a message ID while that message is live, that is from its post until its completion
  record has been read. Status 2 is reported only when the second post reaches the slice while the context is
  active. If the completing header reaches the slice first, the post opens a new message.
- A buffer handle belongs to one live message at a time, as the plan says.
- In the frozen design a message ID may be posted again only when no packet of its previous generation can still
  arrive. With the ECO such a packet is dropped as a duplicate.
- A post of length 0 gets status 3 whether or not the message is active, and changes no context.
- A rejected post changes no state and needs no token. The arbiter releases a rejection at the head of a slice's
  FIFO at once.
- A completion leaves only against a token of its slice. The token's error bit gives status 1.
- Verdicts return to the placement partition in header order, for every mix of slices.
- A request is issued only with a completion queue slot reserved, counting the records queued and the requests in
  S to W. The queue must hold at least five records for one request a cycle.
- A request with no hit and no victim waits at the head. A victim is an entry with no tag, or a clean entry that no
  request in S to W names.
- Stage R takes its operand from M's result when M holds a request of the same entry, else from W's result of that
  entry, else from the entry. A request that read takes the read data.
- A landing result sets its entry's dirty bit when the merge changed the word. A write-back clears it.
- One header every two cycles for distinct messages needs three write-back entries under these rules, and a run
  interleaved with them needs four. A run to one message needs one.

Testbench cases
---------------

Each case is part of a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - From
     - Bench run
     - Directed case and expected outcome
   * - P1
     - ``+test=errors``
     - The completion leaves only after the last B response of its message, however late the response.
   * - P2
     - ``+test=errors``
     - Rejected posts (status 3, then 2) leave without a token, in slice order, while the message stays open.
   * - P3
     - ``+test=drops``
     - Slice 0 takes a run of distinct messages and idle packets, then slice 2 gets one header. The host writes
       and the drop counters follow the stream order.
   * - P4
     - ``+test=errors``
     - A second post with another handle and generation is rejected with its own fields, and the data goes to
       the first post's buffer only.
   * - P5
     - ``+test=drops``
     - A repeated range and an overlapping one are dropped as duplicates, and every line is written once.
   * - P6
     - none
     - ECO only. The frozen bench never sends a packet of an earlier generation after a new post.
   * - P7
     - ``+test=slice``
     - The header that completes a message and a new post of its ID reach the slice in the same cycle. The header
       goes first and the post opens a new message.
   * - Q1, Q2
     - ``+test=slice``
     - Eight distinct messages of one slice back to back, and extent sets read back through the memory after
       their entries have been taken over. Every verdict and completion matches the reference model.
   * - Q3, Q4
     - ``+test=slice``
     - Three headers to one message with gaps of 1 to 8 cycles between them. The last one sees both others.
   * - Q5
     - ``+test=slice``, ``+test=backpressure``
     - Completions pile up behind a stopped completion stream while headers keep arriving. No record is lost.
   * - Q6, Q7
     - ``+test=slice``, ``+test=workload``
     - Distinct messages of one slice offered one every two cycles (``distinct_one_slice_headers_per_kcycle``),
       and distinct messages alternating between two slices (``distinct_headers_per_kcycle``).
