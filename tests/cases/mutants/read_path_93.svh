  // DEAD WORDS
  // The mutant loads rotated_data under every slot, and it is read only under a valid beat that is no flush. A
  // reset opens every gate, so the first cycles of each reset copy it into previous_data, then the beat queue,
  // then w_data, and load equal words after that.
  always_comb if ((gold.u_rotator.rotated_valid && !gold.u_rotator.rotated_flush) || unit_run >= 8'd1)
    assert (gold.u_rotator.rotated_data == gate.u_rotator.rotated_data);
  always_comb if (unit_run >= 8'd2 || (settled && unit_run != 8'd1))
    assert (gold.u_rotator.previous_data == gate.u_rotator.previous_data);

  for (genvar i = 0; i < 8; i++) begin : g_beat_entry
    always_comb assert (gold.u_wout.u_beat_queue.entry[i][576:512] == gate.u_wout.u_beat_queue.entry[i][576:512]);
    always_comb if (unit_run >= 8'd3 || (settled && unit_run != 8'd1 && unit_run != 8'd2))
      assert (gold.u_wout.u_beat_queue.entry[i] == gate.u_wout.u_beat_queue.entry[i]);
  end

  always_comb if (unit_run >= 8'd4 || (settled && unit_run != 8'd2 && unit_run != 8'd3))
    assert (gold.w_data == gate.w_data);
