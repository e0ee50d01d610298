// Top level of the receive reassembler: placement, four tracker slices and the hub between them.
module rxr_top
  import rxr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // RECEIVE STREAM
  input  logic [511:0] rx_tdata,
  input  logic [127:0] rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // MESSAGE POST
  input  logic [127:0] msg_data,
  input  logic         msg_valid,
  output logic         msg_ready,

  // HOST WRITE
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
  output logic         hw_bready,

  // COMPLETION STREAM
  output logic [127:0] cpl_tdata,
  output logic         cpl_tvalid,
  input  logic         cpl_tready,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SLICES = 4;
  localparam int RESPONSE_DEPTH = 4;   // covers the response credit loop at one configuration packet a cycle

  // RESET
  logic              reset_sync_n;
  logic              reset_hold_n;
  logic              place_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              top_rst_n;
  logic              reset_edge_n;
  logic              reset_branch_n;
  logic              reset_post;
  logic              reset_hub;
  logic              reset_config;
  logic              reset_completion;
  logic              reset_host;

  rxr_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_hold_n <= reset_sync_n;
  end

  // Each partition pin and the top's own tree get a flop of their own at the same stage.
  always_ff @(posedge clk) begin
    place_rst_n <= reset_hold_n;
    slice_rst_n <= {SLICES{reset_hold_n}};
    top_rst_n <= reset_hold_n;
  end

  // The own tree has an edge register and two stages like each partition's, so that every register
  // of the design leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    reset_edge_n <= top_rst_n;
    reset_branch_n <= reset_edge_n;
    reset_post <= !reset_branch_n;
    reset_hub <= !reset_branch_n;
    reset_config <= !reset_branch_n;
    reset_completion <= !reset_branch_n;
    reset_host <= !reset_branch_n;
  end

  // SCAN CHAINS
  // Chain k runs through placement and the slices in order, and the top's own flops join it when
  // the chains are stitched in layout.
  logic [7:0] place_scan_out;
  logic [SLICES-1:0][7:0] slice_scan_out;

  assign scan_out = slice_scan_out[SLICES-1];

  // PLACEMENT PARTITION
  logic         hh_valid;
  logic [1:0]   hh_kind;
  logic [126:0] hh_header;
  logic         hh_credit;

  logic                   pv_valid;
  logic [1:0]             pv_kind;
  logic [2:0]             pv_reason;
  logic [HANDLE_BITS-1:0] pv_handle;
  logic                   pv_last;
  logic [1:0]             pv_slice;
  logic                   pv_tbl_we;
  logic [84:0]            pv_tbl_entry;
  logic                   pv_credit;

  logic         aw_valid;
  logic [63:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         aw_credit;
  logic         w_valid;
  logic [511:0] w_data;
  logic [63:0]  w_strb;
  logic         w_last;
  logic         w_credit;
  logic         b_valid;
  logic [1:0]   b_resp;

  logic       tok_valid;
  logic [1:0] tok_slice;
  logic       tok_error;
  logic       init_done;
  logic       rx_enable;

  rxr_place u_place (
    .clk          (clk),
    .rst_n        (place_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (place_scan_out),
    .rx_tdata     (rx_tdata),
    .rx_tuser     (rx_tuser),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .hh_valid     (hh_valid),
    .hh_kind      (hh_kind),
    .hh_header    (hh_header),
    .hh_credit    (hh_credit),
    .pv_valid     (pv_valid),
    .pv_kind      (pv_kind),
    .pv_reason    (pv_reason),
    .pv_handle    (pv_handle),
    .pv_last      (pv_last),
    .pv_slice     (pv_slice),
    .pv_tbl_we    (pv_tbl_we),
    .pv_tbl_entry (pv_tbl_entry),
    .pv_credit    (pv_credit),
    .aw_valid     (aw_valid),
    .aw_addr      (aw_addr),
    .aw_len       (aw_len),
    .aw_credit    (aw_credit),
    .w_valid      (w_valid),
    .w_data       (w_data),
    .w_strb       (w_strb),
    .w_last       (w_last),
    .w_credit     (w_credit),
    .b_valid      (b_valid),
    .b_resp       (b_resp),
    .tok_valid    (tok_valid),
    .tok_slice    (tok_slice),
    .tok_error    (tok_error),
    .init_done    (init_done),
    .rx_enable    (rx_enable)
  );

  // TRACKER SLICES
  logic [SLICES-1:0]                     req_valid;
  logic [SLICES-1:0]                     req_post;
  logic [SLICES-1:0][INDEX_BITS-1:0]     req_index;
  logic [SLICES-1:0][LINE_BITS-1:0]      req_offset;
  logic [SLICES-1:0][PKT_LINES_BITS-1:0] req_lines;
  logic [SLICES-1:0][GEN_BITS-1:0]       req_gen;
  logic [SLICES-1:0][HANDLE_BITS-1:0]    req_handle;
  logic [SLICES-1:0]                     req_credit;
  logic [SLICES-1:0]                     vd_valid;
  logic [SLICES-1:0][2:0]                vd_reason;
  logic [SLICES-1:0][HANDLE_BITS-1:0]    vd_handle;
  logic [SLICES-1:0]                     vd_last;
  logic [SLICES-1:0]                     cr_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0]     cr_index;
  logic [SLICES-1:0][GEN_BITS-1:0]       cr_gen;
  logic [SLICES-1:0][LINE_BITS-1:0]      cr_length;
  logic [SLICES-1:0][HANDLE_BITS-1:0]    cr_handle;
  logic [SLICES-1:0][1:0]                cr_status;
  logic [SLICES-1:0]                     cr_credit;

  rxr_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (place_scan_out),
    .scan_out   (slice_scan_out[0]),
    .req_valid  (req_valid[0]),
    .req_post   (req_post[0]),
    .req_index  (req_index[0]),
    .req_offset (req_offset[0]),
    .req_lines  (req_lines[0]),
    .req_gen    (req_gen[0]),
    .req_handle (req_handle[0]),
    .req_credit (req_credit[0]),
    .vd_valid   (vd_valid[0]),
    .vd_reason  (vd_reason[0]),
    .vd_handle  (vd_handle[0]),
    .vd_last    (vd_last[0]),
    .cr_valid   (cr_valid[0]),
    .cr_index   (cr_index[0]),
    .cr_gen     (cr_gen[0]),
    .cr_length  (cr_length[0]),
    .cr_handle  (cr_handle[0]),
    .cr_status  (cr_status[0]),
    .cr_credit  (cr_credit[0])
  );

  rxr_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_out[0]),
    .scan_out   (slice_scan_out[1]),
    .req_valid  (req_valid[1]),
    .req_post   (req_post[1]),
    .req_index  (req_index[1]),
    .req_offset (req_offset[1]),
    .req_lines  (req_lines[1]),
    .req_gen    (req_gen[1]),
    .req_handle (req_handle[1]),
    .req_credit (req_credit[1]),
    .vd_valid   (vd_valid[1]),
    .vd_reason  (vd_reason[1]),
    .vd_handle  (vd_handle[1]),
    .vd_last    (vd_last[1]),
    .cr_valid   (cr_valid[1]),
    .cr_index   (cr_index[1]),
    .cr_gen     (cr_gen[1]),
    .cr_length  (cr_length[1]),
    .cr_handle  (cr_handle[1]),
    .cr_status  (cr_status[1]),
    .cr_credit  (cr_credit[1])
  );

  rxr_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_out[1]),
    .scan_out   (slice_scan_out[2]),
    .req_valid  (req_valid[2]),
    .req_post   (req_post[2]),
    .req_index  (req_index[2]),
    .req_offset (req_offset[2]),
    .req_lines  (req_lines[2]),
    .req_gen    (req_gen[2]),
    .req_handle (req_handle[2]),
    .req_credit (req_credit[2]),
    .vd_valid   (vd_valid[2]),
    .vd_reason  (vd_reason[2]),
    .vd_handle  (vd_handle[2]),
    .vd_last    (vd_last[2]),
    .cr_valid   (cr_valid[2]),
    .cr_index   (cr_index[2]),
    .cr_gen     (cr_gen[2]),
    .cr_length  (cr_length[2]),
    .cr_handle  (cr_handle[2]),
    .cr_status  (cr_status[2]),
    .cr_credit  (cr_credit[2])
  );

  rxr_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_out[2]),
    .scan_out   (slice_scan_out[3]),
    .req_valid  (req_valid[3]),
    .req_post   (req_post[3]),
    .req_index  (req_index[3]),
    .req_offset (req_offset[3]),
    .req_lines  (req_lines[3]),
    .req_gen    (req_gen[3]),
    .req_handle (req_handle[3]),
    .req_credit (req_credit[3]),
    .vd_valid   (vd_valid[3]),
    .vd_reason  (vd_reason[3]),
    .vd_handle  (vd_handle[3]),
    .vd_last    (vd_last[3]),
    .cr_valid   (cr_valid[3]),
    .cr_index   (cr_index[3]),
    .cr_gen     (cr_gen[3]),
    .cr_length  (cr_length[3]),
    .cr_handle  (cr_handle[3]),
    .cr_status  (cr_status[3]),
    .cr_credit  (cr_credit[3])
  );

  // READY AFTER THE WALKS
  // Receive and post ports open only once every slice has returned its first credits and the
  // buffer table walk is over.
  logic init_done_edge;
  logic slices_ready;

  always_ff @(posedge clk) begin
    if (reset_hub) begin
      init_done_edge <= 1'b0;
      rx_enable <= 1'b0;
    end else begin
      init_done_edge <= init_done;
      rx_enable <= init_done_edge && slices_ready;
    end
  end

  // MESSAGE POST INTAKE
  logic                   post_valid;
  logic [1:0]             post_slice;
  logic [INDEX_BITS-1:0]  post_index;
  logic [LINE_BITS-1:0]   post_length;
  logic [GEN_BITS-1:0]    post_gen;
  logic [HANDLE_BITS-1:0] post_handle;
  logic                   post_taken;

  rxr_top_post_intake u_post_intake (
    .clk          (clk),
    .reset        (reset_post),
    .scan_en      (scan_en),
    .system_ready (rx_enable),
    .msg_data     (msg_data),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .post_valid   (post_valid),
    .post_slice   (post_slice),
    .post_index   (post_index),
    .post_length  (post_length),
    .post_gen     (post_gen),
    .post_handle  (post_handle),
    .post_taken   (post_taken)
  );

  // HUB
  logic [3:0]   records_held;
  logic         config_push;
  logic [104:0] config_fields;
  logic         config_full;
  logic         config_ready;
  logic         config_table_write;
  logic [7:0]   config_index;
  logic [84:0]  config_entry;
  logic         config_execute;

  rxr_top_hub u_hub (
    .clk                (clk),
    .reset              (reset_hub),
    .scan_en            (scan_en),
    .hh_valid           (hh_valid),
    .hh_kind            (hh_kind),
    .hh_header          (hh_header),
    .hh_credit          (hh_credit),
    .post_valid         (post_valid),
    .post_slice         (post_slice),
    .post_index         (post_index),
    .post_length        (post_length),
    .post_gen           (post_gen),
    .post_handle        (post_handle),
    .post_taken         (post_taken),
    .records_held       (records_held),
    .req_valid          (req_valid),
    .req_post           (req_post),
    .req_index          (req_index),
    .req_offset         (req_offset),
    .req_lines          (req_lines),
    .req_gen            (req_gen),
    .req_handle         (req_handle),
    .req_credit         (req_credit),
    .vd_valid           (vd_valid),
    .vd_reason          (vd_reason),
    .vd_handle          (vd_handle),
    .vd_last            (vd_last),
    .slices_ready       (slices_ready),
    .config_push        (config_push),
    .config_fields      (config_fields),
    .config_full        (config_full),
    .config_ready       (config_ready),
    .config_table_write (config_table_write),
    .config_index       (config_index),
    .config_entry       (config_entry),
    .config_execute     (config_execute),
    .pv_valid           (pv_valid),
    .pv_kind            (pv_kind),
    .pv_reason          (pv_reason),
    .pv_handle          (pv_handle),
    .pv_last            (pv_last),
    .pv_slice           (pv_slice),
    .pv_tbl_we          (pv_tbl_we),
    .pv_tbl_entry       (pv_tbl_entry),
    .pv_credit          (pv_credit)
  );

  // CONFIGURATION DECODER
  logic         token_error;
  logic         response_valid;
  logic [95:0]  response_counters;
  logic [2:0]   response_command;
  logic         response_bad;
  logic [7:0]   response_tag;
  logic         response_credit;

  rxr_top_config #(
    .RESPONSE_DEPTH (RESPONSE_DEPTH)
  ) u_config (
    .clk               (clk),
    .reset             (reset_config),
    .scan_en           (scan_en),
    .push              (config_push),
    .fields            (config_fields),
    .full              (config_full),
    .ready             (config_ready),
    .table_write       (config_table_write),
    .table_index       (config_index),
    .table_entry       (config_entry),
    .execute           (config_execute),
    .pv_valid          (pv_valid),
    .pv_reason         (pv_reason),
    .translation_drop  (token_error),
    .response_valid    (response_valid),
    .response_counters (response_counters),
    .response_command  (response_command),
    .response_bad      (response_bad),
    .response_tag      (response_tag),
    .response_credit   (response_credit)
  );

  // COMPLETION ARBITER
  rxr_top_completion #(
    .RESPONSE_DEPTH (RESPONSE_DEPTH)
  ) u_completion (
    .clk               (clk),
    .reset             (reset_completion),
    .scan_en           (scan_en),
    .cr_valid          (cr_valid),
    .cr_index          (cr_index),
    .cr_gen            (cr_gen),
    .cr_length         (cr_length),
    .cr_handle         (cr_handle),
    .cr_status         (cr_status),
    .cr_credit         (cr_credit),
    .records_held      (records_held),
    .tok_valid         (tok_valid),
    .tok_slice         (tok_slice),
    .tok_error         (tok_error),
    .token_error       (token_error),
    .response_valid    (response_valid),
    .response_counters (response_counters),
    .response_command  (response_command),
    .response_bad      (response_bad),
    .response_tag      (response_tag),
    .response_credit   (response_credit),
    .cpl_tdata         (cpl_tdata),
    .cpl_tvalid        (cpl_tvalid),
    .cpl_tready        (cpl_tready)
  );

  // HOST WRITE PORT
  rxr_top_host_port u_host_port (
    .clk        (clk),
    .reset      (reset_host),
    .scan_en    (scan_en),
    .aw_valid   (aw_valid),
    .aw_addr    (aw_addr),
    .aw_len     (aw_len),
    .aw_credit  (aw_credit),
    .w_valid    (w_valid),
    .w_data     (w_data),
    .w_strb     (w_strb),
    .w_last     (w_last),
    .w_credit   (w_credit),
    .b_valid    (b_valid),
    .b_resp     (b_resp),
    .hw_awaddr  (hw_awaddr),
    .hw_awlen   (hw_awlen),
    .hw_awvalid (hw_awvalid),
    .hw_awready (hw_awready),
    .hw_wdata   (hw_wdata),
    .hw_wstrb   (hw_wstrb),
    .hw_wlast   (hw_wlast),
    .hw_wvalid  (hw_wvalid),
    .hw_wready  (hw_wready),
    .hw_bresp   (hw_bresp),
    .hw_bvalid  (hw_bvalid),
    .hw_bready  (hw_bready)
  );

endmodule
