// Tracker slice: per-message contexts and extent sets, merged once a cycle.
module rxr_slice
  import rxr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  input  logic                      req_valid,
  input  logic                      req_post,
  input  logic [INDEX_BITS-1:0]     req_index,
  input  logic [LINE_BITS-1:0]      req_offset,
  input  logic [PKT_LINES_BITS-1:0] req_lines,
  input  logic [GEN_BITS-1:0]       req_gen,
  input  logic [HANDLE_BITS-1:0]    req_handle,
  output logic                      req_credit,

  output logic                      vd_valid,
  output logic [2:0]                vd_reason,
  output logic [HANDLE_BITS-1:0]    vd_handle,
  output logic                      vd_last,

  output logic                      cr_valid,
  output logic [INDEX_BITS-1:0]     cr_index,
  output logic [GEN_BITS-1:0]       cr_gen,
  output logic [LINE_BITS-1:0]      cr_length,
  output logic [HANDLE_BITS-1:0]    cr_handle,
  output logic [1:0]                cr_status,
  input  logic                      cr_credit
);

  localparam int ENTRIES = 5;
  localparam int WORD    = CTX_COUNT_LO + EXTENTS + SET_BITS;
  localparam int REQUEST = 1 + INDEX_BITS + LINE_BITS + PKT_LINES_BITS + GEN_BITS + HANDLE_BITS;

  // SCAN
  // Chains are stitched in layout, so the RTL ties the outputs low.
  assign scan_out = '0;

  // RESET TREE
  logic       reset_edge;
  logic [1:0] reset_tree;
  logic       reset;

  always_ff @(posedge clk) begin
    reset_edge <= rst_n;
    reset_tree <= {reset_tree[0], reset_edge};
  end

  assign reset = ~reset_tree[1];

  // INPUT REGISTERS
  logic               in_valid;
  logic [REQUEST-1:0] in_request;
  logic               in_record_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid         <= 1'b0;
      in_record_credit <= 1'b0;
    end else begin
      in_valid         <= req_valid;
      in_record_credit <= cr_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_request <= {req_post, req_index, req_offset, req_lines, req_gen, req_handle};
  end

  // STAGE I
  logic                      init_done;
  logic                      issue;
  logic                      head_valid;
  logic [REQUEST-1:0]        head;
  logic                      head_post;
  logic [INDEX_BITS-1:0]     head_index;
  logic [LINE_BITS-1:0]      head_offset;
  logic [PKT_LINES_BITS-1:0] head_lines;
  logic [GEN_BITS-1:0]       head_generation;
  logic [HANDLE_BITS-1:0]    head_handle;

  rxr_slice_queue #(
    .WIDTH (REQUEST)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .init_done  (init_done),
    .push       (in_valid),
    .push_data  (in_request),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head),
    .credit     (req_credit)
  );

  assign {head_post, head_index, head_offset, head_lines, head_generation, head_handle} = head;

  // STAGE A
  logic                  slot_free;
  logic [ENTRIES-1:0]    busy;
  logic                  land;
  logic [ENTRIES-1:0]    land_entry;
  logic                  land_changed;
  logic                  issue_read;
  logic [ENTRIES-1:0]    issue_entry;
  logic [ENTRIES-1:0]    write_choice;
  logic                  memory_enable;
  logic                  memory_write;
  logic [INDEX_BITS-1:0] memory_address;

  rxr_slice_schedule #(
    .ENTRIES (ENTRIES)
  ) u_schedule (
    .clk            (clk),
    .reset          (reset),
    .head_valid     (head_valid),
    .head_index     (head_index),
    .slot_free      (slot_free),
    .busy           (busy),
    .land           (land),
    .land_entry     (land_entry),
    .land_changed   (land_changed),
    .init_done      (init_done),
    .issue          (issue),
    .issue_read     (issue_read),
    .issue_entry    (issue_entry),
    .write_choice   (write_choice),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address)
  );

  // WRITE-BACK BUFFER
  logic [ENTRIES-1:0]    buffer_entry;
  logic [WORD-1:0]       buffer_word;
  logic [WORD-1:0]       land_word;
  logic [SET_BITS+63:0]  write_word;

  rxr_slice_buffer #(
    .ENTRIES (ENTRIES),
    .WORD    (WORD)
  ) u_buffer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .land        (land),
    .land_entry  (land_entry),
    .land_word   (land_word),
    .read_entry  (buffer_entry),
    .read_word   (buffer_word),
    .write_entry (write_choice),
    .memory_word (write_word)
  );

  // STAGE S
  logic [SET_BITS+63:0] read_word;
  logic                 write_ready;

  assign write_ready = ~init_done | (|write_choice);

  rxr_slice_memory u_memory (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .data_ready (write_ready),
    .address    (memory_address),
    .write_word (write_word),
    .read_word  (read_word)
  );

  // STAGES R, M AND W
  logic                   record_push;
  logic                   record_release;
  logic [INDEX_BITS-1:0]  record_index;
  logic [GEN_BITS-1:0]    record_generation;
  logic [LINE_BITS-1:0]   record_length;
  logic [HANDLE_BITS-1:0] record_handle;
  logic [1:0]             record_status;

  rxr_slice_pipeline #(
    .ENTRIES (ENTRIES),
    .WORD    (WORD)
  ) u_pipeline (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_read        (issue_read),
    .issue_entry       (issue_entry),
    .issue_post        (head_post),
    .issue_index       (head_index),
    .issue_offset      (head_offset),
    .issue_lines       (head_lines),
    .issue_generation  (head_generation),
    .issue_handle      (head_handle),
    .memory_context    (read_word[CTX_COUNT_LO+4:0]),
    .memory_set        (read_word[SET_BITS+63 -: SET_BITS]),
    .buffer_entry      (buffer_entry),
    .buffer_word       (buffer_word),
    .busy              (busy),
    .land              (land),
    .land_entry        (land_entry),
    .land_changed      (land_changed),
    .land_word         (land_word),
    .vd_valid          (vd_valid),
    .vd_reason         (vd_reason),
    .vd_handle         (vd_handle),
    .vd_last           (vd_last),
    .record_push       (record_push),
    .record_release    (record_release),
    .record_index      (record_index),
    .record_generation (record_generation),
    .record_length     (record_length),
    .record_handle     (record_handle),
    .record_status     (record_status)
  );

  // COMPLETION QUEUE
  rxr_slice_completion u_completion (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .reserve         (issue),
    .release_slot    (record_release),
    .slot_free       (slot_free),
    .push            (record_push),
    .push_index      (record_index),
    .push_generation (record_generation),
    .push_length     (record_length),
    .push_handle     (record_handle),
    .push_status     (record_status),
    .credit          (in_record_credit),
    .cr_valid        (cr_valid),
    .cr_index        (cr_index),
    .cr_gen          (cr_gen),
    .cr_length       (cr_length),
    .cr_handle       (cr_handle),
    .cr_status       (cr_status)
  );

endmodule
