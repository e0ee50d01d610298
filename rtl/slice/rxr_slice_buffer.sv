// Write-back buffer of the slice: merged words waiting for the memory, searched by forwarding.
module rxr_slice_buffer
  import rxr_pkg::*;
#(
  parameter int ENTRIES = 5,
  parameter int WORD    = CTX_COUNT_LO + EXTENTS + SET_BITS
)(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // result landing from stage W
  input  logic                      land,
  input  logic [ENTRIES-1:0]        land_entry,
  input  logic [WORD-1:0]           land_word,

  // forwarding read for stage R
  input  logic [ENTRIES-1:0]        read_entry,
  output logic [WORD-1:0]           read_word,

  // write-back, zero when no entry is chosen
  input  logic [ENTRIES-1:0]        write_entry,
  output logic [SET_BITS+63:0]      memory_word
);

  // ENTRIES
  logic [WORD-1:0] entry [ENTRIES];

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clk;

    rxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (land & land_entry[k]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    logic [WORD-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= land_word;
    end

    assign entry[k] = entry_data;
  end

  // FORWARDING READ
  always_comb begin
    read_word = '0;

    for (int k = 0; k < ENTRIES; k++) begin
      read_word = read_word | ({WORD{read_entry[k]}} & entry[k]);
    end
  end

  // WRITE-BACK WORD
  logic [WORD-1:0]    write_word;
  logic [EXTENTS:0]   write_valid;   // thermometer with a zero above it
  logic [4:0]         write_count;

  always_comb begin
    write_word = '0;

    for (int k = 0; k < ENTRIES; k++) begin
      write_word = write_word | ({WORD{write_entry[k]}} & entry[k]);
    end
  end

  assign write_valid = {1'b0, write_word[CTX_COUNT_LO +: EXTENTS]};

  // The count is stored in binary and kept as a thermometer everywhere else, so
  // only this path converts it.
  always_comb begin
    write_count = '0;

    for (int n = 1; n <= EXTENTS; n++) begin
      if (write_valid[n-1] && !write_valid[n]) begin
        write_count = write_count | 5'(n);
      end
    end
  end

  assign memory_word = {write_word[WORD-1 -: SET_BITS], 1'b0, write_count, write_word[CTX_COUNT_LO-1:0]};

endmodule
