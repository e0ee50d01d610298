// Context and extent-set memories of the slice with their input registers.
module rxr_slice_memory
  import rxr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  write,
  input  logic                  data_ready,     // a write word is waiting, known before the issue
  input  logic [INDEX_BITS-1:0] address,
  input  logic [SET_BITS+63:0]  write_word,
  output logic [SET_BITS+63:0]  read_word
);

  localparam int SET_MACROS = SET_BITS / 128;

  // INPUT REGISTERS
  // These sit beside the macros, so the access cycle carries only the wire to the pins.
  logic                  macro_enable;
  logic                  macro_write;
  logic [INDEX_BITS-1:0] macro_address;
  logic [SET_BITS+63:0]  macro_data;
  logic                  data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_write   <= write;
    macro_address <= address;
  end

  // The data register loads whenever a write word is waiting, not only when the
  // write is issued, so its clock gate does not wait for the issue decision.
  rxr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_ready),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    macro_data <= write_word;
  end

  // CONTEXT
  rxr_sram_256x64 u_context (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (macro_data[63:0]),
    .rdata (read_word[63:0])
  );

  // EXTENT SET
  for (genvar m = 0; m < SET_MACROS; m++) begin : g_set
    rxr_sram_256x128 u_set (
      .clk   (clk),
      .ce    (macro_enable),
      .we    (macro_write),
      .addr  (macro_address),
      .wdata (macro_data[64 + m*128 +: 128]),
      .rdata (read_word[64 + m*128 +: 128])
    );
  end

endmodule
