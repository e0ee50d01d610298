// Merge of one header or post into a message's context and extent set.
module rxr_slice_merge
  import rxr_pkg::*;
(
  input  logic                      post,
  input  logic [LINE_BITS-1:0]      start,        // header offset, post message length
  input  logic [LINE_BITS:0]        stop,         // header offset plus lines, exclusive
  input  logic [PKT_LINES_BITS-1:0] lines,
  input  logic [GEN_BITS-1:0]       generation,   // used by posts, carried for headers
  input  logic [HANDLE_BITS-1:0]    handle,
  input  logic [CTX_COUNT_LO-1:0]   context_in,   // context word below its count field
  input  logic [EXTENTS-1:0]        valid_in,     // extent count as a thermometer
  input  logic [SET_BITS-1:0]       set_in,
  output logic [CTX_COUNT_LO-1:0]   context_out,
  output logic [EXTENTS-1:0]        valid_out,
  output logic [SET_BITS-1:0]       set_out,
  output logic                      changed,
  output logic [2:0]                reason,
  output logic                      last,
  output logic                      record,
  output logic [1:0]                status
);

  // CONTEXT FIELDS
  logic [1:0]           state;
  logic [LINE_BITS-1:0] length;
  logic [LINE_BITS-1:0] received;

  assign state    = context_in[CTX_STATE_LO +: 2];
  assign length   = context_in[CTX_LENGTH_LO +: LINE_BITS];
  assign received = context_in[CTX_RECEIVED_LO +: LINE_BITS];

  // EXTENT COMPARES
  logic [LINE_BITS-1:0] extent_start [EXTENTS];
  logic [LINE_BITS-1:0] extent_stop  [EXTENTS];
  logic [EXTENTS-1:0]   lower;         // ends at or below the new start
  logic [EXTENTS-1:0]   upper;         // starts at or above the new stop
  logic [EXTENTS-1:0]   overlap;
  logic [EXTENTS-1:0]   meets_start;   // ends exactly at the new start
  logic [EXTENTS-1:0]   meets_stop;    // starts exactly at the new stop

  always_comb begin
    for (int i = 0; i < EXTENTS; i++) begin
      extent_start[i] = set_in[i*EXTENT_BITS +: LINE_BITS];
      extent_stop[i]  = set_in[i*EXTENT_BITS+LINE_BITS +: LINE_BITS];
      lower[i]        = valid_in[i] & (extent_stop[i] <= start);
      upper[i]        = valid_in[i] & ({1'b0, extent_start[i]} >= stop);
      overlap[i]      = valid_in[i] & ~lower[i] & ~upper[i];
      meets_start[i]  = valid_in[i] & (extent_stop[i] == start);
      meets_stop[i]   = valid_in[i] & ({1'b0, extent_start[i]} == stop);
    end
  end

  // PLACE IN THE SET
  // The set is sorted and never holds touching extents, so lower is a thermometer and
  // its edge gives the insertion place without an encoder.
  logic [EXTENTS-1:0] at_place;      // first extent not below
  logic [EXTENTS-1:0] last_lower;

  always_comb begin
    for (int i = 0; i < EXTENTS; i++) begin
      if (i == 0) begin
        at_place[i] = ~lower[i];
      end else begin
        at_place[i] = lower[i-1] & ~lower[i];
      end

      if (i == EXTENTS - 1) begin
        last_lower[i] = lower[i];
      end else begin
        last_lower[i] = lower[i] & ~lower[i+1];
      end
    end
  end

  // MERGE CASE
  logic join_left;
  logic join_right;
  logic insert;
  logic bridge;
  logic grow_left;
  logic grow_right;
  logic duplicate;
  logic overflow;

  assign join_left  = |meets_start;
  assign join_right = |meets_stop;
  assign insert     = ~join_left & ~join_right;
  assign bridge     = join_left & join_right;
  assign grow_left  = join_left & ~join_right;
  assign grow_right = join_right & ~join_left;
  assign duplicate  = |overlap;
  assign overflow   = insert & valid_in[EXTENTS-1];

  // VERDICT
  logic                 idle;
  logic                 active;
  logic                 in_range;
  logic                 header_ok;
  logic [LINE_BITS-1:0] addend;
  logic [LINE_BITS-1:0] received_sum;
  logic [LINE_BITS:0]   carry;       // carries that received plus lines would need to equal length
  logic                 complete;

  assign idle         = (state == STATE_IDLE);
  assign active       = (state == STATE_ACTIVE);
  assign in_range     = (stop <= {1'b0, length});
  assign header_ok    = ~post & active & in_range & ~duplicate & ~overflow;
  assign addend       = {{(LINE_BITS-PKT_LINES_BITS){1'b0}}, lines};
  assign received_sum = received + addend;

  // Completion compares the sum with the length without waiting for the adder's
  // carry chain. Bit i of the sum equals length exactly when the carry into bit i
  // is received ^ lines ^ length there, and that carry follows from bit i-1 alone.
  assign carry[0] = 1'b0;

  for (genvar i = 0; i < LINE_BITS; i++) begin : g_carry
    assign carry[i+1] = (received[i] & addend[i]) | ((received[i] ^ addend[i]) & ~length[i]);
  end

  assign complete = ((received ^ addend ^ length) == carry[LINE_BITS-1:0]) & ~carry[LINE_BITS];

  always_comb begin
    if (!active) begin
      reason = REASON_IDLE;
    end else if (!in_range) begin
      reason = REASON_RANGE;
    end else if (duplicate) begin
      reason = REASON_DUPLICATE;
    end else if (overflow) begin
      reason = REASON_OVERFLOW;
    end else begin
      reason = REASON_ACCEPT;
    end
  end

  assign last = header_ok & complete;

  // POST
  logic zero_length;
  logic post_ok;

  assign zero_length = (start == '0);
  assign post_ok     = post & idle & ~zero_length;

  // RECORD
  assign record = post ? ~post_ok : last;

  always_comb begin
    if (!post) begin
      status = STATUS_OK[1:0];
    end else if (zero_length) begin
      status = STATUS_POST_LENGTH[1:0];
    end else begin
      status = STATUS_POST_ACTIVE[1:0];
    end
  end

  assign changed = header_ok | post_ok;

  // SET SELECTS
  // One-hot selects per extent, so every output bit is a single AND-OR level.
  logic [EXTENTS-1:0] shift_up;      // take the extent below
  logic [EXTENTS-1:0] shift_down;    // take the extent above
  logic [EXTENTS-1:0] new_start;
  logic [EXTENTS-1:0] new_stop;
  logic [EXTENTS-1:0] bridge_stop;   // end of the lower neighbour after a bridge
  logic [EXTENTS-1:0] keep_start;
  logic [EXTENTS-1:0] keep_stop;

  always_comb begin
    for (int i = 0; i < EXTENTS; i++) begin
      shift_up[i]    = header_ok & insert & ~lower[i] & ~at_place[i];
      shift_down[i]  = header_ok & bridge & ~lower[i];
      new_start[i]   = header_ok & at_place[i] & (insert | grow_right);
      new_stop[i]    = header_ok & ((at_place[i] & insert) | (last_lower[i] & grow_left));
      bridge_stop[i] = header_ok & bridge & (~lower[i] | last_lower[i]);
      keep_start[i]  = ~shift_up[i] & ~shift_down[i] & ~new_start[i];
      keep_stop[i]   = ~shift_up[i] & ~bridge_stop[i] & ~new_stop[i];
    end
  end

  // SET UPDATE
  logic [LINE_BITS-1:0] previous_start  [EXTENTS];
  logic [LINE_BITS-1:0] previous_stop   [EXTENTS];
  logic [LINE_BITS-1:0] following_start [EXTENTS];
  logic [LINE_BITS-1:0] following_stop  [EXTENTS];

  assign previous_start[0]          = '0;
  assign previous_stop[0]           = '0;
  assign following_start[EXTENTS-1] = '0;
  assign following_stop[EXTENTS-1]  = '0;

  for (genvar i = 1; i < EXTENTS; i++) begin : g_neighbour
    assign previous_start[i]    = extent_start[i-1];
    assign previous_stop[i]     = extent_stop[i-1];
    assign following_start[i-1] = extent_start[i];
    assign following_stop[i-1]  = extent_stop[i];
  end

  for (genvar i = 0; i < EXTENTS; i++) begin : g_extent
    assign set_out[i*EXTENT_BITS +: LINE_BITS] = ({LINE_BITS{shift_up[i]}} & previous_start[i])
                                               | ({LINE_BITS{shift_down[i]}} & following_start[i])
                                               | ({LINE_BITS{new_start[i]}} & start)
                                               | ({LINE_BITS{keep_start[i]}} & extent_start[i]);

    assign set_out[i*EXTENT_BITS+LINE_BITS +: LINE_BITS] = ({LINE_BITS{shift_up[i]}} & previous_stop[i])
                                                         | ({LINE_BITS{bridge_stop[i]}} & following_stop[i])
                                                         | ({LINE_BITS{new_stop[i]}} & stop[LINE_BITS-1:0])
                                                         | ({LINE_BITS{keep_stop[i]}} & extent_stop[i]);
  end

  // COUNT
  always_comb begin
    if (post_ok) begin
      valid_out = '0;
    end else if (header_ok && insert) begin
      valid_out = {valid_in[EXTENTS-2:0], 1'b1};
    end else if (header_ok && bridge) begin
      valid_out = {1'b0, valid_in[EXTENTS-1:1]};
    end else begin
      valid_out = valid_in;
    end
  end

  // CONTEXT UPDATE
  always_comb begin
    context_out = context_in;

    if (post_ok) begin
      context_out[CTX_STATE_LO +: 2]            = STATE_ACTIVE;
      context_out[CTX_HANDLE_LO +: HANDLE_BITS] = handle;
      context_out[CTX_LENGTH_LO +: LINE_BITS]   = start;
      context_out[CTX_RECEIVED_LO +: LINE_BITS] = '0;
      context_out[CTX_GEN_LO +: GEN_BITS]       = generation;
    end else if (header_ok) begin
      context_out[CTX_RECEIVED_LO +: LINE_BITS] = received_sum;

      if (complete) begin
        context_out[CTX_STATE_LO +: 2] = STATE_IDLE;
      end
    end
  end

endmodule
