========================
Skardu-RXR design review
========================

The plan was reviewed twice against the requirements, by working cases through
it by hand. The first review found eight serious and seven minor faults, and
the plan was fixed before design work. The second found five more cases. Each
of them held for the plan, and the specification now settles them (Skardu-RXR
plan, Decisions from review).

Bench runs are ``+test=NAME`` runs of the top-level testbench. Flow runs are
steps of the implementation flow or of sign-off, and flow checks are make
targets. The counterexamples of the model checking note and the bench runs
that cover them are listed there (Skardu-RXR model checking note, Testbench
cases).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - A header says 8 lines at offset 16 and ``rx_tlast`` comes on beat 5. The
       slice has already counted 8 lines, so the good retransmission is a
       duplicate and the message completes with a hole.
     - serious
     - The header goes to the hub only at the last beat, after the beat count
       is checked. Malformed packets take their own verdict slot and reach no
       slice. The staging size was derived again (L + 11 beats).
     - Bench run ``+test=retransmit`` (packets that end early, end late and
       are cut by a first beat, each followed by its good retransmission,
       expecting a whole message with all lines written).
   * - A 64-line message is posted on a 32-line buffer. A packet at offset 40
       is counted, then dropped at translation, and the host gets a normal
       completion. An invalid table entry or a B error does the same.
     - serious
     - One live message per handle, a sticky error bit per handle in the
       placement partition, and status 1 in the completion.
     - Bench run ``+test=errors`` (translation beyond the buffer, an invalid
       entry in mid-message and error responses, each expecting status 1).
   * - With an 8-bit sequence compare, ``cpl_tready`` held low while 128
       packets of other messages retire makes a held completion look
       unretired, and it waits forever.
     - serious
     - Completion tokens per slice from the write engine. The arbiter releases
       a slice's head record against its token.
     - Bench run ``+test=backpressure`` (``cpl_tready`` low for 1,500 cycles
       under traffic, then all completions expected), and the message
       protocol model with the token rule.
   * - A post in the first cycle after reset is overwritten by the init walk. A
       packet before the walk reads a context from before the reset, and the
       table's valid bits are random at power-up.
     - serious
     - Slices grant credits only after their walk, the buffer table is walked
       too, and ``rx_tready`` and ``msg_ready`` stay low until both walks end,
       at most 300 cycles after release.
     - Bench runs ``+test=reset_traffic`` (post and packet in the first
       cycle after init, and 16-cycle resets in mid-packet, in mid-burst and
       between packets) and ``+test=reset_random`` (a packet and a post from
       the first cycle after the power-up reset).
   * - A write-back entry is valid when reset arrives and its clock gate stays
       shut because M is empty. After the walk the stale entry is written back
       and revives a freed context.
     - serious
     - The clock-gate wrapper ORs the local reset into its enable.
     - Bench runs ``+test=reset_random`` (reset with one-beat packets to
       distinct messages of one slice in flight, then those messages must be
       idle) and ``+test=reset_traffic`` (twelve resets swept through runs of
       headers to distinct messages of every slice, with write-back entries
       dirty, then every message must drop a packet as idle and take a new
       post), and the four-state reset check (``make xcheck``) with no control
       output unknown after reset.
   * - Five headers to distinct messages in one slice fill both write-back
       entries and the third result has nowhere to go. Two headers to one
       message can leave an entry without its newest contents.
     - serious
     - A read issues only with a victim entry, entries carry a dirty bit, and
       a victim is clean and named by no request in flight.
     - The slice pipeline model (``make model``), and bench run
       ``+test=slice`` (distinct bursts, same-message pairs with gaps and
       extent sets read back through the memory).
   * - At 500 x 250 um the two slice rows, the band and the channels need
       295 um of height.
     - serious
     - Utilization is defined over the core less macros and halos. The outline
       is derived from the first synthesis (501.12 x 250.56 um).
     - Flow check ``make check-floorplan``, which reports each partition's
       utilization against 60% and 64% at placement.
   * - In a west-to-east row each staging macro is crossed by about 1,024
       wires on M6, which has 731 tracks over it.
     - serious
     - The staging macros form a 2 x 2 cluster around a spine, the placement
       partition is a block on the west edge, and the host-write bus reaches
       the east edge through a corridor along the south edge.
     - Flow runs r01 (global routing of every level at the first placement,
       no overflow) and r30 (``rxr_place`` routed).
   * - The latency table left out the SRAM access cycle.
     - minor
     - The table counts 9 cycles with 2 spare.
     - Assertion in the top's RTL that header to verdict takes at most 11
       cycles without contention, active in all bench runs.
   * - The locked cell counts are twice the estimates.
     - minor
     - None. They are a ceiling for the size check, and synthesis settings
       alone move the count by half. The estimates stay the reference for N.
     - Flow run: ``make synth-rxr_slice``, ``synth-rxr_place`` and
       ``synth-rxr_top``, whose cell counts the plan's Sizing parameter
       reports against the estimates.
   * - The port budgets leave no room for an input to reach a ready output in
       one cycle.
     - minor
     - All ports are registered, with skid buffers, and ready comes from a
       flop.
     - Flow run: port paths in the top's sign-off timing
       (``make signoff-rxr_top``).
   * - A clock root at the die centre falls inside a partition.
     - minor
     - The root is in the corridor.
     - Flow run: ``scripts/clock_skew.tcl`` at the top after clock tree
       synthesis (r04).
   * - A misaligned buffer needs one extra host beat a packet, below the
       throughput figure.
     - minor
     - None in the design. The throughput target is stated for line-aligned
       buffers.
     - Bench run ``+test=axi`` (misaligned buffers and short packets of every
       length at four alignments, data checked).
   * - A post can't check the context and write it in one SRAM operation.
     - minor
     - Posts take the header path (read, M, write-back).
     - Bench run ``+test=errors`` (a post to an active message with its
       packets in flight, expecting status 2).
   * - With ``scan_en`` held at 1 in the flow, gated registers get no hold
       repair in shift.
     - minor
     - The flow's constraints leave ``scan_en`` free. Only sign-off's mode
       files hold it.
     - Flow run: hold in mode shift at the fast corner in sign-off
       (``make signoff-rxr_top``).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - Thirteen one-beat headers to distinct messages go to slice 0, then a run
       to one message to slice 1. Slice 1's verdicts wait behind slice 0's in a
       FIFO sized for 9 cycles and are lost. With ``cpl_tready`` low, one-line
       messages overflow the completion queue. Held for the plan.
     - serious
     - A request enters stage A only with a completion-queue slot reserved,
       and the hub sends a header only with a verdict FIFO slot reserved. The
       verdict FIFO has 24 entries per slice, sized for the full loop.
     - Bench runs ``+test=drops`` (a busy slice, then one header to an idle
       slice, expecting all verdicts in order) and ``+test=backpressure``
       (``cpl_tready`` low while one-line messages complete, expecting
       back-pressure and all records).
   * - The bridge has taken the address of a 64-beat burst and 10 beats when
       reset arrives. After reset the new packet's data lands at the old
       address, and owed B responses retire new packets early. Held for the
       plan.
     - serious
     - The host bridge is reset with the block and discards open bursts and
       owed B responses before ``rst_n`` is released, within the 16-cycle
       minimum reset length.
     - Bench run ``+test=reset_traffic`` (reset during a burst on the host
       port, expecting only new data at new addresses after reset).
   * - After reset the parser discards beats up to the first ``rx_tlast``, so
       the first complete packet, normally a configuration packet, is dropped
       without a response and its handle stays invalid. Held for the plan.
     - serious
     - ``rx_tuser[0]`` is a first-beat flag valid on all beats. After reset
       the parser discards only the beats before the first flagged beat.
     - Bench run ``+test=reset_traffic`` (a configuration packet on the first
       beat after init, expecting its response, and the MAC resuming in
       mid-packet).
   * - With two write-back entries, reads in cycles 0 and 1 hold both entries
       until their write-backs pass A in cycles 4 and 5. One-beat packets
       alternating between two slices run at 0.67 headers a cycle. Held for
       the plan.
     - serious
     - The buffer is sized from the lifetime of an entry and has five
       entries.
     - Bench runs ``+test=workload``, which prints
       ``distinct_headers_per_kcycle`` (1000 against the plan's 990), and
       ``+test=slice`` (``distinct_one_slice_headers_per_kcycle``, 500),
       and the schedule runs of the slice pipeline model, which pass.
   * - Nothing in the slice reads a header's generation, so synthesis removes
       its registers from stage I to M. The ECO would then need about 136 new
       flops in a signed-off layout, or new pins. Held for the plan.
     - serious
     - The generation is in the slice's request port (``req_gen``) and its
       registers are kept from stage I through the queue to M in synthesis.
     - Flow check ``make check-kept-registers`` on the synthesized and last
       slice netlists, which confirms the 24 generation registers of stages
       S, R and M (the queue slots hold the field inside whole entries).
