===============
Skardu-RXR plan
===============

Skardu-RXR is the receive reassembler of one 400G port of the fabric NIC. The
packets of a message are sprayed over many fabric paths and arrive in any order
on a 512-bit receive stream. Each packet carries a message ID, an offset and a
length in 64-byte lines. The payload waits in a staging buffer while the header
goes to one of four tracker slices, which merges it into its message's set of
received extents and returns a verdict. Accepted payload is translated through
a buffer table and written to host memory over a 512-bit AXI4 write port. When a
message is whole and its last host write has been answered, a completion record
leaves on a 128-bit stream.

The block runs at 1.05 GHz in ASAP7. It sustains one 512-bit beat and one header
a cycle, including unbroken runs of one-line packets to one message. Ports,
field layouts and the ordering rules seen from outside are in the Skardu-RXR
interface specification.

Data flow
=========

A packet takes this path through the block:

#. The placement partition parses the header on ``rx_tuser`` and writes the
   beats into the staging buffer as they arrive.
#. At the packet's last beat, once the beat count has been checked, the header
   goes to the top's header intake.
#. The top's hub hashes the message ID to a slice and sends the header there.
   Configuration and malformed packets reach no slice.
#. The slice reads the message's context and extent set, merges the new extent
   and returns a verdict. It writes the result back and queues a completion
   record when the message closes.
#. The top returns verdicts to the placement partition in header order.
#. The placement partition drops the staged beats of a rejected packet. For an
   accepted packet it translates the buffer handle, rotates the data to the host
   line alignment and issues the host writes.
#. When the packet that completed a message retires (its last B response has
   returned), the placement partition sends a completion token to the top. The
   top's completion arbiter releases the slice's record against that token.

Message posts from the host enter on the ``msg_`` port and take the same
request path into their slice.

Levels and instances
====================

The block has two partition types under one top. The four slices are copies of
one master with no parameter override at the instance.

===================  =============  ============================  ===============  =======================================
level                module         instances                     cells (planned)  SRAM macros
===================  =============  ============================  ===============  =======================================
top                  ``rxr_top``    1                             23,000 own       none
placement partition  ``rxr_place``  ``u_place``                   36,000           4 x fakeram7_64x256, 2 x fakeram_256x64
tracker slice        ``rxr_slice``  ``u_slice0`` to ``u_slice3``  20,000 each      1 x fakeram_256x64, 5 x fakeram_256x128
===================  =============  ============================  ===============  =======================================

The block totals about 140,000 cells and 30 macros. The planned sizes follow
the first synthesis (see Sizing parameter).

Clock
=====

There is one clock, ``clk``, and all registers use its rising edge. Two modes
are timed:

=====  ========  ===========  ====================
mode   period    ``scan_en``  use
=====  ========  ===========  ====================
func   0.952 ns  0            functional, 1.05 GHz
shift  10 ns     1            scan shift, 100 MHz
=====  ========  ===========  ====================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. The MAC and
the host bridge own their clock crossings, and all ports of the block are
synchronous to ``clk``. The clock tree is described under Clocking.

Reset
=====

``rst_n`` is active low and asynchronous at the pin. The top synchronizes it
with a two-flop data synchronizer (``rxr_reset_sync``), so both edges take effect
after two clocks and the synchronizer flops are scannable. The synchronized
reset is registered once more in the top and drives each partition's ``rst_n``
pin from a flop. Each partition registers its ``rst_n`` at its edge and fans it
out through a pipelined reset tree of two stages. All partitions have
the same reset pipeline depth. All registers use a synchronous reset, because
the ASAP7 scan flops have no asynchronous one. Data-path registers whose value
is qualified by a valid bit have no reset.

A reset clears all transfers in progress. Contexts, extent sets, staged
payload, verdicts, completion records, completion tokens and host writes in
flight are lost, the buffer table is invalid and the drop counters are zero.
The host must post its messages again and rewrite the buffer table. There is
one clock domain, and a reset of the block is a reset of that domain. The host
bridge and the MAC are reset with the block by the same ``rst_n``.

Minimum length
--------------

``rst_n`` must be held low for at least 16 cycles of a running ``clk``. The
figure is built up as follows:

==========================================================  ======
step                                                        cycles
==========================================================  ======
two-flop synchronizer                                       2
top reset register                                          1
partition reset driver in the top                           1
partition edge register                                     1
partition reset tree                                        2
the register itself                                         1
asynchronous edge sampled one cycle late                    1
host bridge and MAC clear their state with the ports quiet  7
minimum low time at the pin                                 16
==========================================================  ======

The first six steps bring the reset to every register within 8 cycles.

Each register sees the reset for as long as the pin is low, because assertion
and release take the same path. Eight cycles after the pin falls the
host-write port stage holds ``hw_awvalid``, ``hw_wvalid`` and ``hw_bready`` low
and ``rx_tready`` and ``msg_ready`` are low. The remaining seven cycles are the
window in which the host bridge discards any open burst and any B response it
still owes, and the MAC abandons its packet in progress. Both must have done so
before ``rst_n`` rises. A bridge that needs longer sets the length of the pulse.

Nothing is sent across a partition boundary in the first 16 cycles after
release, because the first transfers are the credits that follow the init
walks. A skew of a few cycles between the release of registers in different
partitions therefore loses no transfer.

Init walks and ready time
-------------------------

After release each slice walks its 256 contexts and sets them idle, and the
placement partition walks its 256 buffer table entries and clears their valid
bits. Stage A of a slice gives all its cycles to the walk. A slice returns its 12
request credits to the hub only after its walk. The top raises ``rx_enable``
to the placement partition once all slices have returned their credits, and the
placement partition raises ``rx_tready`` only when its table walk is done and
``rx_enable`` is high. ``msg_ready`` rises under the same condition.

=============================================  ======
step after ``rst_n`` rises                     cycles
=============================================  ======
release reaches every register                 8
context and table walks (in parallel)          256
12 credit pulses returned one a cycle          12
credit registered at the slice and hub edges   2
``rx_enable``, place edge, ``rx_tready`` flop  3
ready ports raised                             281
=============================================  ======

``rx_tready`` and ``msg_ready`` are high at most 300 cycles after ``rst_n``
rises. This is the specification's limit, and the testbench checks it. Because the
walks write the SRAMs, nothing that arrives early can meet a context or a
table entry from before the reset.

Scan and clock gating
=====================

Each level has ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. In the RTL
the partitions tie ``scan_out`` low and read ``scan_en`` only at their clock
gates' test enable. Chain k runs from ``scan_in[k]`` through ``u_place``, then
``u_slice0`` to ``u_slice3``, then the top's flops, to ``scan_out[k]``. The
chains are stitched by location after the first global placement of each level.
The top RTL connects ``scan_out[k]`` to ``u_slice3.scan_out[k]`` so that the
wiring exists before stitching.

Clock gates are ICG cells behind one wrapper (``rxr_clock_gate``), with the test
enable on ``scan_en``. The wrapper ORs the local reset into the enable. A
gated register with a reset is then clocked during reset. The flow's constraints
leave ``scan_en`` free, so that shift paths get hold repair with the functional
ones. Only the sign-off mode files hold it by case analysis.

Memories
========

Each macro is single-ported and sits behind a wrapper with the ports ``clk``,
``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. Read data appears one cycle
after the access (218 ps clock to output, typical) and is held until the next
access. Read data after a write cycle is undefined, and the design never uses
it. The kit's macros have all pins on their west edge on M4.

=======================  ===============  =====  ============  =====================================
use                      macro            count  size (um)     organisation
=======================  ===============  =====  ============  =====================================
staging buffer (place)   fakeram7_64x256  4      33.25 x 46.8  one 64 x 1024-bit memory, 128 beats
buffer table (place)     fakeram_256x64   2      16.72 x 42.0  256 entries of 128 bits, side by side
context (each slice)     fakeram_256x64   1 x 4  16.72 x 42.0  256 context words of 64 bits
extent set (each slice)  fakeram_256x128  5 x 4  16.72 x 84.0  256 sets of 640 bits
=======================  ===============  =====  ============  =====================================

The six macros of a slice share one address (the message index) and are
accessed together.

The macros have a typical view only (0.7 V, 25 C). We take their spread to the
sign-off corners from the kit's own cells. DFFHQNx1 (LVT) at its smallest slew
and load moves from typical by these factors, and INVx2 by less:

============================  =======  =======
arc                           SS/TT    FF/TT
============================  =======  =======
DFFHQNx1 clock to QN, rise    1.398    0.760
DFFHQNx1 clock to QN, fall    1.442    0.747
INVx2, rise                   1.368    0.777
INVx2, fall                   1.292    0.796
============================  =======  =======

With the 5% OCV on top, the macros' delays take 1.52 late and 0.71 early in
every timing run, at both partitions and in flat timing. Their setup and hold
checks (50 ps typical) take 1.52 at every corner, because a typical check can
move either way. This makes the read access 331 ps late and 155 ps early. Every
timing figure that rests on these views is an estimate.

Data formats
============

The header on ``rx_tuser``, the configuration packet, the post descriptor on
``msg_data``, the completion record on ``cpl_tdata``, the verdict reasons and
the status codes are defined in the interface specification (Formats). The
internal formats are given here.

Message ID hash
   slice = id[1:0] ^ id[3:2] ^ id[5:4] ^ id[7:6] ^ id[9:8], and index =
   id[9:2]. The map is one to one, and consecutive IDs spread over the four
   slices. The top rebuilds id[1:0] from the slice number and the index.

Context word (64 bits)
   [1:0] state (0 idle, 1 active), [9:2] buffer handle, [29:10] message length
   in lines, [49:30] lines received, [57:50] generation, [62:58] extent count,
   [63] spare (0).

Extent set (640 bits)
   Extent i occupies bits [40i+39:40i], with start in the low 20 bits and end
   (exclusive) in the high 20 bits. Extents are sorted ascending and valid for
   i below the count.

Buffer table entry
   [63:0] host byte address, [83:64] buffer size in lines, [84] valid. The
   entry spans the two 256x64 macros.

Units
=====

Placement partition
-------------------

The units lie west to east along the data path.

* **Intake and parser.** Registers the receive stream at the edge, decodes
  ``rx_tuser`` on the first beat and counts beats. The header goes to the hub
  at the packet's last beat, once the count has been checked, so a slice never
  counts a malformed packet. Malformed and configuration packets are sent with
  their own kind and take a slot in the verdict order. After reset the parser
  discards only the beats before the first beat with ``rx_tuser[0]`` set.
* **Staging buffer.** The four 64x256 macros form one memory of 64 words of two
  beats (128 beats). Pairs are written on even cycles and read on odd cycles,
  so the single-port macros carry one beat in and one beat out each cycle. A
  pair that the stream leaves half filled is written half and completed later.
  Configuration packets store no payload.
* **Verdict intake.** Takes verdicts from the top in header order into an
  8-entry FIFO. The read side handles one packet at a time in that order. It
  discards the beats of a dropped or malformed packet and applies a buffer
  table write (``pv_tbl_we``) at its place in the order. The write therefore
  affects the packets after it and none before it.
* **Translation.** Reads the buffer table by handle and checks the packet
  against the buffer size. An invalid entry, or an offset plus length beyond
  the size, is a translation drop. The host address is the entry's base plus
  the offset times 64.
* **Rotator and write engine.** Rotates each beat by the low six address bits
  and issues INCR bursts of 64-byte beats that never cross a 4 KB boundary.
  A misaligned buffer costs one extra host beat a packet. Packets retire in
  order as their B responses return.
* **Retire and error tracking.** A sticky error bit per buffer handle is set by
  a translation drop or an error response. When the packet that completes a
  message retires, the engine sends a completion token for its slice, carrying
  that handle's error bit, and clears the bit.

Tracker slice
-------------

The slice is one pipeline with one single-port access a cycle to its six
macros.

=====  ===================================================================================================
stage  work
=====  ===================================================================================================
I      request register (header or post) and the 12-entry request queue, whose head is a register
A      issue the head, and schedule one SRAM operation (read, write-back or init walk) into the registers beside the macros
S      SRAM access
R      operand select, from the read data or by forwarding
M      merge, verdict and completion decision
W      result register, which lands in the write-back buffer and drives the verdict and the record
=====  ===================================================================================================

* **Merge.** In one cycle, M compares the new extent with all extents of the
  set, marks any overlap as a duplicate, coalesces the extent with the
  neighbours that it touches, and compacts the set. A set that would exceed N
  extents drops the packet as overflow. A packet with offset plus length beyond
  the message length is out of range, and a packet for an idle context is
  dropped as idle. A header whose lines received plus its length equal the
  message length completes the message. The context returns to idle and a
  completion record is queued.
* **Write-back buffer.** Five entries, each with a tag (the message index), a
  dirty bit and a merged word. A request whose index matches a tag is a hit
  and takes that entry without an SRAM access. Any other request reads the
  SRAM and takes over the lowest victim, which is an entry without a tag or a
  clean entry that no request in S, R, M or W names. A request with no hit and
  no victim waits at the head, so a result always has its entry. An entry
  keeps its tag after its write-back and serves hits until a read takes it
  over.
* **Forwarding.** R takes the operand from M's own result when M holds a
  request of the same entry, else from W's result of that entry, else from the
  entry, and a request that read takes the read data. A request therefore
  sees the effect of all earlier requests, at any spacing. A run of headers to
  one message is merged each cycle with no SRAM access between them.
* **Write-back.** A result landing from W sets the entry's dirty bit when the
  merge changed the word. When A issues no read, it writes back the lowest
  dirty entry that no request in S, R, M or W names and clears its dirty bit.
  Reads go ahead of write-backs, and a hit can issue in the same cycle as a
  write-back.
* **Completion queue.** Fourteen entries. A request enters A only with a queue
  slot reserved, because any request can produce a record (a completion or a
  rejected post). The slot is released when the request leaves W without a
  record, or when its record is sent to the top against a record credit. The
  slice starts with four record credits, one for each entry of the top's record
  FIFO.
* **Post handler.** A post takes the header path (read, M, write-back) and
  therefore sees the latest context. To an idle context with a nonzero length it writes a
  new active context and an empty set. It is rejected with a record when the
  context is active or the length is zero.
* **Init walk.** After reset, A gives all cycles to the walk that writes all
  256 contexts idle. Only then are the 12 request credits returned.
* **Generation.** The header's generation enters at ``req_gen`` and is carried
  from stage I through the request queue to M, where nothing reads it in this
  design. Synthesis keeps these registers so that the stale-packet check can be
  added beside the context SRAM without new flops (see Decisions from review).

Top
---

* **Header intake.** A 4-entry FIFO takes headers from the placement
  partition and returns a credit for each entry it frees.
* **Hub.** Sends each data header to its slice when that slice has a request
  credit and a reserved verdict FIFO slot (fewer than 24 headers outstanding
  to that slice). A header that can't go stalls those behind it, which keeps
  the order. Each header takes an entry in the 64-entry order FIFO. Configuration
  headers go to the configuration decoder and malformed ones straight to the
  verdict return.
* **Post intake.** An edge register at the ``msg_`` port, the ID hash, a
  3-entry queue, and a merge into the same per-slice request register as the
  headers.
  A post needs a request credit and no verdict slot. When a header and a post
  reach one slice's request register in the same cycle, the header goes first.
  Otherwise each slice serves the two sources in arrival order.
* **Verdict return.** One 24-entry verdict FIFO per slice. The return pops the
  order FIFO's head target, takes the verdict from that slice's FIFO (or from
  the decoder, or forms a malformed verdict) and sends it to the placement
  partition against its verdict credits. An assertion checks that header to
  verdict takes at most 11 cycles without contention.
* **Configuration decoder.** Executes each configuration packet at its turn in
  the order. A buffer table write leaves with the verdict (``pv_tbl_we``), and
  the response record goes to the completion arbiter. It holds the six drop
  counters, which count the verdicts as they are returned.
* **Completion arbiter.** One 4-entry record FIFO per slice with credits back
  to the slice, and one 20-entry token FIFO per slice. It serves the four
  slices and the configuration responses round robin. A completion record
  leaves only with a token for its slice, and a token with its error bit set
  turns the status into a data error. Records of rejected posts need no token
  and leave as soon as they reach the head of their FIFO.
* **Host-write port stage.** A 4-entry AW FIFO, an 8-entry W FIFO and a B skid
  buffer, near the east edge. It drives the ``hw_`` ports and returns credits
  to the placement partition.
* **Reset.** The synchronizer and the reset registers that drive the
  partitions.

Queue sizes
-----------

The sizes in the interface specification follow from the 11-cycle loop.

* **Verdict FIFO, 24 per slice.** From the hub's request register to the
  verdict FIFO's output the loop is at most 11 cycles, so a slice running one
  header a cycle has 11 headers in flight, and up to 12 more can wait in its
  request queue. Twenty-four slots cover both, so the reservation binds only
  when another slice holds the head of the order FIFO.
* **Completion queue, 14 per slice.** A completion record waits for its
  token, which follows the host write of the message's last packet. In the
  bench a record reaches the top's record FIFO 4 cycles after W and its token
  reaches the token FIFO 25 cycles later, so a slice completing a message
  every two cycles holds about 15 records. The queue and the top's record
  FIFO must also cover the requests in S, R, M and W, which reserve slots,
  and the record credit loop. The slice keeps one completing header every two
  cycles from 14 entries (Throughput).
* **Token FIFO, 20 per slice.** A token never arrives before its record has
  been queued at M. Tokens waiting for their records are bounded by the
  slice's completion queue (14), the top's record FIFO (4) and one record in
  flight, 19 in all.
* **Order FIFO, 64.** It covers the 11-cycle loop several times over. A full
  order FIFO stalls the hub and loses nothing. The placement partition's
  32-entry descriptor queue keeps every packet until translation takes it
  after its verdict, so at most 32 headers are in the order FIFO at once and
  the FIFO never fills.
* **Header intake, 4, and place verdict FIFO, 8.** Each covers the credit loop
  across one boundary (send register, receive register, free and credit
  registers) at one transfer a cycle.

Latency budget
==============

Header to verdict is counted from the placement partition's header output
register to its verdict input register, without contention.

======  ==================================================================
cycle   stage
======  ==================================================================
1       hub request register
2       slice stage I
3       slice stage A, address registered beside the macros
4       slice stage S, SRAM access (218 ps typical, 331 ps derated)
5       slice stage R, read data registered
6       slice stage M, verdict register
7       hub verdict FIFO and order select
8       hub verdict output register
9       placement partition verdict input register
10, 11  spare, for wire stages to the farthest slice
======  ==================================================================

The staging buffer is sized from this. The header leaves at the packet's last
beat, and its verdict is back 11 cycles later at most. At full rate 11 more
beats arrive in that time, so a packet of L lines holds L + 11 beats of the
buffer before its first beat can be read. For a 64-line packet that is 75 of
the 128 beats. The remaining 53 beats absorb host-write stalls and slice
contention before ``rx_tready`` must fall.

As built, an uncontended header is back at the placement partition 10
cycles after it leaves, one under the budget, and an assertion in the hub
checks the 11-cycle bound. Two registers were added at the top outside this
path: slice completion records are registered at the south end of the
channel before they cross the corridor, and the host-write bus has one
register halfway along the corridor, which adds a cycle to host writes.
Configuration responses reach the completion arbiter through a register and a
four-entry queue with credits.

A post reaches its slice's request register 3 cycles after its handshake on
``msg_`` (edge register, queue, request register) when the slice has a
credit. This is the post path latency of the interface specification
(Ordering).

Throughput
==========

The block takes one beat and one header a cycle. A same-message run is merged
once a cycle through forwarding and needs no SRAM access. Distinct messages in
one slice need a read and a write-back each, and a slice takes one such header
every two cycles. Traffic that the hash spreads over the four slices therefore
has twice the slice capacity it needs.

Write-back entries
------------------

The entry count follows from the lifetime of an entry. The table follows
distinct messages in one slice at one header every two cycles. Header hk is
read in A at cycle 2k, its result lands at the end of 2k + 4, its write-back
passes A at 2k + 5, the first cycle without a read, and its entry takes a new
read at 2k + 6. The write reaches the SRAM at the end of 2k + 6, one cycle
before the read that follows it.

.. list-table::
   :header-rows: 1

   * - cycle
     - A
     - S
     - R
     - M
     - W
     - entries held
   * - 0
     - read h0
     -
     -
     -
     -
     - h0
   * - 1
     -
     - read h0
     -
     -
     -
     - h0
   * - 2
     - read h1
     -
     - h0
     -
     -
     - h0 h1
   * - 3
     -
     - read h1
     -
     - h0
     -
     - h0 h1
   * - 4
     - read h2
     -
     - h1
     -
     - h0
     - h0 h1 h2
   * - 5
     - write h0
     - read h2
     -
     - h1
     -
     - h0 h1 h2
   * - 6
     - read h3
     - write h0
     - h2
     -
     - h1
     - h1 h2 h3
   * - 7
     - write h1
     - read h3
     -
     - h2
     -
     - h1 h2 h3
   * - 8
     - read h4
     - write h1
     - h3
     -
     - h2
     - h2 h3 h4

Three entries carry this stream. A run of headers to one message among the
distinct ones keeps that message's entry busy until the run's last result has
landed, so each run in progress holds one more entry.

**Write-back buffer: 5 entries.** Measured in the slice on its own, in cycles:

===========================================  =====  =====  =====  =====
traffic                                      2      3      4      5
===========================================  =====  =====  =====  =====
1,000 distinct headers                       3,003  2,005  1,994  1,983
300 headers, one run among distinct ones     902    454    306    306
300 headers, two runs among distinct ones    n/a    605    455    306
===========================================  =====  =====  =====  =====

Distinct traffic runs at full rate from three entries, and runs interleaved
with distinct traffic need four or five. Five entries carry two runs beside
distinct traffic at full rate. The slice pipeline model (Skardu-RXR model
checking note) checks these rules at five entries and gives the same
thresholds (three for distinct headers, four with a run).

**Completion queue: 14 entries.** In the whole block, distinct messages that
complete also need room for their records until the tokens arrive. With the
queue at 8 the slice stops on the reservation after about 10 completions, the
hub then runs out of request credits, and the figures fall to 420 and 967.
Measured by the bench, seed 1, with the top's record FIFO at 4:

================================================  ====  ====  ====  ====
completion queue entries                          8     12    14    16
================================================  ====  ====  ====  ====
``distinct_one_slice_headers_per_kcycle``         420   486   500   500
``distinct_headers_per_kcycle``                   967   1000  1000  1000
================================================  ====  ====  ====  ====

A record FIFO of 10 entries at the top, beside a queue of 8, also reaches 500
and 1000, but its head multiplexer lies on the arbiter's grant path, which is
the top's longest path after synthesis. The completion queue is read only
into the record port's register.

Throughput runs
---------------

The testbench measures three figures, each over at least 10,000 cycles with
the host always ready, B responses 1 to 3 cycles after each burst's last W
beat, and line-aligned buffers. Each must be 990 or more. Up to 64 accepted
packets can wait for their B responses, so later responses lower the rate of
short packets first.

===================================  =======================================================================================
figure                               workload
===================================  =======================================================================================
``rx_beats_per_kcycle``              the MAC offers a beat every cycle, mixed lengths and messages
``same_message_headers_per_kcycle``  one-beat packets in an unbroken run to one message
``distinct_headers_per_kcycle``      one-beat packets alternating between two slices, to distinct messages posted beforehand
===================================  =======================================================================================

The third run loads each of the two slices at its full rate of one header
every two cycles. It fails when the write-back buffer is too small.

The placement partition has a testbench of its own at its ports
(``tb/place/tb_place.sv``), which stands in for the top and is the
partition's testbench in sign-off. Its workload run gives the partition the
top's environment at full rate: a beat offered every cycle, verdicts 10 cycles
after the header register, AW and W credits at once and B responses 4 cycles
after each burst's last beat. It measures ``rx_beats_per_kcycle`` over 10,240 cycles
and ``hh_headers_per_kcycle`` over an unbroken run of 2,048 one-line packets,
and each must be 990 or more. The partition's power comes from this run.

The bench's model of the top takes each header against the top's limits: 12
request credits and 24 verdict slots per slice and a 64-entry order FIFO,
with verdicts returned in header order. The configuration decoder's intake,
whose depth this plan leaves to the top, is taken as 4 entries. A header
that can't go holds up those behind it and withholds the partition's header
credits, as in the block. The two random runs go on into 8,000 cycles of mixed traffic at the
MAC's full rate, with configuration packets, slice drops of every reason,
EXOKAY and error responses, B delays of 1 to 40 cycles, posts and stalls of
the host or a slice. That phase is checked but not measured, because the rate
figures need the clean window of the workload run.

Sizing parameter
================

N is the number of extents per message. N = 16 fills the five 256x128 macros
(16 x 40 = 640 bits). The requirements accept 6 to 20, but N below 13 needs
only four macros (12 x 40 = 480 bits) and N above 16 needs six, and the macro
count is fixed. N therefore stays within 13 to 16, and the extent count field
of the context (5 bits) holds 16. Fewer extents tolerate less path reordering
but keep the rate.

**N = 16.** N was to be set at the first synthesis to bring the slice nearest
the estimate of 45,000 cells. At N = 16, the top of the range, the slice
synthesized to about 20,000 cells, so we take N = 16. The planned sizes are
corrected to about 20,000 cells a slice, 36,000 for the placement partition
and 23,000 of the top's own, about 140,000 in all in place of 265,000. The
macros, not the logic, set much of the area (Floorplan).

Floorplan
=========

The outline is a 2:1 rectangle of 501.12 x 250.56 um, fixed at RTL freeze.
Utilization is the standard-cell area over the core less the macros and their
2 um halos. The first plan estimated 540 x 270 um from 0.14 um2 a cell and the
estimated cell counts. The outline and the partition boxes below are derived
from the first synthesis instead, in which the macros and not the logic set
most of the area.

Sizes from the first synthesis
------------------------------

==========  ==================  ========  =================  ==========
level       first synthesis     estimate  placed cell area   target
==========  ==================  ========  =================  ==========
slice       20,049 cells        45,000    4,292 um2          60%
place       33,012 cells        55,000    7,372 um2          64%
top (own)   22,618 cells        30,000    5,500 um2          none
==========  ==================  ========  =================  ==========

Partition corners sit on an 8.64 um grid in y and a 1.728 um grid in x, the
least common multiples of the rows, the sites and the M2 to M7 tracks, so that
the mirrored copies stay on track. The SRAMs stand on multiples of 2.16 um in
y so that their M4 pins are on track.

* **Slice.** The free area needed is 4,292 / 0.60 = 7,153 um2, and the macros
  with their halos block 9,170 um2. The macro row is 88 um tall with its
  halos, which with rows above and below gives a height of 103.68 um. The
  width is (9,170 + 7,153) / 103.68 rounded down to the grid, 157.248 um,
  which puts the slice at 60.2%.
* **Die.** The corridor (34.56 um), two slice rows and an 8.64 um channel give
  a height of 250.56 um, so the 2:1 die is 501.12 x 250.56 um.
* **Placement partition.** Its height is 250.56 - 34.56 = 216.0 um and its
  width (8,510 um2 blocked + 7,372 / 0.64) / 216 on the grid, 93.312 um, which
  puts it at 63.3%.
* **Width check.** 5.184 + 93.312 + 8.64 + 157.248 + 8.64 + 157.248 =
  430.272 um, which leaves 0.85 um before the keep-out at x = 431.12. The
  5.184 um at the west edge is a strip of rows for the receive port buffers
  (Placement).

==========  ===================  ==================  =========
instance    lower left (um)      size (um)           placement
==========  ===================  ==================  =========
u_place     (5.184, 34.56)       93.312 x 216.0      R0
u_slice0    (107.136, 146.88)    157.248 x 103.68    R0
u_slice1    (273.024, 146.88)    157.248 x 103.68    MY
u_slice2    (107.136, 34.56)     157.248 x 103.68    R0
u_slice3    (273.024, 34.56)     157.248 x 103.68    MY
==========  ===================  ==================  =========

Placement
---------

::

   y=250.56 +-------+-------------+-------------+-+---------+
            |       | u_slice0    | u_slice1    | |keep-out |
            |       | (R0)        | (MY)        | | 70 x 70 |
            |       |            *|*            | +---------+ y=180.56
   y=146.88 |       +-------------+-------------+ |         |
            |u_place                              |top east |
   y=138.24 |       +-------------+-------------+ |region:  |
   rx_ ->   |staging| u_slice2    | u_slice3    | |port     |-> hw_
            |cluster| (R0)        | (MY)        | |stage,   |-> cpl_
            |       |            *|*            | |arbiter  |
   y=34.56  +-------+-------------+-------------+-+---------+
            | corridor: hub, post intake, decoder, reset    |
   y=0      +-----------------------------------------------+
            x=5.184  x=98.496  x=264.384  x=430.272  x=431.12  x=501.12
                     x=107.136  x=273.024
                     msg_, clk, rst_n, scan_ (south edge)

   * partition ports, facing the channel between the slice columns

* **Corridor.** The receive stream (about 650 wires) enters the placement
  partition on the west edge, and the host-write bus (about 650 wires) leaves
  it on its south edge. A channel can carry neither bus, and the top can't
  route across a partition horizontally (M7 is vertical and M8 is for the
  grid). The top therefore has a corridor along the south edge, 34.56 um tall
  and set by the bus, which carries the host-write bus to the east edge. It
  holds the hub, the post intake beside the ``msg_`` pins, the configuration
  decoder, the reset synchronizer and a register stage of the host-write bus.
* **Receive strip.** Every top port passes a buffer, and the receive ports
  would otherwise meet the placement partition's pins directly. A strip of
  rows 4.644 um wide along the west edge (y 34.56 to 250.56, 800 rows of 86
  sites, a tap at the west end of each) holds those buffers. The partitions
  stand 5.184 um east of the edge to make room for it.
* **Channel repeaters.** The upper slices' ports reach the hub over about
  160 um of the channel between the slice columns, which has no rows, so a
  port net would run that far from the slice's port buffer. A strip of rows
  4.32 um wide down the middle of that channel (x 266.544 to 270.864) takes
  the repeaters that slew repair puts on those nets, with 2.16 um left on
  each side for the channel's vertical wires.
* **Placement partition.** A block near the west edge (x 5.184 to 98.496,
  y 34.56 to 250.56). The four staging macros form a 2 x 2 cluster around a vertical
  logic spine, with the west pair mirrored, so that all pin edges face the
  spine and no staging bus crosses a macro. The parser lies beside the receive
  pins, and translation, the buffer table, rotator and write engine between
  the cluster and the south edge.
* **Slices.** The four copies form a 2 x 2 block, R0 in the west column
  (x 107.136 to 264.384) and MY in the east column (x 273.024 to 430.272), with
  rows at y 34.56 to 138.24 and y 146.88 to 250.56. The master has its ports
  at the south end of its east edge, so the ports of all four copies face the
  vertical channel between the columns, which meets the corridor and the hub
  at its south end. In each slice the six macros stand in a row at the outer
  end with their pin edges facing the logic. The context macro is the one
  nearest the logic, with room for spare cells beside it. The upper slices,
  held west of the east region by the keep-out, set the round trip.
* **East region.** Below the keep-out (x 430.272 to 501.12, y 34.56 to
  180.56), it holds the completion arbiter and the host-write port stage
  beside the ``hw_`` and ``cpl_`` pins.
* **Keep-out.** The 70 x 70 um square at the north-east corner (x 431.12 to
  501.12, y 180.56 to 250.56) holds the die's process and thermal monitor. No
  cell, macro, pin or partition of any level enters it.
* **Channels.** Every channel between partitions is 8.64 um wide.

.. figure:: images/slice.png
   :width: 100%

   The slice master after detailed routing, with its five extent set macros
   and the context macro at the west end and its ports at the south end of
   the east edge. Drawn by ``flow/pictures.py`` from the routed DEF of run
   r57.

.. figure:: images/place.png
   :width: 60%

   The placement partition after detailed routing, with the staging cluster
   around the logic spine, the two buffer table macros below it, the receive
   ports on the west edge, the host-write ports on the south edge and the
   other ports at the south end of the east edge. Drawn by
   ``flow/pictures.py`` from the routed DEF of run r57.

Pin sides
---------

====================================  =========================================
pins                                  side
====================================  =========================================
``rx_``                               west, along ``u_place``
``msg_``                              south, beside the post intake
``hw_``, ``cpl_``                     east, below the keep-out
``clk``, ``rst_n``, ``scan_``         south, in the corridor
``u_place`` receive ports             west edge of the partition
``u_place`` ``aw_``, ``w_``, ``clk``  south edge of the partition
``u_place`` other ports               lowest 80 um of the partition's east edge
``rxr_slice`` ports                   south end of the master's east edge
====================================  =========================================

Macro orientation
-----------------

The kit's macros have their pins on the west edge. A macro whose pins must
face east is placed MY.

* Slice master: the six macros stand at the west end and are placed MY to
  face the logic. In the east column the MY instance turns them to face west.
* Placement partition: the west pair of the staging cluster is MY and the east
  pair R0, and both face the spine. The buffer table macros face the
  translation logic.

Layers
------

Partitions route signals to M6 and have their supply pins on M6. The top routes
signals to M7, over the partitions where needed. M8 and M9 carry only the
power grid.

Clocking
========

``clk`` enters on the south edge into the corridor. One top tree, rooted in the
corridor and branched through the channels, feeds the five partition clock pins
with matched arrival. The top's registers are delayed by the partitions'
insertion delay, so that registers at both levels see the same mean arrival and
a path across a boundary sees only the skew of the two trees. The partition
trees are built inside each partition, and their insertion delay is carried to
the top in the partition's timing view. The project's skew and insertion script
at the top reports the arrival at each partition pin.

The tree builder balances the partition pins against the top's registers only
roughly, and left each partition's port registers 24 to 38 ps ahead of the
top's own registers. Every path out of a partition then needed hold buffers,
over 4,000 of them at global route. The partition's views stage therefore
records the mean arrival at its port registers, measured from its clock pin at
each corner. After the top's tree is built, one to three buffers are added at
each partition clock pin, sized one at a time, until that arrival plus the
pin's own meets the mean arrival of the top's registers at the slow corner.

Power grid and IR drop
======================

Each partition has M1 rails and straps on M5 and M6, with its supply pins on
M6. The top's grid is on M8 and M9 and drops to the partitions' M6 pins and to
the top's rows. Its M8 and M9 straps are 1.9 um wide every 10.8 um on each rail,
just under the deck's 2 um width limit, and M7 straps of 0.544 um every 10.8 um
join them to the partitions' pins. The top is fed at bumps 50 um apart on each
rail, each 16 um pad on the M9 strap of its rail below it. Straps of 1.6 um every
21.6 um dropped 3.36% there, over the top's share. The static IR drop limit of 3% of the supply per rail is
divided between the levels, since their drops add:

============================  =====  =========
level                         share  at 0.63 V
============================  =====  =========
inside each partition         1%     6.3 mV
top grid, pins to partitions  2%     12.6 mV
total per rail                3%     18.9 mV
============================  =====  =========

The macro powers taken for the analysis are 5 mW per 256x128, 3 mW per 256x64
and 4 mW per 64x256. A slice carries 28 mW of macros and the placement
partition 22 mW, 134 mW for the block. Cell power comes from the activity of the
sustained workload runs, the partition's own for the placement partition and the
top's for the slices and the top.

Spare cells
===========

Every level carries spare cells, so that a fix found after the layout is
frozen can be made in the metal and via masks alone, on wafers held before
metal. The RTL has none: the place stage adds them after global placement,
before repair and legalization, so that the timing-driven placement of the
function is not disturbed and the legalizer finds them sites.

Mix and count
-------------

A cluster holds the gates that late changes to this design need. ASAP7 has no
two-input mux, so AOI22 with a spare inverter stands in for one. Tie cells
hold the inputs, one TIELOx1 for every 12 inputs, and are spares too.

=============  =======  ===========  ==============================
cell           cluster  dense group  use
=============  =======  ===========  ==============================
NAND2x1        2        6            gating, AND and OR with INV
NOR2x1         2        6            gating, AND and OR with INV
INVx1          2        6            polarity
BUFx2          1        2            repeater, load split
AOI21x1        1        2            AND-OR terms
OAI21x1        1        2            OR-AND terms
XOR2x1         1        2            compares
XNOR2x1        1        8            compares
AOI22x1        1        2            mux with an INV
DFFHQNx1       1        2            a late register, partitions only
TIEHIx1        1        1            a constant one
TIELOx1        3        7            ties, or a constant zero
=============  =======  ===========  ==============================

=============  =====  ========  ============  =====  =========  ==========
level          grid   clusters  dense groups  cells  cell area  of placed
=============  =====  ========  ============  =====  =========  ==========
``rxr_slice``  18 um  20        2 of 46       432    43.9 um2   1.64%
``rxr_place``  20 um  23        none          391    39.2 um2   0.87%
``rxr_top``    30 um  32        none          512    45.3 um2   1.34%
=============  =====  ========  ============  =====  =========  ==========

The placement partition sits at the top of its utilization band, so its grid
is sized to that margin, about 1% of its cells. The top's own logic fills a
fifth of its free area and takes a 30 um grid. The top's clusters hold no flop:
with one in each, 32 more sinks on the top's tree clocked the host port's clock
gates 17 ps further ahead of the registers' mean arrival, and the path from
``hw_wready`` to their enables missed setup by 8.6 ps in flat timing. A late register at the top is therefore not a
metal-only change.

Grid and dense groups
---------------------

The grid points lie on a square pitch, offset by half a pitch from the core's
lower left corner. A point is kept when a row lies under the cluster's 6 um
span and no macro, partition or keep-out comes within its halo and 1 um of it.
The cells go side by side on two rows from the point, and the legalizer moves
them a few microns into free sites. In the slice the points fall in the logic
east of the macros and in the rows above them, in the placement partition along
the spine and in the logic below the table macros, and at the top in the
corridor, the east region and the strips between the partitions.

The slice has two dense groups, each with an 8-bit compare and the gates to
fold it into the verdict twice over. One stands at the pin edge of the context
macro, at its middle height, where the plan puts the generation check beside
the context SRAM. Global placement puts the merge stage's generation registers
(``m_generation`` and the generation bits of ``m_operand``) some 30 um further
east, beside the slice's ports, so the second group stands at the centre of the
``m_generation`` registers as global placement left them. The legalizer spreads
each group over about 10 um, since the logic around it is dense.

How the spares survive
----------------------

* Every spare but the flops, and every tie net, is dont_touch, so repair
  neither sizes, buffers nor removes them.
* The spare flops of the partitions are left free, because the tree builder
  stops on a dont_touch sink. Their clock pins join ``clk`` before the tree is
  built, so they are sinks of the level's tree and are balanced with the other
  registers. Their D input is tied low and QN is open. They stay off the scan chains, which are
  stitched before the spares exist, so a late register made from one is not
  scanned.
* The place stage writes the list of spares, and the tree, global-route and
  route stages fail if one of them is gone or has another master.
* Fill is placed around them, and the routed database holds them as any other
  cell.

How an ECO picks a spare
------------------------

The edit script writes the change as gates of the mix. For each gate it takes
the free spare of that cell nearest to the mean of the pins that drive its
inputs and of the pins that it will drive, where they are known. A spare is free
while its output is open. Passes of refinement then move each gate to a free
spare nearer to the mean of all the pins on its nets, until no gate moves. The
inputs leave their tie net and join the nets that they read, and the output gets
a net of its own. Only the nets whose pins change are routed again, and every
other wire is held. The stale-packet check made in metal alone, in the ECO
notes, is made this way.

Vt policy
=========

LVT is the default flavour. SLVT is used where paths need it, the merge loop
first, and stays within 25% of the cells at every level.

Timing budgets
==============

Top ports
---------

The requirements give one delay per interface. We apply it to the return
signals of the same interface too (ready, B channel), since those are timed
against the same neighbour. All ports are registered at their level's edge, and
ready outputs come from flops.

=========  =====  =================  ====================================
interface  edge   external delay     left inside (less 30 ps uncertainty)
=========  =====  =================  ====================================
``rx_``    west   380 ps in and out  542 ps
``msg_``   south  475 ps in and out  447 ps
``hw_``    east   520 ps out and in  402 ps
``cpl_``   east   430 ps out and in  492 ps
``scan_``  south  30% of the period  both modes
=========  =====  =================  ====================================

In mode shift all ports take 30% of the period. All ports have the same
driver and load.

Partition ports
---------------

A path across a partition boundary starts at a register on one side and ends at
a register on the other. We split the 952 ps period in three shares:

=================================================  =========  ===
share                                              of period  ps
=================================================  =========  ===
register to output pin, in the sending partition   30%        286
top wire between the pins, with its buffers        40%        381
input pin to register, in the receiving partition  30%        286
=================================================  =========  ===

A partition output therefore gets an output delay of 70% of the period
(666 ps), and a partition input an input delay of 70% (666 ps). The receiving
side's 286 ps includes the setup uncertainty. A path that can't meet its share
on the top wire gets one of the spare wire stages of the latency budget.

Ports of ``u_place`` that connect to a top pin directly (the ``rx_`` ports)
take the top's external delay plus 10% of the period for the short top wire on
the west edge, 475 ps in and out, which leaves 447 ps inside the partition.

Decisions from review
=====================

A second review of the plan worked five cases through it. Each held, and the
rules below settle them. The review table (Skardu-RXR design review) lists the
tests.

#. **Room for verdicts and records.** A header or post enters slice stage A
   only with a completion-queue slot reserved. The hub sends a header only with
   a verdict FIFO slot reserved for it. The verdict FIFO has 24 entries per
   slice, sized for the full loop (Queue sizes). Back-pressure on ``cpl_`` then
   stops the receive stream in order and loses nothing.
#. **Host bridge reset.** The host bridge is reset with the block and discards
   open bursts and owed B responses before ``rst_n`` is released. Its window is
   part of the 16-cycle minimum reset length.
#. **First-beat flag.** ``rx_tuser[0]`` flags the first beat of a packet and is
   valid on every beat. After reset the parser discards only the beats before
   the first beat with this flag set, so a complete first packet is kept.
#. **Write-back buffer size.** The buffer is sized from the lifetime of an
   entry and has five entries (Write-back entries). A throughput run of
   one-beat packets to distinct messages checks the rate.
#. **Generation registers.** The generation field is in the slice's request
   port (``req_gen``), and its registers are kept from stage I through the
   request queue to M in synthesis (8 bits in each of 12 queue slots and 5
   stages, 136 flops). A check on the frozen slice netlist confirms that they
   are present.
