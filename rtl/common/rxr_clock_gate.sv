// Clock gate wrapper around the kit's integrated clock gate.
module rxr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,        // active high, from the local reset tree
  output logic gated_clk
);

  // Keep the gate open during reset so that gated registers see their synchronous reset
  logic open_gate;
  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
