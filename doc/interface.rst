====================================
Skardu-RXR interface specification
====================================

``rxr_top`` has four functional interfaces on one clock. Packets arrive on the
receive stream (``rx_``), the host posts messages on the message post port
(``msg_``), payload leaves on the host-write master (``hw_``) and completion
records leave on the completion stream (``cpl_``). Configuration packets arrive
on the receive stream like data and are answered on the completion stream. All
ports are synchronous to the rising edge of ``clk``. The outputs that act as a
ready or a valid come from flops.

Ports
=====

Clock, reset and test
---------------------

============  ===  =====  =================================================
port          dir  width  meaning
============  ===  =====  =================================================
``clk``       in   1      clock, 0.952 ns in mode func, 10 ns in mode shift
``rst_n``     in   1      reset, active low, asynchronous at the pin
``scan_en``   in   1      scan shift enable, 0 in functional operation
``scan_in``   in   8      scan chain inputs
``scan_out``  out  8      scan chain outputs
============  ===  =====  =================================================

Receive stream (AXI4-Stream slave)
----------------------------------

=============  ===  =====  ============================================================================
port           dir  width  meaning
=============  ===  =====  ============================================================================
``rx_tdata``   in   512    one 64-byte line of payload a beat
``rx_tuser``   in   128    bit 0 first-beat flag on every beat, bits 127:1 the header on the first beat
``rx_tlast``   in   1      last beat of the packet
``rx_tvalid``  in   1      beat valid
``rx_tready``  out  1      block takes the beat
=============  ===  =====  ============================================================================

Message post (valid/ready)
--------------------------

=============  ===  =====  ==========================
port           dir  width  meaning
=============  ===  =====  ==========================
``msg_data``   in   128    post descriptor
``msg_valid``  in   1      descriptor valid
``msg_ready``  out  1      block takes the descriptor
=============  ===  =====  ==========================

Host write (AXI4 write master)
------------------------------

==============  ===  =====  =================================================
port            dir  width  meaning
==============  ===  =====  =================================================
``hw_awaddr``   out  64     byte address of the first beat, low six bits zero
``hw_awlen``    out  8      beats in the burst minus one, 0 to 63
``hw_awvalid``  out  1      address valid
``hw_awready``  in   1      bridge takes the address
``hw_wdata``    out  512    one 64-byte beat
``hw_wstrb``    out  64     byte strobes
``hw_wlast``    out  1      last beat of the burst
``hw_wvalid``   out  1      beat valid
``hw_wready``   in   1      bridge takes the beat
``hw_bresp``    in   2      write response
``hw_bvalid``   in   1      response valid
``hw_bready``   out  1      block takes the response
==============  ===  =====  =================================================

Completion stream (AXI4-Stream master)
--------------------------------------

==============  ===  =====  ============================
port            dir  width  meaning
==============  ===  =====  ============================
``cpl_tdata``   out  128    one completion record a beat
``cpl_tvalid``  out  1      record valid
``cpl_tready``  in   1      receiver takes the record
==============  ===  =====  ============================

Formats
=======

Receive header
--------------

``rx_tuser[0]`` is the first-beat flag. It is 1 on the first beat of each
packet and 0 on the others, and it is valid on every beat. Bits 127:1 are the
header and are read on the first beat only.

====  =====  ================================================
bits  width  field
====  =====  ================================================
0     1      first-beat flag
3:1   3      opcode: 0 data, 1 configuration, others reserved
====  =====  ================================================

Data packet (opcode 0):

======  =====  ===============================================================
bits    width  field
======  =====  ===============================================================
13:4    10     message ID
33:14   20     offset in 64-byte lines
40:34   7      length in lines, 1 to 64
48:41   8      generation, carried to the slice and not checked in this design
127:49  79     reserved, ignored
======  =====  ===============================================================

Beat i of a data packet carries line offset + i of the message. All 64 bytes of a
beat are payload.

Configuration packet (opcode 1) is one beat with the first-beat flag and
``rx_tlast`` both set. Its ``rx_tdata`` is ignored.

=======  =====  ====================================
bits     width  field
=======  =====  ====================================
7:4      4      command (see Configuration commands)
15:8     8      tag, echoed in the response
23:16    8      table index (buffer handle)
87:24    64     host byte address of the buffer
107:88   20     buffer size in lines
108      1      valid
127:109  19     reserved, ignored
=======  =====  ====================================

A packet is malformed when any of these holds:

* its opcode is reserved,
* it is a data packet whose length is 0 or above 64,
* it is a data packet whose beat count differs from its length,
* it is a configuration packet of more than one beat,
* a beat with the first-beat flag arrives inside it. The packet in progress ends
  there as malformed and the new packet starts with that beat.

A malformed packet is counted, writes nothing and gets no response. A beat
without the first-beat flag outside a packet is discarded and not counted.

Post descriptor
---------------

======  =====  ======================================
bits    width  field
======  =====  ======================================
9:0     10     message ID
17:10   8      buffer handle
37:18   20     message length in lines, 1 to 2^20 - 1
45:38   8      generation
127:46  82     reserved, ignored
======  =====  ======================================

Completion record
-----------------

Bits 1:0 give the kind of record.

Message completion (kind 0):

======  =====  =========================
bits    width  field
======  =====  =========================
1:0     2      kind, 0
11:2    10     message ID
19:12   8      generation
39:20   20     message length in lines
47:40   8      buffer handle
50:48   3      status (see Status codes)
127:51  77     zero
======  =====  =========================

For a completed message the generation, length and handle come from the
message's context. For a rejected post they are the fields of the rejected
descriptor.

Configuration response (kind 1):

======  =====  ======================================
bits    width  field
======  =====  ======================================
1:0     2      kind, 1
9:2     8      tag of the configuration packet
12:10   3      status: 0 ok, 1 bad command
15:13   3      command, low three bits
127:16  112    drop counters for command 1, else zero
======  =====  ======================================

Status codes
------------

======  =====================  ==========================================================================================
status  name                   meaning
======  =====================  ==========================================================================================
0       ok                     all lines of the message were written and answered with OKAY
1       data error             a packet counted by the slice was dropped at translation, or a write got an error response
2       post rejected, active  the message was already active, and its context is unchanged
3       post rejected, length  the post's length was 0
======  =====================  ==========================================================================================

A message with status 1 has at least one line that was not written. The host
must treat its buffer contents as incomplete.

Verdict reasons
---------------

Each data packet gets one verdict. The reasons are not visible at the ports,
but the drop counters count them and the host writes follow from them.

======  ================  ==================================================================
reason  name              cause
======  ================  ==================================================================
0       accept            the packet is merged and written
1       duplicate         the packet overlaps a line already received
2       overflow          the set would exceed N extents (N = 16)
3       idle message      the message has no active context
4       out of range      offset plus length exceeds the message length
5       malformed         found by the parser, never by a slice
6       translation drop  invalid table entry, or offset plus length exceeds the buffer size
======  ================  ==================================================================

A slice checks the reasons in the order idle, out of range, duplicate,
overflow, and reports the first that holds. A translation drop is found after
the slice has counted the packet. It sets the handle's error bit and the
message completes with status 1.

A packet is accepted when its message is active, it lies within the message,
and it overlaps no received line. Its message completes when the lines received
plus the packet's length equal the message length.

Host writes
===========

The host-write port uses this subset of AXI4:

* Beats are 64 bytes and bursts are INCR, so there are no ``awsize`` or
  ``awburst`` pins. The bridge must take both as fixed.
* There is one ID and no ID pins. B responses must return in AW order.
* A burst never crosses a 4 KB boundary, so ``hw_awlen`` is at most 63.
* ``hw_awaddr`` is the 64-byte aligned address of the first beat. For a
  line-aligned buffer all strobes are set. For a misaligned buffer the data is
  rotated to the host alignment, the first and last beats of a packet carry
  partial strobes, and the packet takes one more beat than its length.
* The host address of line k of a message is the buffer's base address plus
  k x 64. Addresses wrap at 2^64.
* ``hw_bresp`` OKAY (0) and EXOKAY (1) are success. SLVERR (2) and DECERR (3)
  set the handle's error bit.
* AW and W are independent. The block does not wait for ``hw_wready`` before it
  raises ``hw_awvalid``, nor the reverse, and W beats can lead their address.
* The other AXI4 write signals (lock, cache, protection, QoS, region, user)
  are not provided and take their defaults at the bridge.

Handshakes
==========

A transfer takes place at a rising edge of ``clk`` at which valid and ready
are both high. A valid, once raised, stays high with its data unchanged until
the transfer. Ready may rise and fall in any cycle.

=============  ========  ================================================================================================================
interface      ready     timing
=============  ========  ================================================================================================================
``rx_``        flop      one beat a cycle at most. ``rx_tready`` falls when the staging buffer nears full
``msg_``       flop      one post a cycle at most. ``msg_ready`` falls when the post intake is full
``hw_`` AW, W  bridge    the block holds ``hw_awvalid`` or ``hw_wvalid`` and its data until the bridge takes it
``hw_`` B      flop      ``hw_bready`` stays high after reset, because the block keeps room for the responses of all bursts it has issued
``cpl_``       receiver  the block holds ``cpl_tvalid`` and the record until ``cpl_tready``
=============  ========  ================================================================================================================

Back-pressure propagates without loss. Holding ``cpl_tready`` low fills the
completion queues, then the slices' request queues, and then stops
``rx_tready`` and ``msg_ready``. Holding ``hw_awready`` or ``hw_wready`` low
fills the staging buffer and then stops ``rx_tready``.

Configuration and counters
==========================

Configuration commands
----------------------

A configuration packet executes at its place in the receive stream and is
answered by one response record with its tag.

=======  ===================  ================================================================
command  name                 effect
=======  ===================  ================================================================
0        buffer table write   writes address, size and valid into the entry at the table index
1        read drop counters   returns the six counters in the response
2        clear drop counters  sets the six counters to zero
others   unknown              no effect, response status 1 (bad command)
=======  ===================  ================================================================

Buffer table
------------

The table has 256 entries, one per buffer handle. An entry holds the host byte
address (64 bits), the size in lines (20 bits) and a valid bit. The address may
be any byte address. Reset clears all valid bits. The table is written only by
command 0 and can't be read back.

Drop counters
-------------

Six 16-bit counters saturate at 65,535 and are cleared by reset and by
command 2. Command 1 returns them in the response record.

=======  ================  =================================================================
bits     counter           counts
=======  ================  =================================================================
31:16    duplicate         data packets dropped as duplicate
47:32    overflow          data packets dropped as overflow
63:48    idle message      data packets dropped as idle
79:64    out of range      data packets dropped as out of range
95:80    malformed         malformed packets
111:96   translation drop  messages completed with an error bit from the placement partition
127:112  zero
=======  ================  =================================================================

The first five counters count verdicts as they are returned in stream order. A
read therefore reports all such drops of the packets before it and none after
it, and a clear removes exactly those before it. The translation-drop counter
counts completion tokens whose error bit is set, one per message whatever the
number of its dropped packets. These tokens arrive after the host writes, so
its order with respect to a read or clear is free, but a message is counted
before its record is shown on ``cpl_``.

Reset at the ports
==================

``rst_n`` must be held low for at least 16 cycles with ``clk`` running. The
host bridge and the MAC are reset with the block.

==============  ========================  =================================================
port            in reset                  after ``rst_n`` rises
==============  ========================  =================================================
``rx_tready``   0                         1 within 300 cycles, once the init walks are done
``msg_ready``   0                         1 within 300 cycles, once the init walks are done
``hw_awvalid``  0                         0 until the first accepted packet
``hw_wvalid``   0                         0 until the first accepted packet
``hw_bready``   0                         1 within 8 cycles
``cpl_tvalid``  0                         0 until the first record
``scan_out``    chain data in mode shift  chain data in mode shift
==============  ========================  =================================================

The outputs reach these values at most 8 cycles after ``rst_n`` falls. Cycles
are counted in rising edges of ``clk`` after the edge of ``rst_n``, with one more
where the synchronizer samples that edge late. No port takes a transfer while
the logic behind it is in reset or init.

After a reset all contexts are idle, all buffer table entries are invalid and the
drop counters are zero. Packets, posts, records and host writes that were in
progress are lost. The host bridge must discard any open burst and any B
response still owed before ``rst_n`` rises. The parser discards the beats
before the first beat with ``rx_tuser[0]`` set. The MAC may therefore resume in
the middle of a packet, and a packet that starts on the first beat is kept.

A reset leaves no trace of what came before it. Two runs that drive the same
inputs from the cycle in which ``rst_n`` rises see the same outputs in every
cycle after it: every valid and ready output, and the data of each transfer
while its valid is high. This holds for any reset of 16 cycles or more, started
in any cycle of any traffic. Data outputs while their valid is low are free.

Ordering
========

The block keeps these orders:

* Verdicts return in the order of the packets in the receive stream, whatever
  their kind or slice.
* Requests to one slice (headers and posts) are handled in the order they reach
  the slice, and each sees the effect of all earlier ones.
* Host writes of accepted packets are issued in stream order.
* The completion records of one slice leave in the order the slice produced
  them. Between slices, and between message completions and configuration
  responses, the order is free. Configuration responses leave in stream order.

The post path latency is 3 cycles. A post whose handshake on ``msg_`` is in
cycle c reaches its slice's request order in cycle c + 3, when the post intake
holds no earlier post and the slice has a request credit.

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two headers to one message in consecutive cycles
     - The second is merged after the first and sees its extents and count.
       Identical ranges make the second a duplicate. Both are merged at one
       header a cycle.
   * - A header whose read meets a pending write-back of its message
     - The header is merged with the pending contents, not with the stale SRAM
       word. The outcome equals that of the same requests spaced far apart.
   * - A header and a post to one context
     - They take effect in the order they reach the slice. A header before the
       post meets the old context. A header after an accepted post is merged
       into the new message.
   * - A header and a post that reach one slice in the same cycle
     - The header goes first and the post follows in the next cycle.
   * - A packet for an idle message
     - Dropped as idle message and counted. Nothing is written and no record
       is produced.
   * - A packet for a message whose post is still in flight
     - The packet meets an idle context and is dropped as idle. The host must
       therefore complete a message's post on ``msg_`` at least the post path
       latency (3 cycles) before the MAC can deliver the message's first beat,
       with the post intake otherwise empty. When earlier posts are waiting
       in the intake, the order is free.
   * - A post to an active message
     - Rejected with a record of status 2 when the post reaches the slice
       while the context is active. The context and the packets of the
       active message are unaffected. If the header that completes the
       message reaches the slice first, the post opens a new message.
   * - A post with length 0
     - Rejected with a record of status 3, whatever the state of the context,
       and no context is changed.
   * - A configuration write to the buffer table and the packets around it
     - Packets before the configuration packet in the stream are translated
       with the old entry, and packets after it with the new entry, even when
       their host writes are still waiting.
   * - A completion and its message's host writes
     - The completion record leaves only after all host writes of the
       message have their B responses. A write error or a translation drop in the
       message gives status 1.
   * - Reuse of a buffer handle
     - A handle belongs to one live message at a time. The host must not post a
       second message on a handle before it has received the first one's
       completion record. If it does, the data and status of both messages are
       undefined. Other messages are unaffected.
   * - Reuse of a message ID
     - A message is live from its post until the host has read its completion
       record, and the host must not post its ID again while it is live. A late
       packet of the earlier message that arrives after the new post is merged
       into the new message, because the generation is not checked in this
       design. The host must therefore post an ID again only when no packet of
       the earlier message can still arrive.
   * - Two configuration packets
     - Executed and answered in stream order.

Partition ports
===============

The partitions talk only to the top. Ports are registered on both sides of
the boundary. Credit ports carry one-cycle pulses, and each pulse returns one
credit. A sender keeps a count, spends one credit on each transfer and sends
nothing at zero.

rxr_slice
---------

The four copies are identical.

==============  ===  =====  ==================================================================
port            dir  width  meaning
==============  ===  =====  ==================================================================
``clk``         in   1      clock
``rst_n``       in   1      reset from the top's reset register
``scan_en``     in   1      scan shift enable
``scan_in``     in   8      scan chain inputs
``scan_out``    out  8      scan chain outputs
``req_valid``   in   1      a request from the hub
``req_post``    in   1      1 message post, 0 packet header
``req_index``   in   8      message index, id[9:2]
``req_offset``  in   20     header offset in lines, or post message length
``req_lines``   in   7      header length in lines (1 to 64), 0 for a post
``req_gen``     in   8      generation of the header or the post
``req_handle``  in   8      buffer handle of a post, unused for a header
``req_credit``  out  1      returns one request credit
``vd_valid``    out  1      verdict for a header, never for a post
``vd_reason``   out  3      0 accept, else the drop reason
``vd_handle``   out  8      the context's handle, valid with accept
``vd_last``     out  1      accepted, and this header completes the message
``cr_valid``    out  1      completion record
``cr_index``    out  8      message index
``cr_gen``      out  8      generation
``cr_length``   out  20     message length
``cr_handle``   out  8      buffer handle
``cr_status``   out  2      0 message complete, 2 post rejected active, 3 post rejected length
``cr_credit``   in   1      returns one record credit
==============  ===  =====  ==================================================================

* **Requests.** The hub starts with no request credits. After its init walk the
  slice returns 12 credits, one pulse a cycle, and then one for each request
  that leaves its queue.
* **Verdicts.** One verdict for each header, in request order, without
  back-pressure. The hub reserves a slot in that slice's 24-entry verdict FIFO
  for each header it sends.
* **Records.** The slice starts with 4 record credits and sends a record only
  against one. The top returns a credit when a record leaves its 4-entry record
  FIFO. A record of status 0 waits in the top for its completion token.

rxr_place
---------

================  ===  =====  =================================================================
port              dir  width  meaning
================  ===  =====  =================================================================
``clk``           in   1      clock
``rst_n``         in   1      reset from the top's reset register
``scan_en``       in   1      scan shift enable
``scan_in``       in   8      scan chain inputs
``scan_out``      out  8      scan chain outputs
``rx_tdata``      in   512    from the top pin
``rx_tuser``      in   128    from the top pin
``rx_tlast``      in   1      from the top pin
``rx_tvalid``     in   1      from the top pin
``rx_tready``     out  1      to the top pin, from a flop
``rx_enable``     in   1      every slice has returned its initial credits
``init_done``     out  1      the buffer table walk is finished
``hh_valid``      out  1      one packet's header, sent at its last beat after the count check
``hh_kind``       out  2      0 data, 1 configuration, 2 malformed
``hh_header``     out  127    ``rx_tuser[127:1]`` of the first beat
``hh_credit``     in   1      returns one header credit
``pv_valid``      in   1      verdict, in header order
``pv_kind``       in   2      as ``hh_kind``
``pv_reason``     in   3      verdict reason
``pv_handle``     in   8      data: the context's handle, configuration: the table index
``pv_last``       in   1      accepted, and the packet completes its message
``pv_slice``      in   2      slice that counted the packet
``pv_tbl_we``     in   1      write the table entry at ``pv_handle`` at this point in the order
``pv_tbl_entry``  in   85     [63:0] host address, [83:64] size in lines, [84] valid
``pv_credit``     out  1      returns one verdict credit
``aw_valid``      out  1      burst address
``aw_addr``       out  64     byte address of the first beat
``aw_len``        out  8      beats minus one
``aw_credit``     in   1      returns one AW credit
``w_valid``       out  1      write beat
``w_data``        out  512    data
``w_strb``        out  64     byte strobes
``w_last``        out  1      last beat of the burst
``w_credit``      in   1      returns one W credit
``b_valid``       in   1      B response, without back-pressure
``b_resp``        in   2      response code
``tok_valid``     out  1      the packet that completed a message has retired
``tok_slice``     out  2      slice of that message
``tok_error``     out  1      the handle's error bit, cleared as it is sent
================  ===  =====  =================================================================

* **Headers.** The partition starts with 4 header credits, the depth of the
  top's header FIFO, and the top returns one as each entry leaves.
* **Verdicts.** The top starts with no verdict credits. After its table walk
  the partition returns 8, the depth of its verdict FIFO, and then one as each
  verdict is consumed. The walk clears the valid bits of all 256 entries, one
  entry a cycle, so ``init_done`` rises no earlier than 256 cycles after
  ``rst_n`` rises.
* **Host writes.** The partition starts with 4 AW credits and 8 W credits, the
  depths of the top's AW and W FIFOs. B responses are forwarded without
  back-pressure, because the partition keeps room for all bursts it has
  issued.
* **Tokens.** Sent without credits. The top's 20-entry token FIFO per slice
  can't overflow (Skardu-RXR plan, Queue sizes).
* **Ready.** ``rx_tready`` stays low until the table walk is done and
  ``rx_enable`` is high.
