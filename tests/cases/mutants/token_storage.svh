  // TOKEN EDGE
  // The mutant loads tok_valid in the first cycle of a reset alone, since no token follows a cycle of reset.
  always_comb if (low_run != 8'd1) assert (gold.token_valid == gate.token_valid);
  always_comb assert (reset_before == (low_run != 8'd0));

  // TOKEN QUEUES
  // That load pushes into entry 0 of one queue while the reset holds it empty, and the next push overwrites it.
  for (genvar s = 0; s < 4; s++) begin : g_token_queue
    for (genvar i = 0; i < 20; i++) begin : g_entry
      always_comb if (i != 0 || gold.g_slice[s].u_token_fifo.count != '0 || gold.g_slice[s].u_token_fifo.write_pointer != '0)
        assert (gold.g_slice[s].u_token_fifo.storage[i] == gate.g_slice[s].u_token_fifo.storage[i]);
    end
  end
