Model checking of the message protocol and the slice pipeline
=============================================================

The tracker slices hold the protocol state of every message, and the slice pipeline reads that state at stage S and
writes it back several cycles later. We check both before the slice's control RTL settles, with two small Murphi
models that Rumur turns into a C verifier. ``make model`` builds and runs them (the rules are in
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

The model (``murphi/slice_pipeline.m``) is the slice cycle by cycle: stages I, A, S, R and M, one SRAM operation a
cycle, the context and extent tables as one value per index, the write-back buffer and the completion queue.

- Stage A issues the read of the request in I when its reservations hold, else writes back the first dirty entry.
- Reservation: a read enters A only when the distinct indices held by buffer entries, by reads in A to M, by the
  result register and by the new read together number at most ``WB_ENTRIES``. A read also needs a completion
  queue slot, counting every read in A to M.
- Stage S reads or writes the SRAM. M merges and puts its result in the result register, and the result enters
  the buffer one cycle later, coalescing with an entry of the same index or taking a free one.
- Forwarding at M: the result register when its index matches, else the buffer entry of the index, else the read
  data.
- An entry becomes dirty with each new result. A write-back clears the bit and starts a hold of two cycles (one
  when no read is in A), and the entry leaves only when it is clean and its hold has run out. This is the release
  rule of the plan: the write has reached the SRAM and every read issued before it has passed M.

Each request takes, as its expected input, the value of an atomic reference table when it enters I. The model
checks at M that the input equals it, that no result finds the buffer full and that the completion queue never
overflows. A request that waits in I for more than 8 cycles on the buffer is a deadlock (cycles spent waiting for
completion credits are the environment's and are not counted).

The table values are counted modulo 2, with 2 indices and a completion queue of 5. Every cycle the environment
may offer a request to either index, may mark it as one that queues a record, and may return a credit. The same
model with ``SCHEDULE`` set offers one request every ``SCHEDULE`` cycles, each to the next of 8 indices, and fails
when a request is refused. That is the throughput check. Left out: posts and headers are the same read-modify-write
here, and the init walk, the verdict port and the extent merge itself are not modelled.

Running
-------

``make model`` runs six checks. A variable on the command line enables a known-bad rule.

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
     - 6
     - write-back entries of the pipeline and schedule runs
   * - ``PROTOCOL_FAULT``
     - 0
     - 1 release without token, 2 token also for rejections, 3 verdicts in arrival order, 4 post overwrites an
       active context, 5 no overlap check
   * - ``STALE_PACKETS``, ``DUPLICATE_POST_RACE``
     - 0
     - let the fabric deliver a packet of the previous generation, or the host repost a live message at any time
   * - ``PIPELINE_FAULT``
     - 0
     - 1 no buffer reservation, 2 release without the dirty bit, 3 release without waiting for earlier reads,
       4 no forwarding of the result register, 5 no completion queue reservation
   * - ``PROTOCOL_BUDGET``, ``ECO_BUDGET``
     - 8, 7
     - posts and packets sent in one run

Results
-------

Rumur 2025.02.02, 4 threads, one run of ``make model``:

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
     - 49
     - no error
   * - protocol-eco
     - generation check, stale packets, budget 7
     - 11,318,045
     - 59
     - no error
   * - pipeline
     - 2 indices, 6 entries, any arrivals
     - 11,328,520
     - 126
     - no error
   * - pipeline-one-entry
     - 2 indices, 1 entry, any arrivals
     - 376,632
     - 3
     - no error
   * - schedule-distinct
     - 6 entries, one request every 2 cycles
     - 61
     - 0
     - no error
   * - schedule-same
     - 6 entries, one request a cycle to one index
     - 61
     - 0
     - no error

Every bad rule of the table above fails as expected. Among them are ``WB_ENTRIES=2`` (refused request),
``PIPELINE_FAULT=1`` with one entry (buffer overflow) and ``STALE_PACKETS=1`` in the frozen design (write of a
previous generation). With two indices no more than two entries are ever in use, so the pipeline run gives the same
state count for every entry count from 2 up. We first ran the protocol with Rumur's liveness property instead of
the budget, and its second pass had not finished after 25 minutes at 274 million states, so we dropped it.

Write-back entries and throughput
---------------------------------

With reservation every entry count from one up is correct: one entry passes the full check, and it is the smallest
that is. The count sets the rate. An index holds its entry from the cycle its read is admitted until the entry
leaves: four cycles in A to M, one in the result register, one or two in the buffer until A has a slot for the
write, two for the write to reach the SRAM and one more for a read that was in A. With the cycle in which the read
itself was judged, the entry counts against 10 admissions at low rates and 11 at one request every two cycles.
Distinct messages at one request every P cycles therefore need 11 / P entries, rounded up:

.. list-table::
   :header-rows: 1

   * - Entries
     - 1 per 2 cycles
     - 1 per 3
     - 1 per 4
     - 1 per 5
   * - 2
     - fails
     - fails
     - fails
     - passes
   * - 3
     - fails
     - fails
     - passes
     - passes
   * - 4
     - fails
     - passes
     - passes
     - passes
   * - 6
     - passes
     - passes
     - passes
     - passes

The steady schedule at 6 entries alternates read and write at A, so the SRAM port is busy every cycle. Two entries,
as in the plan, give one header every five cycles for distinct messages under these rules, not one every two. A run
to one message needs one entry at any count, since every read after the first coalesces. Six entries are a
change to the plan, which must be agreed before the slice RTL is written.

Counterexamples
---------------

Each trace is the shortest that Rumur finds with one thread. Message 1 sits in slice 1, message 0 in slice 0.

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

The pipeline traces give the cycle, and a, b, c are requests to index 0 unless stated.

**Q1. No buffer reservation** (``PIPELINE_FAULT=1``, one entry):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
1-2   a (index 0) and b (index 1) enter I back to back  both reads issue, nothing reserved
6     a in the result register
7     a's result takes the only entry, b in the         b's result has no entry: lost
      result register
===== ================================================= ==========================================

**Q2. Release without the dirty bit** (``PIPELINE_FAULT=2``, one entry):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
1     a in I
3     a in S reads 0
4     b in I
6     a's result (1) in the result register, b in S      b reads the stale 0
7     entry holds 1, dirty
8     write of the entry in A, b in M forwards 1         b's result is 2, c in I
9     b's result coalesces into the entry               entry dirty again, but it leaves because
                                                        its write has issued: 2 is lost
10    SRAM holds 1, no entry
12    c in M reads 1                                    reference is 2: error
===== ================================================= ==========================================

**Q3. Release before earlier reads pass M** (``PIPELINE_FAULT=3``, one entry):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
1     a in I
6     a's result (1) in the result register, b in I
7     entry holds 1, b in A
8     write of the entry in A, b in S reads 0            write reaches the SRAM in cycle 9
9     entry clean and leaves at the end of the cycle
10    b in M: no entry, read data 0                      reference is 1: error
===== ================================================= ==========================================

**Q4. No forwarding of the result register** (``PIPELINE_FAULT=4``):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
1-2   a and b enter I back to back                      both read 0
5     a in M, result 1
6     b in M, a's result still in the result register   b takes read data 0, reference 1: error
===== ================================================= ==========================================

**Q5. No completion queue reservation** (``PIPELINE_FAULT=5``, queue of 5):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
1-6   six requests that queue records, one a cycle,     every read issues
      no credit returned
6-10  five records fill the queue
10    the sixth request in M                            queue overflow
===== ================================================= ==========================================

**Q6. Two entries at one distinct request every two cycles** (``WB_ENTRIES=2``):

===== ================================================= ==========================================
Cycle Event                                             Result
===== ================================================= ==========================================
1, 3  requests to indices 0 and 1 enter I and issue      both entries reserved
5     request to index 2 in I                           no entry: waits
7     next request due                                  I still occupied: refused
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
- Every request reads at A, and a read has priority over a write-back. Reservation counts indices, not requests,
  because counting requests would stall a run to one message at one header a cycle.
- The release rule waits for every read issued before the write, of any index, as the plan states. Only a read in
  A at that time matters, because reads in S and R pass M before the write reaches the SRAM.
- A request reserves a completion queue slot for every read in A to M, since any of them can queue a record.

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
- A request enters stage A only with a completion queue slot reserved for every read in A to M, and with at most
  ``WB_ENTRIES`` distinct indices held by the buffer, the reads in A to M, the result register and itself.
- Stage M takes its input from the result register when the index matches, else from the buffer entry of the
  index, else from the read data.
- A buffer entry becomes dirty with every result it takes. It leaves only when it is clean, its write has reached
  the SRAM and every read issued before that write has passed M.
- One header every two cycles for distinct messages needs 6 write-back entries under these rules. With 2 entries
  the rate is one header every five cycles. A run to one message runs at one header a cycle with any count.
- The completion queue must hold at least five records for one request a cycle (four reads in A to M and the new
  one).

Testbench cases
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - From
     - Directed case and expected outcome
   * - P1
     - Post a 3-line message and send its packets. Hold ``hw_bvalid`` low for 200 cycles after the last W beat.
       The completion must not appear before the last B response, and must appear after it.
   * - P2
     - In one slice with no message outstanding, post a message of length 0, then post a message and post it
       again before any packet. Both rejection records (status 3, then 2) must leave without any completion
       before them.
   * - P3
     - Keep one slice busy with a burst of headers to distinct messages, then send one header to an idle slice.
       The host writes must follow packet order, and the drop counters must match the verdicts in order.
   * - P4
     - Post a message, then post it again with another handle and generation before any packet. Expect status 2
       with the second post's fields. Then send the message's packets, and expect a completion with the first
       handle and generation and data in the first buffer only.
   * - P5
     - Send [0, 2), [0, 2) again and [1, 3) to a 3-line message, then [2, 3). Every line is written once, the
       duplicate counter rises by 2 and the completion is ok.
   * - P6
     - ECO run: complete a message, post it again with the next generation, then send a packet with the old
       generation. It is dropped as a duplicate and nothing is written. The frozen bench never sends this case.
   * - P7
     - Send the header that completes a message and a new post of the same ID in the same cycle. The header goes
       first, so the completion has status ok, no status 2 record appears and a later packet of the ID is
       accepted into the new message.
   * - Q1
     - Send eight headers back to back to distinct messages of one slice, then one more packet to each. Every
       verdict and completion must be as a reference model gives, with no stall beyond the stated rate.
   * - Q2
     - Three headers to one message with gaps of 3 and 4 slice cycles, so that the second result coalesces while
       the first is being written. The third header must see both.
   * - Q3
     - Two headers to one message with a gap of 5 slice cycles, so that the second reads while the first result's
       write is scheduled. The second must see the first.
   * - Q4
     - Two headers to one message back to back. The second must see the first.
   * - Q5
     - Hold ``cpl_tready`` low and complete more messages in one slice than the record FIFO and the completion
       queue hold, with headers still arriving. No record is lost, and all leave once ``cpl_tready`` rises.
   * - Q6
     - Headers to distinct messages of one slice offered every two cycles for 1,000 cycles. The measured rate is
       the one the specification gives for the entry count.

Q2, Q3 and Q4 can be one bench sequence that sweeps the gaps between three headers to one message from 1 to 8
cycles.
