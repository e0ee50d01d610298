// Completion queue of the slice with slot reservation and record credits.
module rxr_slice_completion
  import rxr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // reservation
  input  logic                   reserve,
  input  logic                   release_slot,
  output logic                   slot_free,

  // records from stage W
  input  logic                   push,
  input  logic [INDEX_BITS-1:0]  push_index,
  input  logic [GEN_BITS-1:0]    push_generation,
  input  logic [LINE_BITS-1:0]   push_length,
  input  logic [HANDLE_BITS-1:0] push_handle,
  input  logic [1:0]             push_status,

  // record port
  input  logic                   credit,
  output logic                   cr_valid,
  output logic [INDEX_BITS-1:0]  cr_index,
  output logic [GEN_BITS-1:0]    cr_gen,
  output logic [LINE_BITS-1:0]   cr_length,
  output logic [HANDLE_BITS-1:0] cr_handle,
  output logic [1:0]             cr_status
);

  localparam int DEPTH = SLICE_CPL_DEPTH;
  localparam int WIDTH = INDEX_BITS + GEN_BITS + LINE_BITS + HANDLE_BITS + 2;
  localparam logic [3:0] LAST = 4'(DEPTH - 1);

  // RESERVATION
  // Every request in flight holds a slot from issue, so a record never finds
  // the queue full.
  logic       send;
  logic [3:0] reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(reserve) - 4'(release_slot) - 4'(send);
    end
  end

  assign slot_free = (reserved < 4'(DEPTH));

  // POINTERS
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 4'd1;
      end

      if (send) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 4'd1;
      end

      fill <= fill + 4'(push) - 4'(send);
    end
  end

  // SLOTS
  logic [WIDTH-1:0] slot [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic slot_clk;

    rxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 4'(k))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (slot_clk)
    );

    logic [WIDTH-1:0] slot_data;

    always_ff @(posedge slot_clk) begin
      slot_data <= {push_index, push_generation, push_length, push_handle, push_status};
    end

    assign slot[k] = slot_data;
  end

  // RECORD CREDITS
  logic [2:0] credits;

  assign send = (fill != '0) & (credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(TOP_RECORD_DEPTH);
    end else begin
      credits <= credits - 3'(send) + 3'(credit);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      cr_valid <= 1'b0;
    end else begin
      cr_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      // The 4-bit pointer never passes LAST, but a read of the missing rows 14 and 15 would be unknown.
      {cr_index, cr_gen, cr_length, cr_handle, cr_status} <= (read_pointer <= LAST) ? slot[read_pointer] : '0;
    end
  end

  // CHECKS
  no_overflow       : assert property (@(posedge clk) disable iff (reset) !(push && fill == 4'(DEPTH)));
  reservation_holds : assert property (@(posedge clk) disable iff (reset) reserved <= 4'(DEPTH));
  records_reserved  : assert property (@(posedge clk) disable iff (reset) fill <= reserved);
  credits_bounded   : assert property (@(posedge clk) disable iff (reset) credits <= 3'(TOP_RECORD_DEPTH));

endmodule
