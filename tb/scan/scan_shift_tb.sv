`timescale 1ns/1ps
`ifndef SCAN_DUT
`define SCAN_DUT rxr_slice
`endif
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int RESET_CYCLES = 4;

  // CLOCK
  // Shift runs at 100 MHz. The netlist carries no delays, so the period only spaces the events.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  // Functional inputs stay open: with scan_en high every flop takes SI, and every clock gate is open.
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // EXPECTATION
  // From the structural trace of the netlist: the flush length, and each chain's flops and inversions.
  int flush = 0;
  int traced_length [CHAINS];
  int traced_inversions [CHAINS];

  task automatic read_expectation(output bit ok);
    string path;
    string word;
    int file;
    int k, length, inversions;
    ok = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains= file given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      return;
    end
    for (int i = 0; i < CHAINS; i++) traced_length[i] = -2;
    if ($fscanf(file, "flush %d\n", flush) != 1 || flush <= 0) begin
      $display("ERROR no flush length in %s", path);
      $fclose(file);
      return;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "chain %d %d %d\n", k, length, inversions) != 3 || k != i) begin
        $display("ERROR line of chain %0d unreadable in %s", i, path);
        $fclose(file);
        return;
      end
      traced_length[k] = length;
      traced_inversions[k] = inversions;
    end
    $fclose(file);
    ok = 1;
  endtask

  // PATTERN
  // Each chain gets its own pattern of flush bits: a leading one that marks its arrival, alternating bits,
  // a walking one, a walking zero and a pseudo-random run. The walking period and the random seed differ from
  // chain to chain, so that two crossed chains cannot pass.
  bit pattern [CHAINS][];

  function automatic void make_patterns(int seed);
    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(seed * 31 + k * 977 + 1);
      int period = 5 + k;
      pattern[k] = new[flush];
      for (int i = 0; i < flush; i++) begin
        if (i == 0) begin
          pattern[k][i] = 1'b1;
        end else if (i < flush / 4) begin
          pattern[k][i] = (i % 2) == 0;
        end else if (i < flush / 2) begin
          pattern[k][i] = (i % period) == 0;
        end else if (i < 3 * flush / 4) begin
          pattern[k][i] = (i % period) != 0;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[k][i] = lfsr[0];
        end
      end
    end
  endfunction

  // Bit that goes into chain k before posedge n of the shift: zeros, the pattern, zeros again.
  function automatic bit stimulus(int k, int n);
    if (n < flush || n >= 2 * flush) return 1'b0;
    return pattern[k][n - flush];
  endfunction

  // SHIFT
  // Sample n is taken after n posedges of the shift, so a chain of L flops gives out stimulus n - L.
  logic observed [CHAINS][];

  task automatic shift();
    int cycles = 3 * flush;
    for (int k = 0; k < CHAINS; k++) observed[k] = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][n] = scan_out[k];
        scan_in[k] = stimulus(k, n);
      end
    end
  endtask

  // CHECK
  // The level at the end of the flush gives the polarity, and the first sample that leaves it gives the length.
  // From there on every sample must equal the stimulus, delayed by the length.
  function automatic int check_chain(int k);
    int length = -1;
    bit polarity;
    int mismatches = 0;
    int checked = 0;
    int errors = 0;
    logic settled = observed[k][flush - 1];
    if ($isunknown(settled)) begin
      $display("ERROR chain %0d: scan_out is %b after %0d flush cycles", k, settled, flush);
      return 1;
    end
    polarity = settled;
    for (int n = flush; n < 3 * flush; n++) begin
      if (observed[k][n] !== settled) begin
        length = n - flush;
        break;
      end
    end
    if (length < 0) begin
      $display("ERROR chain %0d: scan_out stays at %b, the pattern never arrives", k, settled);
      return 1;
    end
    for (int n = length; n < 3 * flush; n++) begin
      bit expected = stimulus(k, n - length) ^ polarity;
      checked++;
      if (observed[k][n] !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          $display("ERROR chain %0d: sample %0d is %b, expected %b", k, n, observed[k][n], expected);
      end
    end

    if (mismatches > 0) errors++;
    if (traced_length[k] < 0) begin
      $display("ERROR chain %0d: the trace found no chain to compare with", k);
      errors++;
    end else if (length != traced_length[k]) begin
      $display("ERROR chain %0d: shifts through %0d flops, the trace counts %0d", k, length, traced_length[k]);
      errors++;
    end
    if (traced_inversions[k] >= 0 && polarity != traced_inversions[k][0]) begin
      $display("ERROR chain %0d: polarity differs from the trace's %0d inversions", k, traced_inversions[k]);
      errors++;
    end
    // Every level passes its chains on unchanged, which the stitch ensures with an inverter on odd chains.
    if (polarity) begin
      $display("ERROR chain %0d: inverts from scan_in to scan_out", k);
      errors++;
    end
    $display("chain %0d %s: length %0d, %s, %0d samples checked, %0d mismatches (trace: %0d flops, %0d inversions)",
             k, errors ? "failed" : "passed", length, polarity ? "inverting" : "non-inverting", checked, mismatches,
             traced_length[k], traced_inversions[k]);
    return errors;
  endfunction

  // RUN
  initial begin
    bit ok;
    int seed;
    int failures;
    seed = 1;
    failures = 0;
    void'($value$plusargs("seed=%d", seed));
    read_expectation(ok);
    if (!ok) begin
      $error("SCAN SHIFT FAIL: no expectation");
      $finish;
    end
    make_patterns(seed);

    // Functional reset, then shift mode for good
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    shift();

    for (int k = 0; k < CHAINS; k++) failures += check_chain(k) != 0;
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, 3 * flush);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
