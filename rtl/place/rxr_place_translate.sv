// Buffer table with its reset walk, and translation of verdicts into host write jobs.
module rxr_place_translate
  import rxr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,  // partition reset pin, read by the checks only
  input  logic        scan_en,
  output logic        init_done,
  output logic        walk_done,   // init_done's own copy for the logic inside the partition

  // verdict queue head
  input  logic        verdict_valid,
  input  logic [1:0]  verdict_kind,
  input  logic [2:0]  verdict_reason,
  input  logic [7:0]  verdict_handle,
  input  logic        verdict_last,
  input  logic [1:0]  verdict_slice,
  input  logic        verdict_table_write,
  input  logic [84:0] verdict_table_entry,
  output logic        verdict_pop,

  // descriptor queue head
  input  logic        descriptor_valid,
  input  logic [6:0]  descriptor_beats,
  input  logic [19:0] descriptor_offset,
  output logic        descriptor_pop,

  // translated packets to the burst engine
  output logic        job_push,
  output logic        job_skip,
  output logic [6:0]  job_lines,
  output logic [5:0]  job_rotation,
  output logic [6:0]  job_beats,
  output logic [6:0]  job_first_burst,
  output logic        job_second_burst,
  output logic [57:0] job_line_address,
  input  logic        job_taken,

  // accepted packets to retirement
  output logic        packet_push,
  output logic [7:0]  packet_handle,
  output logic        packet_last,
  output logic [1:0]  packet_slice,
  output logic [1:0]  packet_bursts,
  output logic        packet_error,
  input  logic        packet_retired
);

  localparam int JOB_DEPTH    = 8;
  localparam int RETIRE_DEPTH = 64;

  // TABLE WALK
  logic       walk_active;
  logic [7:0] walk_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_index  <= '0;
      init_done   <= 1'b0;
      walk_done   <= 1'b0;
    end else if (walk_active) begin
      walk_index  <= walk_index + 8'd1;
      walk_active <= walk_index != 8'd255;
      init_done   <= walk_index == 8'd255;
      walk_done   <= walk_index == 8'd255;
    end
  end

  // VERDICT STAGE
  // A verdict leaves the queue only with room reserved behind it, so the stages after
  // the table never stall.
  logic       accept;
  logic       skip;
  logic       table_write;
  logic       go;
  logic [3:0] jobs_reserved;
  logic [6:0] packets_reserved;
  logic       taken_registered;
  logic       retired_registered;

  assign accept = verdict_kind == KIND_DATA && verdict_reason == REASON_ACCEPT;
  assign skip = ~accept & (descriptor_beats != 7'd0);
  assign table_write = verdict_kind == KIND_CONFIG && verdict_table_write;
  assign go = verdict_valid & walk_done
            & (~(accept | skip) | (jobs_reserved < 4'(JOB_DEPTH)))
            & (~accept | (packets_reserved < 7'(RETIRE_DEPTH)));
  assign verdict_pop = go;
  assign descriptor_pop = go;

  // Returns are registered first, which frees the room a cycle late but keeps the queue
  // heads of the later units out of this path.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_registered   <= 1'b0;
      retired_registered <= 1'b0;
      jobs_reserved      <= '0;
      packets_reserved   <= '0;
    end else begin
      taken_registered   <= job_taken;
      retired_registered <= packet_retired;
      jobs_reserved      <= jobs_reserved + {3'd0, go & (accept | skip)} - {3'd0, taken_registered};
      packets_reserved   <= packets_reserved + {6'd0, go & accept} - {6'd0, retired_registered};
    end
  end

  // TABLE PORT
  logic        table_enable;
  logic        table_write_enable;
  logic [7:0]  table_address;
  logic        table_data_clk;
  logic [84:0] table_data;
  logic [63:0] entry_address;
  logic [63:0] entry_upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable       <= 1'b0;
      table_write_enable <= 1'b0;
    end else begin
      table_enable       <= walk_active | (go & (accept | table_write));
      table_write_enable <= walk_active | (go & table_write);
    end
  end

  always_ff @(posedge clk) begin
    table_address <= walk_active ? walk_index : verdict_handle;
  end

  rxr_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (walk_active | (go & table_write)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (table_data_clk)
  );

  // the walk writes zeros, which clears every valid bit
  always_ff @(posedge table_data_clk) begin
    table_data <= walk_active ? 85'd0 : verdict_table_entry;
  end

  rxr_sram_256x64 u_table_address (
    .clk   (clk),
    .ce    (table_enable),
    .we    (table_write_enable),
    .addr  (table_address),
    .wdata (table_data[63:0]),
    .rdata (entry_address)
  );

  rxr_sram_256x64 u_table_size (
    .clk   (clk),
    .ce    (table_enable),
    .we    (table_write_enable),
    .addr  (table_address),
    .wdata ({43'd0, table_data[84:64]}),
    .rdata (entry_upper)
  );

  // ACCESS STAGE
  logic        access_valid;
  logic        access_accept;
  logic        access_skip;
  logic [6:0]  access_beats;
  logic [19:0] access_offset;
  logic [7:0]  access_handle;
  logic        access_last;
  logic [1:0]  access_slice;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= go & (accept | skip);
    end
  end

  always_ff @(posedge clk) begin
    access_accept <= accept;
    access_skip   <= skip;
    access_beats  <= descriptor_beats;
    access_offset <= descriptor_offset;
    access_handle <= verdict_handle;
    access_last   <= verdict_last;
    access_slice  <= verdict_slice;
  end

  // LOOKUP STAGE
  logic        lookup_valid;
  logic        lookup_accept;
  logic        lookup_skip;
  logic [6:0]  lookup_beats;
  logic [19:0] lookup_offset;
  logic [7:0]  lookup_handle;
  logic        lookup_last;
  logic [1:0]  lookup_slice;
  logic [19:0] entry_size;
  logic        entry_valid;
  logic        fits;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_accept <= access_accept;
    lookup_skip   <= access_skip;
    lookup_beats  <= access_beats;
    lookup_offset <= access_offset;
    lookup_handle <= access_handle;
    lookup_last   <= access_last;
    lookup_slice  <= access_slice;
  end

  assign entry_size = entry_upper[19:0];
  assign entry_valid = entry_upper[20];
  assign fits = entry_valid && {1'b0, lookup_offset} + {14'd0, lookup_beats} <= {1'b0, entry_size};

  // SUM STAGE
  // The table's read data goes straight into a register, and the sum takes the next cycle.
  logic        sum_valid;
  logic        sum_accept;
  logic        sum_skip;
  logic        sum_drop;
  logic [6:0]  sum_beats;
  logic [19:0] sum_offset;
  logic [7:0]  sum_handle;
  logic        sum_last;
  logic [1:0]  sum_slice;
  logic        sum_clk;
  logic [63:0] sum_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_accept <= lookup_accept;
    sum_skip   <= lookup_skip | (lookup_accept & ~fits);
    sum_drop   <= lookup_accept & ~fits;
    sum_beats  <= lookup_beats;
    sum_offset <= lookup_offset;
    sum_handle <= lookup_handle;
    sum_last   <= lookup_last;
    sum_slice  <= lookup_slice;
  end

  rxr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (lookup_valid & lookup_accept),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_base <= entry_address;
  end

  // SPLIT STAGE
  logic        split_valid;
  logic        split_accept;
  logic        split_skip;
  logic        split_drop;
  logic [6:0]  split_beats;
  logic [7:0]  split_handle;
  logic        split_last;
  logic [1:0]  split_slice;
  logic        split_clk;
  logic        split_carry;
  logic [25:0] split_low;
  logic [37:0] split_high;
  logic [37:0] split_high_next;
  logic [63:0] split_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_accept <= sum_accept;
    split_skip   <= sum_skip;
    split_drop   <= sum_drop;
    split_beats  <= sum_beats;
    split_handle <= sum_handle;
    split_last   <= sum_last;
    split_slice  <= sum_slice;
  end

  // The upper bits take the carry out of the low sum a cycle later, by selecting a
  // precounted increment.
  logic [26:0] sum_low;
  logic [37:0] sum_high_next;

  assign sum_low = {1'b0, sum_base[25:0]} + {1'b0, sum_offset, 6'd0};

  rxr_place_increment #(
    .WIDTH (38),
    .CHUNK (13)
  ) u_high_increment (
    .value (sum_base[63:26]),
    .next  (sum_high_next)
  );

  rxr_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (sum_valid & sum_accept),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_carry     <= sum_low[26];
    split_low       <= sum_low[25:0];
    split_high      <= sum_base[63:26];
    split_high_next <= sum_high_next;
  end

  assign split_address = {split_carry ? split_high_next : split_high, split_low};

  // A misaligned buffer takes one more host beat than the packet has lines.
  logic [6:0] host_beats;
  logic [6:0] page_room;
  logic       crosses;

  assign host_beats = split_beats + {6'd0, split_address[5:0] != 6'd0};
  assign page_room = 7'd64 - {1'b0, split_address[11:6]};
  assign crosses = host_beats > page_room;

  assign job_push = split_valid;
  assign job_skip = split_skip;
  assign job_lines = split_beats;
  assign job_rotation = split_address[5:0];
  assign job_beats = host_beats;
  assign job_first_burst = crosses ? page_room : host_beats;
  assign job_second_burst = crosses;
  assign job_line_address = split_address[63:6];

  assign packet_push = split_valid & split_accept;
  assign packet_handle = split_handle;
  assign packet_last = split_last;
  assign packet_slice = split_slice;
  assign packet_bursts = split_drop ? 2'd0 : (crosses ? 2'd2 : 2'd1);
  assign packet_error = split_drop;

  // CHECKS
  descriptor_in_order : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) verdict_valid |-> descriptor_valid);
  configuration_has_no_payload : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) verdict_valid && verdict_kind == KIND_CONFIG |-> descriptor_beats == 7'd0);
  accepted_has_payload : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) verdict_valid && accept |-> descriptor_beats != 7'd0);
  job_reservation : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) jobs_reserved <= 4'(JOB_DEPTH));
  packet_reservation : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) packets_reserved <= 7'(RETIRE_DEPTH));

endmodule
