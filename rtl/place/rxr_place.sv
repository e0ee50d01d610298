// Placement partition: receive intake, staging, translation and host writes.
module rxr_place (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // receive stream
  input  logic [511:0] rx_tdata,
  input  logic [127:0] rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // headers to the hub
  output logic         hh_valid,
  output logic [1:0]   hh_kind,
  output logic [126:0] hh_header,
  input  logic         hh_credit,

  // verdicts from the hub
  input  logic         pv_valid,
  input  logic [1:0]   pv_kind,
  input  logic [2:0]   pv_reason,
  input  logic [7:0]   pv_handle,
  input  logic         pv_last,
  input  logic [1:0]   pv_slice,
  input  logic         pv_tbl_we,
  input  logic [84:0]  pv_tbl_entry,
  output logic         pv_credit,

  // host write address
  output logic         aw_valid,
  output logic [63:0]  aw_addr,
  output logic [7:0]   aw_len,
  input  logic         aw_credit,

  // host write data
  output logic         w_valid,
  output logic [511:0] w_data,
  output logic [63:0]  w_strb,
  output logic         w_last,
  input  logic         w_credit,

  // host write response
  input  logic         b_valid,
  input  logic [1:0]   b_resp,

  // completion tokens
  output logic         tok_valid,
  output logic [1:0]   tok_slice,
  output logic         tok_error,

  output logic         init_done,
  input  logic         rx_enable
);

  // RESET TREE
  // One edge register and two more stages, the same depth as every partition, with one
  // final copy per unit.
  logic reset_edge_n;
  logic reset_middle_n;
  logic reset_intake;
  logic reset_staging;
  logic reset_reader;
  logic reset_rotator;
  logic reset_output;
  logic reset_burst;
  logic reset_translate;
  logic reset_verdict;
  logic reset_retire;

  always_ff @(posedge clk) begin
    reset_edge_n    <= rst_n;
    reset_middle_n  <= reset_edge_n;
    reset_intake    <= ~reset_middle_n;
    reset_staging   <= ~reset_middle_n;
    reset_reader    <= ~reset_middle_n;
    reset_rotator   <= ~reset_middle_n;
    reset_output    <= ~reset_middle_n;
    reset_burst     <= ~reset_middle_n;
    reset_translate <= ~reset_middle_n;
    reset_verdict   <= ~reset_middle_n;
    reset_retire    <= ~reset_middle_n;
  end

  // Scan chains are stitched in layout.
  assign scan_out = 8'd0;

  // STAGING PHASE
  logic read_cycle;  // odd cycle, the staging macros read

  always_ff @(posedge clk) begin
    if (reset_staging) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= ~read_cycle;
    end
  end

  // INTAKE
  logic         walk_done;
  logic         store_valid;
  logic [6:0]   store_index;
  logic [511:0] store_data;
  logic [6:0]   ring_freed;
  logic         descriptor_pop;
  logic         descriptor_valid;
  logic [6:0]   descriptor_beats;
  logic [19:0]  descriptor_offset;

  rxr_place_intake u_intake (
    .clk               (clk),
    .reset             (reset_intake),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init_done         (walk_done),
    .rx_tdata          (rx_tdata),
    .rx_tuser          (rx_tuser),
    .rx_tlast          (rx_tlast),
    .rx_tvalid         (rx_tvalid),
    .rx_tready         (rx_tready),
    .rx_enable         (rx_enable),
    .hh_valid          (hh_valid),
    .hh_kind           (hh_kind),
    .hh_header         (hh_header),
    .hh_credit         (hh_credit),
    .store_valid       (store_valid),
    .store_index       (store_index),
    .store_data        (store_data),
    .ring_freed        (ring_freed),
    .descriptor_pop    (descriptor_pop),
    .descriptor_valid  (descriptor_valid),
    .descriptor_beats  (descriptor_beats),
    .descriptor_offset (descriptor_offset)
  );

  // STAGING BUFFER
  logic [1:0]        read_enable;
  logic [1:0][5:0]   read_address;
  logic [1:0][511:0] read_data;

  rxr_place_staging u_staging (
    .clk          (clk),
    .reset        (reset_staging),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_cycle   (read_cycle),
    .store_valid  (store_valid),
    .store_index  (store_index),
    .store_data   (store_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // VERDICTS
  logic        verdict_pop;
  logic        verdict_valid;
  logic [1:0]  verdict_kind;
  logic [2:0]  verdict_reason;
  logic [7:0]  verdict_handle;
  logic        verdict_last;
  logic [1:0]  verdict_slice;
  logic        verdict_table_write;
  logic [84:0] verdict_table_entry;

  rxr_place_verdict u_verdict (
    .clk                 (clk),
    .reset               (reset_verdict),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .init_done           (walk_done),
    .pv_valid            (pv_valid),
    .pv_kind             (pv_kind),
    .pv_reason           (pv_reason),
    .pv_handle           (pv_handle),
    .pv_last             (pv_last),
    .pv_slice            (pv_slice),
    .pv_tbl_we           (pv_tbl_we),
    .pv_tbl_entry        (pv_tbl_entry),
    .pv_credit           (pv_credit),
    .verdict_pop         (verdict_pop),
    .verdict_valid       (verdict_valid),
    .verdict_kind        (verdict_kind),
    .verdict_reason      (verdict_reason),
    .verdict_handle      (verdict_handle),
    .verdict_last        (verdict_last),
    .verdict_slice       (verdict_slice),
    .verdict_table_write (verdict_table_write),
    .verdict_table_entry (verdict_table_entry)
  );

  // TRANSLATION
  logic        translated_push;
  logic        translated_skip;
  logic [6:0]  translated_lines;
  logic [5:0]  translated_rotation;
  logic [6:0]  translated_beats;
  logic [6:0]  translated_first_burst;
  logic        translated_second_burst;
  logic [57:0] translated_line_address;
  logic        translated_taken;
  logic        packet_push;
  logic [7:0]  packet_handle;
  logic        packet_last;
  logic [1:0]  packet_slice;
  logic [1:0]  packet_bursts;
  logic        packet_error;
  logic        packet_retired;

  rxr_place_translate u_translate (
    .clk                 (clk),
    .reset               (reset_translate),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .walk_done           (walk_done),
    .verdict_valid       (verdict_valid),
    .verdict_kind        (verdict_kind),
    .verdict_reason      (verdict_reason),
    .verdict_handle      (verdict_handle),
    .verdict_last        (verdict_last),
    .verdict_slice       (verdict_slice),
    .verdict_table_write (verdict_table_write),
    .verdict_table_entry (verdict_table_entry),
    .verdict_pop         (verdict_pop),
    .descriptor_valid    (descriptor_valid),
    .descriptor_beats    (descriptor_beats),
    .descriptor_offset   (descriptor_offset),
    .descriptor_pop      (descriptor_pop),
    .job_push            (translated_push),
    .job_skip            (translated_skip),
    .job_lines           (translated_lines),
    .job_rotation        (translated_rotation),
    .job_beats           (translated_beats),
    .job_first_burst     (translated_first_burst),
    .job_second_burst    (translated_second_burst),
    .job_line_address    (translated_line_address),
    .job_taken           (translated_taken),
    .packet_push         (packet_push),
    .packet_handle       (packet_handle),
    .packet_last         (packet_last),
    .packet_slice        (packet_slice),
    .packet_bursts       (packet_bursts),
    .packet_error        (packet_error),
    .packet_retired      (packet_retired)
  );

  // BURST ENGINE
  logic       job_push;
  logic       job_skip;
  logic [6:0] job_lines;
  logic [5:0] job_rotation;
  logic [6:0] job_beats;
  logic [6:0] job_first_burst;
  logic [3:0] job_count;

  rxr_place_burst u_burst (
    .clk                 (clk),
    .reset               (reset_burst),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .packet_push         (translated_push),
    .packet_skip         (translated_skip),
    .packet_lines        (translated_lines),
    .packet_rotation     (translated_rotation),
    .packet_beats        (translated_beats),
    .packet_first_burst  (translated_first_burst),
    .packet_second_burst (translated_second_burst),
    .packet_line_address (translated_line_address),
    .packet_taken        (translated_taken),
    .job_push            (job_push),
    .job_skip            (job_skip),
    .job_lines           (job_lines),
    .job_rotation        (job_rotation),
    .job_beats           (job_beats),
    .job_first_burst     (job_first_burst),
    .job_count           (job_count),
    .aw_valid            (aw_valid),
    .aw_addr             (aw_addr),
    .aw_len              (aw_len),
    .aw_credit           (aw_credit)
  );

  // READ SCHEDULER
  logic       slot_a_valid;
  logic       slot_a_flush;
  logic       slot_a_first;
  logic       slot_a_last;
  logic       slot_a_bank;
  logic [5:0] slot_a_rotation;
  logic       slot_b_valid;
  logic       slot_b_flush;
  logic       slot_b_first;
  logic       slot_b_last;
  logic       slot_b_bank;
  logic [5:0] slot_b_rotation;
  logic       beat_sent;

  rxr_place_reader u_reader (
    .clk             (clk),
    .reset           (reset_reader),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_cycle      (read_cycle),
    .job_push        (job_push),
    .job_skip        (job_skip),
    .job_lines       (job_lines),
    .job_rotation    (job_rotation),
    .job_beats       (job_beats),
    .job_first_burst (job_first_burst),
    .job_count       (job_count),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .ring_freed      (ring_freed),
    .slot_a_valid    (slot_a_valid),
    .slot_a_flush    (slot_a_flush),
    .slot_a_first    (slot_a_first),
    .slot_a_last     (slot_a_last),
    .slot_a_bank     (slot_a_bank),
    .slot_a_rotation (slot_a_rotation),
    .slot_b_valid    (slot_b_valid),
    .slot_b_flush    (slot_b_flush),
    .slot_b_first    (slot_b_first),
    .slot_b_last     (slot_b_last),
    .slot_b_bank     (slot_b_bank),
    .slot_b_rotation (slot_b_rotation),
    .beat_sent       (beat_sent)
  );

  // ROTATOR
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [63:0]  beat_strobe;
  logic         beat_last;

  rxr_place_rotator u_rotator (
    .clk             (clk),
    .reset           (reset_rotator),
    .scan_en         (scan_en),
    .read_cycle      (read_cycle),
    .slot_a_valid    (slot_a_valid),
    .slot_a_flush    (slot_a_flush),
    .slot_a_first    (slot_a_first),
    .slot_a_last     (slot_a_last),
    .slot_a_bank     (slot_a_bank),
    .slot_a_rotation (slot_a_rotation),
    .slot_b_valid    (slot_b_valid),
    .slot_b_flush    (slot_b_flush),
    .slot_b_first    (slot_b_first),
    .slot_b_last     (slot_b_last),
    .slot_b_bank     (slot_b_bank),
    .slot_b_rotation (slot_b_rotation),
    .read_data       (read_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_strobe     (beat_strobe),
    .beat_last       (beat_last)
  );

  // WRITE DATA OUTPUT
  rxr_place_wout u_wout (
    .clk         (clk),
    .reset       (reset_output),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_strobe (beat_strobe),
    .beat_last   (beat_last),
    .beat_sent   (beat_sent),
    .w_valid     (w_valid),
    .w_data      (w_data),
    .w_strb      (w_strb),
    .w_last      (w_last),
    .w_credit    (w_credit)
  );

  // RETIREMENT
  rxr_place_retire u_retire (
    .clk            (clk),
    .reset          (reset_retire),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .packet_push    (packet_push),
    .packet_handle  (packet_handle),
    .packet_last    (packet_last),
    .packet_slice   (packet_slice),
    .packet_bursts  (packet_bursts),
    .packet_error   (packet_error),
    .packet_retired (packet_retired),
    .b_valid        (b_valid),
    .b_resp         (b_resp),
    .tok_valid      (tok_valid),
    .tok_slice      (tok_slice),
    .tok_error      (tok_error)
  );

endmodule
