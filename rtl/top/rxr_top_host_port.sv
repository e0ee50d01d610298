// Host-write port stage beside the east edge: address and data queues, write responses to placement.
module rxr_top_host_port (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // FROM PLACEMENT
  input  logic         aw_valid,
  input  logic [63:0]  aw_addr,
  input  logic [7:0]   aw_len,
  output logic         aw_credit,
  input  logic         w_valid,
  input  logic [511:0] w_data,
  input  logic [63:0]  w_strb,
  input  logic         w_last,
  output logic         w_credit,
  output logic         b_valid,
  output logic [1:0]   b_resp,

  // HOST WRITE PORT
  output logic [63:0]  hw_awaddr,
  output logic [7:0]   hw_awlen,
  output logic         hw_awvalid,
  input  logic         hw_awready,
  output logic [511:0] hw_wdata,
  output logic [63:0]  hw_wstrb,
  output logic         hw_wlast,
  output logic         hw_wvalid,
  input  logic         hw_wready,
  input  logic [1:0]   hw_bresp,
  input  logic         hw_bvalid,
  output logic         hw_bready
);

  // CORRIDOR STAGE
  // Placement's write ports stand at its south edge, 360 to 500 um from this stage's queues at the east edge,
  // so addresses and data take a register halfway along the corridor. The credits go back without a stage,
  // since they leave registers here and end at placement's edge registers.
  logic         aw_stage_valid;
  logic [71:0]  aw_stage;
  logic         w_stage_valid;
  logic [576:0] w_stage;
  logic         aw_stage_clk;
  logic         w_stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_stage_valid <= 1'b0;
      w_stage_valid <= 1'b0;
    end else begin
      aw_stage_valid <= aw_valid;
      w_stage_valid <= w_valid;
    end
  end

  rxr_clock_gate u_aw_stage_gate (
    .clk         (clk),
    .enable      (aw_valid),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (aw_stage_clk)
  );

  rxr_clock_gate u_w_stage_gate (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (w_stage_clk)
  );

  always_ff @(posedge aw_stage_clk) begin
    aw_stage <= {aw_addr, aw_len};
  end

  always_ff @(posedge w_stage_clk) begin
    w_stage <= {w_data, w_strb, w_last};
  end

  // ADDRESS CHANNEL
  rxr_top_channel #(
    .WIDTH (64 + 8),
    .DEPTH (rxr_pkg::TOP_AW_DEPTH)
  ) u_address (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (aw_stage_valid),
    .in_data   (aw_stage),
    .credit    (aw_credit),
    .out_valid (hw_awvalid),
    .out_data  ({hw_awaddr, hw_awlen}),
    .out_ready (hw_awready)
  );

  // DATA CHANNEL
  rxr_top_channel #(
    .WIDTH (512 + 64 + 1),
    .DEPTH (rxr_pkg::TOP_W_DEPTH)
  ) u_data (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (w_stage_valid),
    .in_data   (w_stage),
    .credit    (w_credit),
    .out_valid (hw_wvalid),
    .out_data  ({hw_wdata, hw_wstrb, hw_wlast}),
    .out_ready (hw_wready)
  );

  // RESPONSE CHANNEL
  // Placement has room for every burst it issued, so responses are taken every cycle after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      hw_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      hw_bready <= 1'b1;
      b_valid <= hw_bvalid && hw_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= hw_bresp;
  end

endmodule
