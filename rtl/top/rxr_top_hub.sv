// Header distribution to the slices and in-order verdict return to placement.
module rxr_top_hub
  import rxr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // HEADERS FROM PLACEMENT
  input  logic         hh_valid,
  input  logic [1:0]   hh_kind,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [126:0] hh_header,      // opcode and reserved bits are not needed past placement
  // verilator lint_on UNUSEDSIGNAL
  output logic         hh_credit,

  // MESSAGE POSTS
  input  logic                   post_valid,
  input  logic [1:0]             post_slice,
  input  logic [INDEX_BITS-1:0]  post_index,
  input  logic [LINE_BITS-1:0]   post_length,
  input  logic [GEN_BITS-1:0]    post_gen,
  input  logic [HANDLE_BITS-1:0] post_handle,
  output logic                   post_taken,
  input  logic [3:0]             records_held,   // read by the latency assertion alone

  // SLICE REQUESTS AND VERDICTS
  output logic [3:0]                       req_valid,
  output logic [3:0]                       req_post,
  output logic [3:0][INDEX_BITS-1:0]       req_index,
  output logic [3:0][LINE_BITS-1:0]        req_offset,
  output logic [3:0][PKT_LINES_BITS-1:0]   req_lines,
  output logic [3:0][GEN_BITS-1:0]         req_gen,
  output logic [3:0][HANDLE_BITS-1:0]      req_handle,
  input  logic [3:0]                       req_credit,
  input  logic [3:0]                       vd_valid,
  input  logic [3:0][2:0]                  vd_reason,
  input  logic [3:0][HANDLE_BITS-1:0]      vd_handle,
  input  logic [3:0]                       vd_last,
  output logic                             slices_ready,   // every slice has returned its first credits

  // CONFIGURATION DECODER
  output logic                   config_push,
  output logic [104:0]           config_fields,
  input  logic                   config_full,
  input  logic                   config_ready,
  input  logic                   config_table_write,
  input  logic [7:0]             config_index,
  input  logic [84:0]            config_entry,
  output logic                   config_execute,

  // VERDICTS TO PLACEMENT
  output logic                   pv_valid,
  output logic [1:0]             pv_kind,
  output logic [2:0]             pv_reason,
  output logic [HANDLE_BITS-1:0] pv_handle,
  output logic                   pv_last,
  output logic [1:0]             pv_slice,
  output logic                   pv_tbl_we,
  output logic [84:0]            pv_tbl_entry,
  input  logic                   pv_credit
);

  localparam int SLICES = 4;
  localparam int FIELDS_LO = TU_CMD_LO;   // lowest rx_tuser bit kept, the header is rx_tuser[127:1]
  localparam int HEADER_WIDTH = 2 + 2 + 105;
  localparam int VERDICT_WIDTH = 3 + HANDLE_BITS + 1;

  localparam logic [2:0] TARGET_CONFIG    = 3'd4;
  localparam logic [2:0] TARGET_MALFORMED = 3'd5;

  localparam logic [3:0] REQUEST_CREDITS = 4'(SLICE_REQ_DEPTH);
  localparam logic [4:0] VERDICT_SLOTS   = 5'(TOP_VERDICT_DEPTH);

  // HEADER INTAKE
  logic [104:0] incoming_fields;
  logic [9:0]   incoming_id;
  logic [1:0]   incoming_slice;

  assign incoming_fields = hh_header[TU_VALID-1:FIELDS_LO-1];
  assign incoming_id = incoming_fields[TU_ID_LO-FIELDS_LO +: 10];
  assign incoming_slice = incoming_id[1:0] ^ incoming_id[3:2] ^ incoming_id[5:4] ^ incoming_id[7:6] ^ incoming_id[9:8];

  logic [HEADER_WIDTH-1:0] header_head;
  logic [2:0]              header_count;
  logic                    header_empty;
  logic                    header_go;

  rxr_top_fifo #(
    .WIDTH           (HEADER_WIDTH),
    .DEPTH           (TOP_HDR_DEPTH),
    .GATE_EACH_ENTRY (1'b1)
  ) u_header_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (hh_valid),
    .push_data ({hh_kind, incoming_slice, incoming_fields}),
    .pop       (header_go),
    .head      (header_head),
    .count     (header_count)
  );

  assign header_empty = (header_count == '0);

  logic [1:0]   head_kind;
  logic [1:0]   head_slice;
  logic [104:0] head_fields;

  assign {head_kind, head_slice, head_fields} = header_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      hh_credit <= 1'b0;
    end else begin
      hh_credit <= header_go;
    end
  end

  // CREDITS AND VERDICT SLOTS
  logic [SLICES-1:0]      credit_in;
  logic [SLICES-1:0][3:0] request_credits;
  logic [SLICES-1:0][4:0] outstanding;
  logic [SLICES-1:0]      credited;
  logic [SLICES-1:0]      send_header;
  logic [SLICES-1:0]      send_post;
  logic [SLICES-1:0]      send;
  logic [SLICES-1:0]      verdict_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= '0;
      request_credits <= '0;
      outstanding <= '0;
      credited <= '0;
    end else begin
      credit_in <= req_credit;
      for (int s = 0; s < SLICES; s++) begin
        request_credits[s] <= request_credits[s] + 4'(credit_in[s]) - 4'(send[s]);
        // verdict_pop comes late from the order select, so it only chooses between counts formed ahead
        if (send_header[s] && !verdict_pop[s]) begin
          outstanding[s] <= outstanding[s] + 1'b1;
        end else if (verdict_pop[s] && !send_header[s]) begin
          outstanding[s] <= outstanding[s] - 1'b1;
        end
        credited[s] <= credited[s] || (request_credits[s] == REQUEST_CREDITS);
      end
    end
  end

  assign slices_ready = &credited;

  // DISPATCH
  logic order_full;
  logic head_data;
  logic head_config;
  logic data_go;
  logic config_go;
  logic malformed_go;
  logic [SLICES-1:0] post_waiting;   // the head post was not taken last cycle
  logic [SLICES-1:0] slice_open;     // a credit, a verdict slot and no waiting post

  assign head_data = !header_empty && (head_kind == KIND_DATA);
  assign head_config = !header_empty && (head_kind == KIND_CONFIG);

  // A header takes its slice ahead of a post that arrives with it, and a post that has waited takes it
  // ahead of the header. The waiting post's slice is kept in flops and each slice's state is formed
  // ahead of the head's select, so the dispatch gains no depth.
  always_ff @(posedge clk) begin
    if (reset) begin
      post_waiting <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        post_waiting[s] <= post_valid && !post_taken && (post_slice == 2'(s));
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_open
    assign slice_open[s] = (request_credits[s] != '0) && (outstanding[s] != VERDICT_SLOTS) && !post_waiting[s];
  end

  assign data_go = head_data && slice_open[head_slice] && !order_full;
  assign config_go = head_config && !config_full && !order_full;
  assign malformed_go = !header_empty && !head_data && !head_config && !order_full;
  assign header_go = data_go || config_go || malformed_go;

  assign post_taken = post_valid && (request_credits[post_slice] != '0) && !(data_go && (head_slice == post_slice));

  for (genvar s = 0; s < SLICES; s++) begin : g_send
    assign send_header[s] = data_go && (head_slice == 2'(s));
    assign send_post[s] = post_taken && (post_slice == 2'(s));
    assign send[s] = send_header[s] || send_post[s];
  end

  assign config_push = config_go;
  assign config_fields = head_fields;

  // REQUEST REGISTERS
  logic [LINE_BITS-1:0]      head_offset;
  logic [PKT_LINES_BITS-1:0] head_lines;
  logic [GEN_BITS-1:0]       head_gen;
  logic [INDEX_BITS-1:0]     head_index;

  assign head_index = head_fields[TU_ID_LO-FIELDS_LO+2 +: INDEX_BITS];
  assign head_offset = head_fields[TU_OFFSET_LO-FIELDS_LO +: LINE_BITS];
  assign head_lines = head_fields[TU_LINES_LO-FIELDS_LO +: PKT_LINES_BITS];
  assign head_gen = head_fields[TU_GEN_LO-FIELDS_LO +: GEN_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= '0;
    end else begin
      req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (send_header[s]) begin
        req_post[s] <= 1'b0;
        req_index[s] <= head_index;
        req_offset[s] <= head_offset;
        req_lines[s] <= head_lines;
        req_gen[s] <= head_gen;
        req_handle[s] <= '0;
      end else if (send_post[s]) begin
        req_post[s] <= 1'b1;
        req_index[s] <= post_index;
        req_offset[s] <= post_length;
        req_lines[s] <= '0;
        req_gen[s] <= post_gen;
        req_handle[s] <= post_handle;
      end
    end
  end

  // ORDER FIFO
  logic [2:0] order_target;
  logic [2:0] order_head;
  logic [6:0] order_count;
  logic       order_empty;
  logic       verdict_go;

  always_comb begin
    if (data_go) begin
      order_target = {1'b0, head_slice};
    end else if (config_go) begin
      order_target = TARGET_CONFIG;
    end else begin
      order_target = TARGET_MALFORMED;
    end
  end

  rxr_top_fifo #(
    .WIDTH (3),
    .DEPTH (TOP_ORDER_DEPTH)
  ) u_order_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (header_go),
    .push_data (order_target),
    .pop       (verdict_go),
    .head      (order_head),
    .count     (order_count)
  );

  assign order_empty = (order_count == '0);
  assign order_full = (order_count == 7'(TOP_ORDER_DEPTH));

  // VERDICT FIFOS
  logic [SLICES-1:0][VERDICT_WIDTH-1:0] verdict_head;
  logic [SLICES-1:0][4:0]               verdict_count;
  logic [SLICES-1:0]                    verdict_empty;

  for (genvar s = 0; s < SLICES; s++) begin : g_verdict
    rxr_top_fifo #(
      .WIDTH (VERDICT_WIDTH),
      .DEPTH (TOP_VERDICT_DEPTH)
    ) u_verdict_fifo (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (vd_valid[s]),
      .push_data ({vd_reason[s], vd_handle[s], vd_last[s]}),
      .pop       (verdict_pop[s]),
      .head      (verdict_head[s]),
      .count     (verdict_count[s])
    );

    assign verdict_empty[s] = (verdict_count[s] == '0);
  end

  // ORDER SELECT
  logic [3:0] verdict_credits;
  logic       verdict_credit_in;
  logic       target_slice;
  logic       target_config;
  logic       target_ready;

  logic [2:0]             select_reason;
  logic [HANDLE_BITS-1:0] select_handle;
  logic                   select_last;

  assign target_slice = !order_head[2];
  assign target_config = (order_head == TARGET_CONFIG);
  assign {select_reason, select_handle, select_last} = verdict_head[order_head[1:0]];

  always_comb begin
    if (target_slice) begin
      target_ready = !verdict_empty[order_head[1:0]];
    end else if (target_config) begin
      target_ready = config_ready;
    end else begin
      target_ready = 1'b1;
    end
  end

  assign verdict_go = !order_empty && target_ready && (verdict_credits != '0);
  assign config_execute = verdict_go && target_config;

  for (genvar s = 0; s < SLICES; s++) begin : g_pop
    assign verdict_pop[s] = verdict_go && target_slice && (order_head[1:0] == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_credit_in <= 1'b0;
      verdict_credits <= '0;
    end else begin
      verdict_credit_in <= pv_credit;
      verdict_credits <= verdict_credits + 4'(verdict_credit_in) - 4'(verdict_go);
    end
  end

  // VERDICT REGISTER
  logic [2:0] verdict_reason;

  always_comb begin
    if (target_slice) begin
      verdict_reason = select_reason;
    end else if (target_config) begin
      verdict_reason = REASON_ACCEPT;
    end else begin
      verdict_reason = REASON_MALFORMED;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pv_valid <= 1'b0;
    end else begin
      pv_valid <= verdict_go;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_go) begin
      pv_reason <= verdict_reason;
      if (target_slice) begin
        pv_kind <= KIND_DATA;
        pv_handle <= select_handle;
        pv_last <= select_last;
        pv_slice <= order_head[1:0];
        pv_tbl_we <= 1'b0;
      end else if (target_config) begin
        pv_kind <= KIND_CONFIG;
        pv_handle <= config_index;
        pv_last <= 1'b0;
        pv_slice <= '0;
        pv_tbl_we <= config_table_write;
      end else begin
        pv_kind <= KIND_MALFORMED;
        pv_handle <= '0;
        pv_last <= 1'b0;
        pv_slice <= '0;
        pv_tbl_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_execute) begin
      pv_tbl_entry <= config_entry;
    end
  end

  // ASSERTIONS
  // A data header meets no contention when, in the cycle that placement drives it, the intake and
  // order FIFOs are empty, its slice holds all 12 request credits and was sent no request in that
  // cycle or the six before, placement holds a verdict credit, and no record of the slice has waited
  // at the top in that cycle or the 15 before. Stage A holds a header while the slice's completion
  // queue is full, which happens only with records held at the top for cpl_tready or host-write
  // tokens. Its verdict must then be driven within 10 cycles, so that placement registers it on the
  // 11th edge.
  for (genvar s = 0; s < SLICES; s++) begin : g_latency
    logic quiet_arrival;

    assign quiet_arrival = hh_valid && (hh_kind == KIND_DATA) && (incoming_slice == 2'(s)) && header_empty && order_empty && (request_credits[s] == REQUEST_CREDITS) && (verdict_credits != '0);

    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $past(quiet_arrival && !send[s] && !$past(send[s], 1) && !$past(send[s], 2) && !$past(send[s], 3) && !$past(send[s], 4) && !$past(send[s], 5) && !$past(send[s], 6)
            && !records_held[s] && !$past(records_held[s], 1) && !$past(records_held[s], 2) && !$past(records_held[s], 3) && !$past(records_held[s], 4) && !$past(records_held[s], 5) && !$past(records_held[s], 6) && !$past(records_held[s], 7)
            && !$past(records_held[s], 8) && !$past(records_held[s], 9) && !$past(records_held[s], 10) && !$past(records_held[s], 11) && !$past(records_held[s], 12) && !$past(records_held[s], 13) && !$past(records_held[s], 14) && !$past(records_held[s], 15), 10)
      |-> (pv_valid || $past(pv_valid, 1) || $past(pv_valid, 2) || $past(pv_valid, 3) || $past(pv_valid, 4) || $past(pv_valid, 5) || $past(pv_valid, 6) || $past(pv_valid, 7) || $past(pv_valid, 8) || $past(pv_valid, 9)));
  end

endmodule
