// Read scheduler, rotator and write data output of the placement partition, with their reset flops and read phase.
module rxr_place_read_path (
  input  logic              clk,
  input  logic              reset_middle,  // the partition's reset_middle_n, inverted
  input  logic              scan_en,

  input  logic              job_push,
  input  logic              job_skip,
  input  logic [6:0]        job_lines,
  input  logic [5:0]        job_rotation,
  input  logic [6:0]        job_beats,
  input  logic [6:0]        job_first_burst,
  output logic [3:0]        job_count,

  output logic [1:0]        read_enable,
  output logic [1:0][5:0]   read_address,
  output logic [6:0]        ring_freed,
  input  logic [1:0][511:0] read_data,

  output logic              w_valid,
  output logic [511:0]      w_data,
  output logic [63:0]       w_strb,
  output logic              w_last,
  input  logic              w_credit
);

  // RESET FLOPS AND READ PHASE
  logic reset_staging;
  logic reset_reader;
  logic reset_rotator;
  logic reset_output;
  logic read_cycle;

  always_ff @(posedge clk) begin
    reset_staging <= reset_middle;
    reset_reader  <= reset_middle;
    reset_rotator <= reset_middle;
    reset_output  <= reset_middle;
  end

  always_ff @(posedge clk) begin
    if (reset_staging) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= ~read_cycle;
    end
  end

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
    .rst_n           (~reset_middle),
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
    .rst_n       (~reset_middle),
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

endmodule
