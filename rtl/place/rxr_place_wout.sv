// Host write data queue and output register, sent against the top's credits.
module rxr_place_wout
  import rxr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,  // partition reset pin, read by the checks only
  input  logic         scan_en,

  // beats from the rotator
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_strobe,
  input  logic         beat_last,
  output logic         beat_sent,

  // host write data
  output logic         w_valid,
  output logic [511:0] w_data,
  output logic [63:0]  w_strb,
  output logic         w_last,
  input  logic         w_credit
);

  localparam int BEAT_BITS = 577;

  // BEAT QUEUE
  logic                 queue_valid;
  logic [BEAT_BITS-1:0] queue_head;

  rxr_place_fifo #(
    .WIDTH        (BEAT_BITS),
    .POINTER_BITS (3)
  ) u_beat_queue (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (beat_valid),
    .push_data ({beat_last, beat_strobe, beat_data}),
    .pop       (beat_sent),
    .head_data (queue_head),
    .not_empty (queue_valid),
    .count     ()
  );

  // CREDITS
  logic       credit_registered;
  logic [3:0] credits;

  assign beat_sent = queue_valid & (credits != 4'd0 | credit_registered);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_registered <= 1'b0;
      credits           <= 4'(TOP_W_DEPTH);
      w_valid           <= 1'b0;
    end else begin
      credit_registered <= w_credit;
      credits           <= credits + {3'd0, credit_registered} - {3'd0, beat_sent};
      w_valid           <= beat_sent;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  rxr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_sent),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      w_last <= 1'b0;
      w_strb <= '0;
    end else begin
      w_last <= queue_head[576];
      w_strb <= queue_head[575:512];
    end
  end

  always_ff @(posedge output_clk) begin
    w_data <= queue_head[511:0];
  end

  // CHECKS
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) credits <= 4'(TOP_W_DEPTH));

endmodule
