// Configuration decoder and drop counters, executed at each packet's turn in the verdict order.
module rxr_top_config
  import rxr_pkg::*;
(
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
  output logic [127:0] response_record,
  input  logic         response_taken
);

  localparam int FIELDS_LO = TU_CMD_LO;
  localparam int DEPTH = 4;
  localparam int RESPONSE_DEPTH = 2;
  localparam int COUNTERS = 6;
  localparam int RESPONSE_WIDTH = 16 * COUNTERS + 3 + 1 + 8;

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

  // RESPONSE QUEUE
  logic [RESPONSE_WIDTH-1:0] response_data;
  logic [RESPONSE_WIDTH-1:0] response_head;
  logic [1:0]                response_count;

  assign response_data = {read_counters ? counter_now : '0, command[2:0], bad_command, tag};

  rxr_top_fifo #(
    .WIDTH           (RESPONSE_WIDTH),
    .DEPTH           (RESPONSE_DEPTH),
    .GATE_EACH_ENTRY (1'b1)
  ) u_response_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (execute),
    .push_data (response_data),
    .pop       (response_taken),
    .head      (response_head),
    .count     (response_count)
  );

  assign ready = (response_count != 2'(RESPONSE_DEPTH));
  assign response_valid = (response_count != '0);

  // RESPONSE RECORD
  logic [16*COUNTERS-1:0] response_counters;
  logic [2:0]             response_command;
  logic                   response_bad;
  logic [7:0]             response_tag;
  logic [2:0]             response_status;

  assign {response_counters, response_command, response_bad, response_tag} = response_head;
  assign response_status = response_bad ? STATUS_BAD_COMMAND : STATUS_OK;
  assign response_record = {16'd0, response_counters, response_command, response_status, response_tag, KIND_CONFIG};

endmodule
