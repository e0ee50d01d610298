// Burst engine that splits each translated packet at 4 KB and sends its write addresses.
module rxr_place_burst
  import rxr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,  // partition reset pin, read by the checks only
  input  logic        scan_en,

  // translated packets
  input  logic        packet_push,
  input  logic        packet_skip,
  input  logic [6:0]  packet_lines,
  input  logic [5:0]  packet_rotation,
  input  logic [6:0]  packet_beats,
  input  logic [6:0]  packet_first_burst,
  input  logic        packet_second_burst,
  input  logic [57:0] packet_line_address,
  output logic        packet_taken,

  // jobs to the read scheduler
  output logic        job_push,
  output logic        job_skip,
  output logic [6:0]  job_lines,
  output logic [5:0]  job_rotation,
  output logic [6:0]  job_beats,
  output logic [6:0]  job_first_burst,
  input  logic [3:0]  job_count,

  // host write address
  output logic        aw_valid,
  output logic [63:0] aw_addr,
  output logic [7:0]  aw_len,
  input  logic        aw_credit
);

  localparam int PACKET_BITS = 87;
  localparam int JOB_DEPTH   = 8;

  // PACKET QUEUE
  logic                   head_valid;
  logic [PACKET_BITS-1:0] head;
  logic                   head_second_burst;
  logic [57:0]            head_line_address;

  rxr_place_fifo #(
    .WIDTH        (PACKET_BITS),
    .POINTER_BITS (3)
  ) u_packet_queue (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (packet_push),
    .push_data ({packet_skip, packet_lines, packet_rotation, packet_beats, packet_first_burst,
                 packet_second_burst, packet_line_address}),
    .pop       (packet_taken),
    .head_data (head),
    .not_empty (head_valid),
    .count     ()
  );

  assign {job_skip, job_lines, job_rotation, job_beats, job_first_burst, head_second_burst, head_line_address} = head;

  // ADDRESS CREDITS
  logic       credit_registered;
  logic [2:0] credits;
  logic       address_room;

  assign address_room = credits != 3'd0 | credit_registered;

  // BURSTS
  // A packet that crosses a 4 KB boundary waits one cycle between its bursts, while the
  // next page number is counted from a copy of the first burst's page, which keeps the
  // aw_addr flops for the port alone.
  logic        second_phase;
  logic        page_wait;
  logic [51:0] first_page;
  logic [51:0] page_next;
  logic [51:0] next_page;
  logic [6:0]  second_length;  // beats of the second burst, less one
  logic        act;
  logic send_first;
  logic send_second;
  logic send;

  assign act = head_valid & (job_count < 4'(JOB_DEPTH));
  assign send_first = act & ~job_skip & ~second_phase & address_room;
  assign send_second = act & second_phase & ~page_wait & address_room;
  assign send = send_first | send_second;
  assign packet_taken = (act & job_skip) | (send_first & ~head_second_burst) | send_second;
  assign job_push = packet_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_registered <= 1'b0;
      credits           <= 3'(TOP_AW_DEPTH);
      second_phase      <= 1'b0;
      page_wait         <= 1'b0;
      aw_valid          <= 1'b0;
    end else begin
      credit_registered <= aw_credit;
      credits           <= credits + {2'd0, credit_registered} - {2'd0, send};
      second_phase      <= second_phase ? ~send_second : (send_first & head_second_burst);
      page_wait         <= send_first & head_second_burst;
      aw_valid          <= send;
    end
  end

  // ADDRESS REGISTER
  logic output_clk;

  rxr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  logic page_clk;

  rxr_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (page_wait),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (page_clk)
  );

  rxr_place_increment #(
    .WIDTH (52),
    .CHUNK (13)
  ) u_page_increment (
    .value (first_page),
    .next  (page_next)
  );

  always_ff @(posedge page_clk) begin
    next_page     <= page_next;
    second_length <= job_beats - job_first_burst - 7'd1;
  end

  always_ff @(posedge output_clk) begin
    aw_addr <= second_phase ? {next_page, 12'd0} : {head_line_address, 6'd0};
  end

  always_ff @(posedge output_clk) begin
    first_page <= head_line_address[57:6];
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      aw_len <= '0;
    end else begin
      aw_len <= second_phase ? {1'b0, second_length} : {1'b0, job_first_burst - 7'd1};
    end
  end

  // CHECKS
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) credits <= 3'(TOP_AW_DEPTH));
  never_crosses : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) send_first |-> {1'b0, head_line_address[5:0]} + job_first_burst <= 7'd64);

endmodule
