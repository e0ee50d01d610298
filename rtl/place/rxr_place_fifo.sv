// Register queue with a clock gate on every entry.
module rxr_place_fifo #(
  parameter int WIDTH        = 8,
  parameter int POINTER_BITS = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_n,  // partition reset pin, read by the checks only
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  not_empty,
  output logic [POINTER_BITS:0] count
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [WIDTH-1:0]        entry [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS + 1)'(push);
      read_pointer  <= read_pointer + (POINTER_BITS + 1)'(pop);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    rxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head_data = entry[read_pointer[POINTER_BITS-1:0]];
  assign count = write_pointer - read_pointer;
  assign not_empty = write_pointer != read_pointer;

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) push && !pop |-> count != (POINTER_BITS + 1)'(DEPTH));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) pop |-> not_empty);

endmodule
