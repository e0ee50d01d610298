// Completion arbiter: record and token queues per slice, round robin onto the completion stream.
module rxr_top_completion
  import rxr_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // SLICE RECORDS
  input  logic [3:0]                    cr_valid,
  input  logic [3:0][INDEX_BITS-1:0]    cr_index,
  input  logic [3:0][GEN_BITS-1:0]      cr_gen,
  input  logic [3:0][LINE_BITS-1:0]     cr_length,
  input  logic [3:0][HANDLE_BITS-1:0]   cr_handle,
  input  logic [3:0][1:0]               cr_status,
  output logic [3:0]                    cr_credit,
  output logic [3:0]                    records_held,     // a record waits here or on its way, for the hub's assertion

  // COMPLETION TOKENS
  input  logic       tok_valid,
  input  logic [1:0] tok_slice,
  input  logic       tok_error,
  output logic       token_error,      // a token with its error bit arrived, for the drop counter

  // CONFIGURATION RESPONSES
  input  logic         response_valid,
  input  logic [95:0]  response_counters,
  input  logic [2:0]   response_command,
  input  logic         response_bad,
  input  logic [7:0]   response_tag,
  output logic         response_credit,

  // COMPLETION STREAM
  output logic [127:0] cpl_tdata,
  output logic         cpl_tvalid,
  input  logic         cpl_tready
);

  localparam int SLICES = 4;
  localparam int SOURCES = SLICES + 1;   // the configuration responses come last
  localparam int RECORD_WIDTH = 2 + HANDLE_BITS + LINE_BITS + GEN_BITS + INDEX_BITS;
  localparam int RESPONSE_WIDTH = 96 + 3 + 1 + 8;

  // TOKEN EDGE REGISTER
  logic       token_valid;
  logic [1:0] token_slice;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
      token_error <= 1'b0;
    end else begin
      token_valid <= tok_valid;
      token_error <= tok_valid && tok_error;
    end
  end

  always_ff @(posedge clk) begin
    token_slice <= tok_slice;
  end

  // SLICE QUEUES
  logic [SOURCES-1:0]         request;
  logic [SOURCES-1:0]         grant;
  logic [SOURCES-1:0][127:0]  record;
  logic                       take;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                    record_edge_valid;
    logic [RECORD_WIDTH-1:0] record_edge;
    logic [RECORD_WIDTH-1:0] head;
    logic [2:0]              record_count;
    logic                    token_head;
    logic [4:0]              token_count;
    logic                    record_pop;
    logic                    token_pop;

    logic [1:0]             status;
    logic [HANDLE_BITS-1:0] handle;
    logic [LINE_BITS-1:0]   length;
    logic [GEN_BITS-1:0]    gen;
    logic [INDEX_BITS-1:0]  index;
    logic [1:0]             id_low;
    logic [2:0]             record_status;

    // RECORD EDGE REGISTER
    // The slices' ports face the channel between the slice columns, far from the queues at the east edge.
    // A record is registered at the channel's south end and crosses the corridor in the next cycle. The
    // slice's credits still bound the records between its port and the queue to the queue's depth.
    // The register loads every cycle: its enable would come down the channel, which has no rows for
    // buffers, with a slew at which a clock gate's setup grows past the cycle.
    always_ff @(posedge clk) begin
      if (reset) begin
        record_edge_valid <= 1'b0;
      end else begin
        record_edge_valid <= cr_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      record_edge <= {cr_status[s], cr_handle[s], cr_length[s], cr_gen[s], cr_index[s]};
    end

    rxr_top_fifo #(
      .WIDTH           (RECORD_WIDTH),
      .DEPTH           (TOP_RECORD_DEPTH),
      .GATE_EACH_ENTRY (1'b1)
    ) u_record_fifo (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (record_edge_valid),
      .push_data (record_edge),
      .pop       (record_pop),
      .head      (head),
      .count     (record_count)
    );

    rxr_top_fifo #(
      .WIDTH (1),
      .DEPTH (TOP_TOKEN_DEPTH)
    ) u_token_fifo (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (token_valid && (token_slice == 2'(s))),
      .push_data (token_error),
      .pop       (token_pop),
      .head      (token_head),
      .count     (token_count)
    );

    assign {status, handle, length, gen, index} = head;

    // A message completion waits for its slice's token, a rejected post needs none.
    assign request[s] = (record_count != '0) && ((status != 2'd0) || (token_count != '0));

    assign record_pop = take && grant[s];
    assign records_held[s] = record_edge_valid || (record_count != '0);
    assign token_pop = record_pop && (status == 2'd0);

    // RECORD FORMAT
    assign id_low = 2'(s) ^ index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6];
    assign record_status = (status != 2'd0) ? {1'b0, status} : (token_head ? STATUS_DATA_ERROR : STATUS_OK);
    assign record[s] = {77'd0, record_status, handle, length, gen, index, id_low, 2'd0};

    always_ff @(posedge clk) begin
      if (reset) begin
        cr_credit[s] <= 1'b0;
      end else begin
        cr_credit[s] <= record_pop;
      end
    end
  end

  // CONFIGURATION RESPONSE QUEUE
  logic [RESPONSE_WIDTH-1:0]             response_head;
  logic [$clog2(RESPONSE_DEPTH + 1)-1:0] response_count;
  logic                                  response_pop;
  logic [95:0]                           head_counters;
  logic [2:0]                            head_command;
  logic                                  head_bad;
  logic [7:0]                            head_tag;
  logic [2:0]                            head_status;

  rxr_top_fifo #(
    .WIDTH           (RESPONSE_WIDTH),
    .DEPTH           (RESPONSE_DEPTH),
    .GATE_EACH_ENTRY (1'b1)
  ) u_response_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (response_valid),
    .push_data ({response_counters, response_command, response_bad, response_tag}),
    .pop       (response_pop),
    .head      (response_head),
    .count     (response_count)
  );

  assign {head_counters, head_command, head_bad, head_tag} = response_head;
  assign head_status = head_bad ? STATUS_BAD_COMMAND : STATUS_OK;

  assign request[SLICES] = (response_count != '0);
  assign record[SLICES] = {16'd0, head_counters, head_command, head_status, head_tag, KIND_CONFIG};
  assign response_pop = take && grant[SLICES];

  always_ff @(posedge clk) begin
    if (reset) begin
      response_credit <= 1'b0;
    end else begin
      response_credit <= response_pop;
    end
  end

  // ROUND ROBIN
  // The source granted last has the lowest priority in the next round.
  logic [SOURCES-1:0] last_grant;

  always_comb begin
    grant = '0;
    for (int step = 1; step <= SOURCES; step++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (last_grant[(s + SOURCES - step) % SOURCES] && request[s] && (grant == '0)) begin
          grant[s] = 1'b1;
        end
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // The queues are popped only while the skid register is empty, so cpl_tready drives no more than
  // the clock gates of the output and skid registers and two valid flops.
  // Bits 127:112 and the upper kind bit are zero in every record, so they need no flops.
  logic         load;
  logic [127:0] granted_record;
  logic [110:0] granted_fields;
  logic [110:0] output_fields;
  logic [110:0] skid_fields;
  logic         skid_valid;

  assign load = !cpl_tvalid || cpl_tready;
  assign take = (request != '0) && !skid_valid;

  always_comb begin
    granted_record = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        granted_record = granted_record | record[s];
      end
    end
  end

  assign granted_fields = {granted_record[111:2], granted_record[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      last_grant <= SOURCES'(1) << (SOURCES - 1);
    end else begin
      if (load) begin
        cpl_tvalid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      if (take) begin
        last_grant <= grant;
      end
    end
  end

  logic output_clk;
  logic skid_clk;

  rxr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load && (skid_valid || take)),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (output_clk)
  );

  rxr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!load && take),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    output_fields <= skid_valid ? skid_fields : granted_fields;
  end

  always_ff @(posedge skid_clk) begin
    skid_fields <= granted_fields;
  end

  assign cpl_tdata = {16'd0, output_fields[110:1], 1'b0, output_fields[0]};

endmodule
