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
  localparam int STORE = DEPTH - 1;    // one more request waits in the head register

  // HEAD REGISTER
  // Stage A decides from flops, so the head is kept in a register of its own and
  // a push into an empty queue goes straight there.
  logic             store_empty;
  logic             take;
  logic             bypass;
  logic             store_pop;
  logic             store_push;
  logic             head_load;
  logic             head_clk;
  logic [WIDTH-1:0] store_head;

  assign take       = pop | ~head_valid;
  assign bypass     = take & store_empty & push;
  assign store_pop  = take & ~store_empty;
  assign store_push = push & ~bypass;
  assign head_load  = store_pop | bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= head_load;
    end
  end

  rxr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_empty ? push_data : store_head;
  end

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
      if (store_push) begin
        write_pointer <= (write_pointer == 4'(STORE - 1)) ? '0 : write_pointer + 4'd1;
      end

      if (store_pop) begin
        read_pointer <= (read_pointer == 4'(STORE - 1)) ? '0 : read_pointer + 4'd1;
      end

      fill <= fill + 4'(store_push) - 4'(store_pop);
    end
  end

  assign store_empty = (fill == '0);

  // SLOTS
  logic [WIDTH-1:0] slot [STORE];

  for (genvar k = 0; k < STORE; k++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_data;

    rxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push & (write_pointer == 4'(k))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= push_data;
    end

    assign slot[k] = slot_data;
  end

  always_comb begin
    store_head = '0;

    for (int k = 0; k < STORE; k++) begin
      store_head = store_head | ({WIDTH{read_pointer == 4'(k)}} & slot[k]);
    end
  end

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
  no_overflow  : assert property (@(posedge clk) disable iff (reset) !(store_push && fill == 4'(STORE)));
  no_underflow : assert property (@(posedge clk) disable iff (reset) pop |-> head_valid);

endmodule
