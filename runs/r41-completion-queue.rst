r41: completion queue depth and the distinct-message rates
==========================================================

Commit ``06fd951``, bench runs at seed 1. The workload run printed 967
distinct headers per 1000 cycles for one-line messages alternating between two
slices, and the slice run 420 for distinct messages of one slice, against the
plan's 1000 and 500. The request credits, the request queue, the write-back
rule and the verdict slots were all seen with room to spare. The binding limit
was the completion path.

A header that completes its message pushes a record, and the record leaves the
top only against the completion token that the write engine sends after the
message's last host write, about 25 cycles later with the bench's host. At one
completion every two cycles a slice then needs about 15 places for waiting
records, and it had 12 (8 in its completion queue, which also holds a slot for
every request in flight, and 4 in the top's record FIFO). Stage A stops issuing
once every slot is reserved. A trace of slice 1 in the slice run:

======  =======================================================================
cycle   event
======  =======================================================================
21499   first completing header pushes its record
21509   the top's record FIFO is full and the slice has no record credit left
21518   all 8 slots are reserved, and stage A stops issuing
21526   the first token arrives from the placement partition
21563   the hub's request credits for slice 1 reach 0
======  =======================================================================

The fix deepens the slice's completion queue to 14 entries and the top's token
FIFOs to 20 (14 + 4 + 1 tokens can wait). The slice queue was chosen over a
deeper record FIFO at the top, which reached the same figures, because that
FIFO's head multiplexer lies on the completion arbiter's grant path.

==========================================  ======  =====
figure                                      before  after
==========================================  ======  =====
``rx_beats_per_kcycle``                     1000    1000
``same_message_headers_per_kcycle``         1000    1000
``distinct_headers_per_kcycle``             967     1000
``distinct_one_slice_headers_per_kcycle``   420     500
slice registers (synthesis)                 7,191   7,469
==========================================  ======  =====

Queue depths tried, one run each: a top record FIFO of 7, 8, 9 and 10 gave
472, 487, 500 and 500 in one slice; a completion queue of 12, 14 and 16 gave
486, 500 and 500. All 12 bench runs pass before and after. The 25-cycle token
wait comes from the bench's host model, which answers within 1 to 3 cycles, so
a slower host brings the shortfall back for traffic in which most headers
complete a message. The pipeline models were not run again, because no rule
that they describe changed.
