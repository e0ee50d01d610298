// In-order retirement against write responses, with sticky handle errors and completion tokens.
module rxr_place_retire (
  input  logic       clk,
  input  logic       reset,
  input  logic       rst_n,  // partition reset pin, read by the checks only
  input  logic       scan_en,

  // accepted packets in verdict order
  input  logic       packet_push,
  input  logic [7:0] packet_handle,
  input  logic       packet_last,
  input  logic [1:0] packet_slice,
  input  logic [1:0] packet_bursts,
  input  logic       packet_error,
  output logic       packet_retired,

  // write responses
  input  logic       b_valid,
  input  logic [1:0] b_resp,

  // completion tokens
  output logic       tok_valid,
  output logic [1:0] tok_slice,
  output logic       tok_error
);

  localparam int PACKET_BITS = 14;
  localparam int RESPONSE_DEPTH = 128;  // every burst of a full retire queue

  // RETIRE QUEUE
  logic                   queue_valid;
  logic                   queue_pop;
  logic [PACKET_BITS-1:0] queue_head;
  logic [6:0]             queue_count;
  logic                   head_valid;
  logic [PACKET_BITS-1:0] head;
  logic [7:0]             head_handle;
  logic                   head_last;
  logic [1:0]             head_slice;
  logic [1:0]             head_bursts;
  logic                   head_error;

  rxr_place_fifo #(
    .WIDTH        (PACKET_BITS),
    .POINTER_BITS (6)
  ) u_retire_queue (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (packet_push),
    .push_data ({packet_handle, packet_last, packet_slice, packet_bursts, packet_error}),
    .pop       (queue_pop),
    .head_data (queue_head),
    .not_empty (queue_valid),
    .count     (queue_count)
  );

  // HEAD REGISTER
  // The oldest packet waits in a register of its own, which keeps the queue's read
  // multiplexer out of the sticky bit and token paths.
  assign queue_pop = queue_valid & (~head_valid | packet_retired);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (!head_valid || packet_retired) begin
      head_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head <= queue_head;
    end
  end

  assign {head_handle, head_last, head_slice, head_bursts, head_error} = head;

  // RESPONSE QUEUE
  // One error bit per write response, taken in burst order.
  logic                      response_valid;
  logic                      response_error;
  logic [RESPONSE_DEPTH-1:0] response_bits;
  logic [7:0]                response_write;
  logic [7:0]                response_read;
  logic [7:0]                response_count;
  logic                      response_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= b_valid;
    end
  end

  // SLVERR and DECERR are errors, EXOKAY counts as OKAY
  always_ff @(posedge clk) begin
    response_error <= b_resp == 2'd2 || b_resp == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_write <= '0;
      response_read  <= '0;
    end else begin
      response_write <= response_write + {7'd0, response_valid};
      response_read  <= response_read + {7'd0, response_take};
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_bits[response_write[6:0]] <= response_error;
    end
  end

  assign response_count = response_write - response_read;

  // HEAD PACKET
  logic seen;            // one of the head's two responses is in
  logic gathered_error;
  logic need_none;
  logic need_one;
  logic need_two;
  logic response_ready;
  logic error_now;

  assign need_none = head_bursts == 2'd0;
  assign need_one = head_bursts == 2'd1 || (head_bursts == 2'd2 && seen);
  assign need_two = head_bursts == 2'd2 && !seen;
  assign response_ready = response_write != response_read;
  assign response_take = head_valid & (need_one | need_two) & response_ready;
  assign packet_retired = head_valid & (need_none | (need_one & response_ready));
  assign error_now = head_error | gathered_error | (response_take & response_bits[response_read[6:0]]);

  always_ff @(posedge clk) begin
    if (reset) begin
      seen           <= 1'b0;
      gathered_error <= 1'b0;
    end else if (packet_retired) begin
      seen           <= 1'b0;
      gathered_error <= 1'b0;
    end else if (response_take) begin
      seen           <= 1'b1;
      gathered_error <= error_now;
    end
  end

  // STICKY ERRORS
  logic [255:0] sticky;
  logic         handle_error;

  assign handle_error = sticky[head_handle] | error_now;

  // Each bit updates from its own value, so the handle multiplexer only feeds the token.
  for (genvar handle = 0; handle < 256; handle++) begin : g_sticky
    always_ff @(posedge clk) begin
      if (reset) begin
        sticky[handle] <= 1'b0;
      end else if (packet_retired && head_handle == 8'(handle)) begin
        sticky[handle] <= (sticky[handle] | error_now) & ~head_last;
      end
    end
  end

  // TOKEN
  always_ff @(posedge clk) begin
    if (reset) begin
      tok_valid <= 1'b0;
      tok_slice <= '0;
      tok_error <= 1'b0;
    end else begin
      tok_valid <= packet_retired & head_last;
      if (packet_retired && head_last) begin
        tok_slice <= head_slice;
        tok_error <= handle_error;
      end
    end
  end

  // CHECKS
  response_room : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) response_valid |-> response_count < 8'(RESPONSE_DEPTH) || response_take);
  responses_bounded : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) response_count <= {queue_count + {6'd0, head_valid}, 1'b0});
  response_owed : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) response_valid |-> head_valid);

endmodule
