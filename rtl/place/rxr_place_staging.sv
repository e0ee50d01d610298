// Staging ring of four single-port macros, written on even cycles and read on odd cycles.
module rxr_place_staging (
  input  logic              clk,
  input  logic              reset,
  input  logic              rst_n,  // partition reset pin, read by the checks only
  input  logic              scan_en,
  input  logic              read_cycle,
  input  logic              store_valid,
  input  logic [6:0]        store_index,
  input  logic [511:0]      store_data,
  input  logic [1:0]        read_enable,
  input  logic [1:0][5:0]   read_address,
  output logic [1:0][511:0] read_data
);

  // Even beats live in bank 0 and odd beats in bank 1, each bank a pair of macros with its
  // own address, so a pair that the stream leaves half filled is written one half at a time.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         load;
    logic         pending;
    logic         hold_clk;
    logic [511:0] hold_data;
    logic [5:0]   hold_address;
    logic         macro_enable;
    logic [5:0]   macro_address;

    assign load = store_valid & (store_index[0] == 1'(bank));

    // PAIR REGISTER
    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= 1'b0;
      end else begin
        pending <= load | (pending & read_cycle);
      end
    end

    rxr_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data    <= store_data;
      hold_address <= store_index[6:1];
    end

    // MACROS
    assign macro_enable = read_cycle ? read_enable[bank] : pending;
    assign macro_address = read_cycle ? read_address[bank] : hold_address;

    for (genvar half = 0; half < 2; half++) begin : g_half
      rxr_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (macro_enable),
        .we    (~read_cycle),
        .addr  (macro_address),
        .wdata (hold_data[256*half +: 256]),
        .rdata (read_data[bank][256*half +: 256])
      );
    end

    // CHECKS
    no_lost_beat : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) load && pending |-> !read_cycle);
  end

endmodule
