  // READ PHASE HISTORY
  logic [2:0] read_cycle_before = 3'd0;  // bit 0 one cycle ago

  always_ff @(posedge clk) read_cycle_before <= {read_cycle_before[1:0], gold.read_cycle};

  // The flag's history from the start state holds until the first reset has run a few cycles.
  wire settled_19 = settled && cycle >= 8'd8;

  wire flush_loaded_odd = read_cycle_before[0] ? read_cycle_before[2] : read_cycle_before[1];
  wire flush_passed_odd = !read_cycle_before[0] || read_cycle_before[2];

  // SLOT B FLUSH
  // The mutant's flag is the complement after a load in an even cycle and equal again after the odd cycle that
  // follows. Two even cycles in a row come only with a reset, which clears the slot valids, so the complement
  // reaches held_flush and rotated_flush under invalid beats alone.
  always_comb if (settled_19) begin
    assert (gate.slot_b_flush == (read_cycle_before[0] ? gold.slot_b_flush : !gold.slot_b_flush));
    if (flush_loaded_odd || gold.u_rotator.held_valid)
      assert (gold.u_rotator.held_flush == gate.u_rotator.held_flush);
    if (flush_passed_odd || gold.u_rotator.rotated_valid)
      assert (gold.u_rotator.rotated_flush == gate.u_rotator.rotated_flush);
  end

  // BEAT QUEUE AND OUTPUT REGISTER
  // A reset that follows within two cycles opens the queue's gates to beats formed with the differing flag.
  for (genvar i = 0; i < 8; i++) begin : g_beat_entry
    always_comb if (settled_19 && unit_run != 8'd1 && unit_run != 8'd2)
      assert (gold.u_wout.u_beat_queue.entry[i] == gate.u_wout.u_beat_queue.entry[i]);
  end

  always_comb if (settled_19 && unit_run != 8'd2 && unit_run != 8'd3) begin
    assert (gold.w_data == gate.w_data);
    assert (gold.w_strb == gate.w_strb);
    assert (gold.w_last == gate.w_last);
  end
