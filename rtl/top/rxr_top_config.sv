// Configuration decoder and drop counters, executed at each packet's turn in the verdict order.
module rxr_top_config
  import rxr_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 4   // entries of the arbiter's response queue
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // FROM THE HUB
  input  logic         push,
  input  logic [104:0] fields,            // rx_tuser[108:4] of the configuration packet
  output logic         full,
  output logic         ready,
  output logic         table_write,
  output logic [7:0]   table_index,
  output logic [84:0]  table_entry,
  input  logic         execute,
  input  logic         pv_valid,          // verdict register toward placement
  input  logic [2:0]   pv_reason,
  input  logic         translation_drop,  // completion token with its error bit set

  // RESPONSES TO THE COMPLETION ARBITER
  output logic         response_valid,
  output logic [95:0]  response_counters,
  output logic [2:0]   response_command,
  output logic         response_bad,
  output logic [7:0]   response_tag,
  input  logic         response_credit
);

  localparam int FIELDS_LO = TU_CMD_LO;
  localparam int DEPTH = 4;
  localparam int COUNTERS = 6;
  localparam int CREDIT_BITS = $clog2(RESPONSE_DEPTH + 1);

  // PACKET QUEUE
  logic [104:0] head;
  logic [2:0]   count;

  rxr_top_fifo #(
    .WIDTH           (105),
    .DEPTH           (DEPTH),
    .GATE_EACH_ENTRY (1'b1)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (fields),
    .pop       (execute),
    .head      (head),
    .count     (count)
  );

  assign full = (count == 3'(DEPTH));

  // DECODE
  logic [3:0] command;
  logic [7:0] tag;
  logic       read_counters;
  logic       clear_counters;
  logic       bad_command;

  assign command = head[TU_CMD_LO-FIELDS_LO +: 4];
  assign tag = head[TU_TAG_LO-FIELDS_LO +: 8];
  assign table_index = head[TU_INDEX_LO-FIELDS_LO +: 8];
  assign table_entry = head[TU_VALID-FIELDS_LO:TU_ADDR_LO-FIELDS_LO];

  assign table_write = (command == CMD_TABLE_WRITE);
  assign read_counters = (command == CMD_READ_COUNTERS);
  assign clear_counters = (command == CMD_CLEAR_COUNTERS);
  assign bad_command = !table_write && !read_counters && !clear_counters;

  // DROP COUNTERS
  // Counter k counts verdict reason k + 1, except the last one: placement reports no translation
  // drop in the verdict order, so it counts completion tokens that carry the error bit instead.
  // Verdicts are counted from the verdict register, one cycle after their turn, to keep the order
  // select off the counters' path. A read therefore returns each count with the event of this cycle
  // added, and a clear drops that event because its verdict came first.
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][15:0] counter_now;
  logic [COUNTERS-1:0]       counter_event;

  for (genvar k = 0; k < COUNTERS - 1; k++) begin : g_verdict_event
    assign counter_event[k] = pv_valid && (pv_reason == 3'(k + 1));
  end

  assign counter_event[COUNTERS-1] = translation_drop;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    assign counter_now[k] = (counter_event[k] && (counter[k] != 16'hffff)) ? counter[k] + 16'd1 : counter[k];

    always_ff @(posedge clk) begin
      if (reset || (execute && clear_counters)) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= counter_now[k];
      end
    end
  end

  // RESPONSE SEND REGISTER
  // The arbiter stands at the east edge, so a response crosses the corridor from this register into the
  // arbiter's own queue, and each entry freed there returns a credit. execute comes late from the hub's
  // order select, so it only chooses between credit counts formed ahead.
  logic [CREDIT_BITS-1:0] response_credits;
  logic                   send_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_credits <= CREDIT_BITS'(RESPONSE_DEPTH);
      response_valid <= 1'b0;
    end else begin
      if (response_credit && !execute) begin
        response_credits <= response_credits + 1'b1;
      end else if (execute && !response_credit) begin
        response_credits <= response_credits - 1'b1;
      end
      response_valid <= execute;
    end
  end

  assign ready = (response_credits != '0);

  rxr_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    response_counters <= read_counters ? counter_now : '0;
    response_command <= command[2:0];
    response_bad <= bad_command;
    response_tag <= tag;
  end

endmodule
