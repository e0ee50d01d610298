// One host-write channel: a credited queue from placement and an output register toward the bridge.
module rxr_top_channel #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // FROM PLACEMENT
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,

  // TOWARD THE BRIDGE
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // QUEUE
  logic [WIDTH-1:0]      head;
  logic [COUNT_BITS-1:0] count;
  logic                  queued;
  logic                  load;
  logic                  bypass;
  logic                  move;

  assign queued = (count != '0);

  // A beat that finds the queue empty and the register free goes straight to the register, which
  // saves one cycle of the credit loop.
  assign load = !out_valid || out_ready;
  assign move = load && (queued || in_valid);
  assign bypass = load && !queued && in_valid;

  rxr_top_fifo #(
    .WIDTH           (WIDTH),
    .DEPTH           (DEPTH),
    .GATE_EACH_ENTRY (1'b1)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (in_valid && !bypass),
    .push_data (in_data),
    .pop       (load && queued),
    .head      (head),
    .count     (count)
  );

  // OUTPUT REGISTER
  logic register_clk;

  rxr_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    out_data <= queued ? head : in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= queued || in_valid;
      end
      credit <= move;
    end
  end

endmodule
