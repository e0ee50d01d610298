// Verdict input register, verdict queue and the credits it returns to the top.
module rxr_place_verdict
  import rxr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,  // partition reset pin, read by the checks only
  input  logic        scan_en,
  input  logic        init_done,

  // verdicts from the top
  input  logic        pv_valid,
  input  logic [1:0]  pv_kind,
  input  logic [2:0]  pv_reason,
  input  logic [7:0]  pv_handle,
  input  logic        pv_last,
  input  logic [1:0]  pv_slice,
  input  logic        pv_tbl_we,
  input  logic [84:0] pv_tbl_entry,
  output logic        pv_credit,

  // queue head
  input  logic        verdict_pop,
  output logic        verdict_valid,
  output logic [1:0]  verdict_kind,
  output logic [2:0]  verdict_reason,
  output logic [7:0]  verdict_handle,
  output logic        verdict_last,
  output logic [1:0]  verdict_slice,
  output logic        verdict_table_write,
  output logic [84:0] verdict_table_entry
);

  localparam int VERDICT_BITS = 102;

  // INPUT REGISTER
  logic                    input_valid;
  logic [VERDICT_BITS-1:0] input_verdict;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pv_valid;
    end
  end

  // The register loads every cycle and input_valid marks the verdicts. A clock gate on pv_valid took its enable
  // straight from the port, at a gate clocked about 150 ps ahead of the registers, and missed setup.
  always_ff @(posedge clk) begin
    input_verdict <= {pv_kind, pv_reason, pv_handle, pv_last, pv_slice, pv_tbl_we, pv_tbl_entry};
  end

  // VERDICT QUEUE
  logic [VERDICT_BITS-1:0] head;
  logic [3:0]              queue_count;

  rxr_place_fifo #(
    .WIDTH        (VERDICT_BITS),
    .POINTER_BITS (3)
  ) u_verdict_queue (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (input_valid),
    .push_data (input_verdict),
    .pop       (verdict_pop),
    .head_data (head),
    .not_empty (verdict_valid),
    .count     (queue_count)
  );

  assign {verdict_kind, verdict_reason, verdict_handle, verdict_last, verdict_slice,
          verdict_table_write, verdict_table_entry} = head;

  // CREDIT RETURN
  // The queue's whole depth is owed from reset and paid out once the table walk is over.
  // A pop returns its credit at once, and the owed ones go out in cycles without a pop.
  logic [3:0] credits_owed;
  logic       owed_out;

  assign owed_out = init_done & (credits_owed != 4'd0) & ~verdict_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 4'(PLACE_VERDICT_DEPTH);
      pv_credit    <= 1'b0;
    end else begin
      credits_owed <= credits_owed - {3'd0, owed_out};
      pv_credit    <= verdict_pop | owed_out;
    end
  end

  // CHECKS
  owed_bound : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) credits_owed <= 4'(PLACE_VERDICT_DEPTH));
  credit_balance : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) queue_count + credits_owed + {3'd0, input_valid} <= 4'(PLACE_VERDICT_DEPTH));

endmodule
