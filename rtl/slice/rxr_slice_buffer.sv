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

  // COUNT AT LANDING
  // The count is stored in binary and kept as a thermometer everywhere else. It is
  // converted as a word lands, so the write-back path holds only the entry select.
  logic [EXTENTS:0] land_valid;   // thermometer with a zero above it
  logic [4:0]       land_count;

  assign land_valid = {1'b0, land_word[CTX_COUNT_LO +: EXTENTS]};

  always_comb begin
    land_count = '0;

    for (int n = 1; n <= EXTENTS; n++) begin
      if (land_valid[n-1] && !land_valid[n]) begin
        land_count = land_count | 5'(n);
      end
    end
  end

  // ENTRIES
  logic [WORD-1:0] entry       [ENTRIES];
  logic [4:0]      entry_count [ENTRIES];

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic            entry_clk;
    logic [WORD-1:0] entry_data;
    logic [4:0]      entry_total;

    rxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (land & land_entry[k]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= land_word;
      entry_total <= land_count;
    end

    assign entry[k]       = entry_data;
    assign entry_count[k] = entry_total;
  end

  // FORWARDING READ
  always_comb begin
    read_word = '0;

    for (int k = 0; k < ENTRIES; k++) begin
      read_word = read_word | ({WORD{read_entry[k]}} & entry[k]);
    end
  end

  // WRITE-BACK WORD
  always_comb begin
    memory_word = '0;

    for (int k = 0; k < ENTRIES; k++) begin
      memory_word = memory_word | ({(SET_BITS+64){write_entry[k]}} & {entry[k][WORD-1 -: SET_BITS], 1'b0, entry_count[k], entry[k][CTX_COUNT_LO-1:0]});
    end
  end

endmodule
