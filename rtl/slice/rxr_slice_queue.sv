// Request queue of the slice and the request credits that it returns.
module rxr_slice_queue
  import rxr_pkg::*;
#(
  parameter int WIDTH = 52
)(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int DEPTH = SLICE_REQ_DEPTH;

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
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? '0 : write_pointer + 4'd1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? '0 : read_pointer + 4'd1;
      end

      fill <= fill + 4'(push) - 4'(pop);
    end
  end

  assign head_valid = (fill != '0);

  // SLOTS
  logic [WIDTH-1:0] slot [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic slot_write;
    logic slot_clk;

    assign slot_write = push & (write_pointer == 4'(k));

    rxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (slot_clk)
    );

    logic [WIDTH-1:0] slot_data;

    always_ff @(posedge slot_clk) begin
      slot_data <= push_data;
    end

    assign slot[k] = slot_data;
  end

  assign head_data = slot[read_pointer];

  // CREDIT RETURN
  // The whole depth is owed from reset and paid only after the init walk, then
  // every pop owes one more.
  logic [3:0] owed;
  logic       send;

  assign send = init_done & (owed != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed   <= 4'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed   <= owed - 4'(send) + 4'(pop);
      credit <= send;
    end
  end

  // CHECKS
  no_overflow  : assert property (@(posedge clk) disable iff (reset) !(push && fill == 4'(DEPTH)));
  no_underflow : assert property (@(posedge clk) disable iff (reset) !(pop && fill == '0));

endmodule
