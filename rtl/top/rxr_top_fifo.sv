// First-in first-out queue in flops behind clock gates.
module rxr_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATE_EACH_ENTRY = 1'b0,   // else one gate for the whole storage
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS   = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      // Push and pop arrive late, so they only choose between counts formed ahead of them.
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  if (GATE_EACH_ENTRY) begin : g_wide
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] entry;

      // Storage has no reset, so the gates stay shut during reset.
      rxr_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == POINTER_BITS'(i))),
        .test_enable (scan_en),
        .reset       (1'b0),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign storage[i] = entry;
    end
  end else begin : g_narrow
    logic storage_clk;

    rxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .reset       (1'b0),
      .gated_clk   (storage_clk)
    );

    always_ff @(posedge storage_clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_pointer == POINTER_BITS'(i)) begin
          storage[i] <= push_data;
        end
      end
    end
  end

  // READ SELECT
  // The select covers the entries alone, so a depth that is no power of two never reads past the end.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = storage[i];
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && !pop && (count == COUNT_BITS'(DEPTH))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && (count == '0)));

endmodule
