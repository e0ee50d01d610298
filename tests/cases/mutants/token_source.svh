  // TOKEN SOURCE
  // The partition's tok_valid register is cleared by its own reset, which leaves rst_n through as many flops as
  // the completion unit's reset, so a token never follows a cycle of reset.
  logic reset_before = 1'b0;

  always_ff @(posedge clk) reset_before <= reset;

  always_comb if (reset_before) assume (!tok_valid);
