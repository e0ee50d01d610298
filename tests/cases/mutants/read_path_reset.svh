  // UNIT RESET
  // The units' reset flops follow the inverted reset_middle a cycle later. unit_run counts the cycles for which
  // they have been high. A run shorter than the specification's reset ends only in the cycles of the reset
  // tree's start state, and leaves the state unsettled until a later reset has been high for four cycles.
  logic [7:0] unit_run = 8'd0;
  logic       middle_before = 1'b0;
  logic       unsettled = 1'b0;

  wire short_end = !gold.reset_rotator && unit_run != 8'd0 && unit_run < 8'd16;
  wire settled = !unsettled && !short_end;

  always_ff @(posedge clk) begin
    unit_run      <= low_run;
    middle_before <= reset_middle;
    unsettled     <= (unsettled || short_end) && !(gold.reset_rotator && unit_run >= 8'd3);
  end

  always_comb if (cycle >= 8'd1) begin
    assert (gold.reset_staging == middle_before);
    assert (gold.reset_reader == middle_before);
    assert (gold.reset_rotator == middle_before);
    assert (gold.reset_output == middle_before);
  end

  always_comb if (cycle >= 8'd8) assert (settled);
