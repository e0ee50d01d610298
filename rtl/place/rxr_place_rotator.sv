// Byte rotator to host line alignment and the merge of neighbouring beats.
module rxr_place_rotator (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              read_cycle,

  // slots from the read scheduler
  input  logic              slot_a_valid,
  input  logic              slot_a_flush,
  input  logic              slot_a_first,
  input  logic              slot_a_last,
  input  logic              slot_a_bank,
  input  logic [5:0]        slot_a_rotation,
  input  logic              slot_b_valid,
  input  logic              slot_b_flush,
  input  logic              slot_b_first,
  input  logic              slot_b_last,
  input  logic              slot_b_bank,
  input  logic [5:0]        slot_b_rotation,
  input  logic [1:0][511:0] read_data,

  // host beats
  output logic              beat_valid,
  output logic [511:0]      beat_data,
  output logic [63:0]       beat_strobe,
  output logic              beat_last
);

  // SLOT B HOLD
  // The read data is only good in the even cycle after the read, because the next write
  // scrambles the macro output, so slot B's beat is kept here for the odd cycle.
  logic         held_valid;
  logic         held_flush;
  logic         held_first;
  logic         held_last;
  logic [5:0]   held_rotation;
  logic         held_clk;
  logic [511:0] held_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (!read_cycle) begin
      held_valid <= slot_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_cycle) begin
      held_flush    <= slot_b_flush;
      held_first    <= slot_b_first;
      held_last     <= slot_b_last;
      held_rotation <= slot_b_rotation;
    end
  end

  rxr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (~read_cycle & slot_b_valid & ~slot_b_flush),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= read_data[slot_b_bank];
  end

  // SLOT OF THIS CYCLE
  logic         slot_valid;
  logic         slot_flush;
  logic         slot_first;
  logic         slot_last;
  logic [5:0]   slot_rotation;
  logic [511:0] slot_data;

  assign slot_valid = read_cycle ? held_valid : slot_a_valid;
  assign slot_flush = read_cycle ? held_flush : slot_a_flush;
  assign slot_first = read_cycle ? held_first : slot_a_first;
  assign slot_last = read_cycle ? held_last : slot_a_last;
  assign slot_rotation = read_cycle ? held_rotation : slot_a_rotation;
  assign slot_data = read_cycle ? held_data : read_data[slot_a_bank];

  // ROTATE
  logic [6:0][511:0] stage;

  assign stage[0] = slot_data;

  for (genvar step = 0; step < 6; step++) begin : g_step
    localparam int SHIFT = 8 << step;

    assign stage[step+1] = slot_rotation[step] ? {stage[step][511-SHIFT:0], stage[step][511:512-SHIFT]} : stage[step];
  end

  logic         rotated_valid;
  logic         rotated_flush;
  logic         rotated_first;
  logic         rotated_last;
  logic [5:0]   rotated_rotation;
  logic         rotated_clk;
  logic [511:0] rotated_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotated_flush    <= slot_flush;
    rotated_first    <= slot_first;
    rotated_last     <= slot_last;
    rotated_rotation <= slot_rotation;
  end

  rxr_clock_gate u_rotated_gate (
    .clk         (clk),
    .enable      (slot_valid & ~slot_flush),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated_data <= stage[6];
  end

  // MERGE
  // Bytes at or above the rotation come from this beat, the rest from the beat before it.
  logic         previous_clk;
  logic [511:0] previous_data;
  logic [63:0]  lower;
  logic [63:0]  take_new;
  logic [63:0]  take_old;

  rxr_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (rotated_valid & ~rotated_flush),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_data <= rotated_data;
  end

  assign lower = ~({64{1'b1}} << rotated_rotation);
  assign take_new = ~lower & {64{~rotated_flush}};
  assign take_old = lower & {64{~rotated_first}};

  for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_byte
    assign beat_data[8*byte_index +: 8] = ({8{take_new[byte_index]}} & rotated_data[8*byte_index +: 8])
                                        | ({8{take_old[byte_index]}} & previous_data[8*byte_index +: 8]);
  end

  assign beat_valid = rotated_valid;
  assign beat_strobe = take_new | take_old;
  assign beat_last = rotated_last;

endmodule
