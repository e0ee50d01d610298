// Message post intake: edge register, skid queue and slice hash.
module rxr_top_post_intake
  import rxr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        system_ready,   // slices credited and buffer table walked

  // MESSAGE POST PORT
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] msg_data,       // bits 127:46 are reserved
  // verilator lint_on UNUSEDSIGNAL
  input  logic         msg_valid,
  output logic         msg_ready,

  // TOWARD THE HUB
  output logic                   post_valid,
  output logic [1:0]             post_slice,
  output logic [INDEX_BITS-1:0]  post_index,
  output logic [LINE_BITS-1:0]   post_length,
  output logic [GEN_BITS-1:0]    post_gen,
  output logic [HANDLE_BITS-1:0] post_handle,
  input  logic                   post_taken
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 2 + INDEX_BITS + LINE_BITS + GEN_BITS + HANDLE_BITS;

  // EDGE REGISTER
  logic        edge_valid;
  logic [45:0] edge_fields;   // descriptor bits below the reserved field

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= msg_valid && msg_ready;
    end
  end

  always_ff @(posedge clk) begin
    edge_fields <= msg_data[45:0];
  end

  // SLICE HASH
  logic [9:0] edge_id;
  logic [1:0] edge_slice;

  assign edge_id = edge_fields[9:0];
  assign edge_slice = edge_id[1:0] ^ edge_id[3:2] ^ edge_id[5:4] ^ edge_id[7:6] ^ edge_id[9:8];

  // SKID QUEUE
  logic [WIDTH-1:0] push_data;
  logic [WIDTH-1:0] head;
  logic [2:0]       count;

  assign push_data = {edge_slice, edge_id[9:2], edge_fields[37:18], edge_fields[45:38], edge_fields[17:10]};

  rxr_top_fifo #(
    .WIDTH           (WIDTH),
    .DEPTH           (DEPTH),
    .GATE_EACH_ENTRY (1'b1)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (edge_valid),
    .push_data (push_data),
    .pop       (post_taken),
    .head      (head),
    .count     (count)
  );

  assign post_valid = (count != '0);
  assign {post_slice, post_index, post_length, post_gen, post_handle} = head;

  // READY
  // Ready counts the queue, the post in the edge register and one more that may be offered while
  // ready is high. It leaves out this cycle's pop to keep the hub's dispatch off its path, which
  // costs the fourth entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      msg_ready <= 1'b0;
    end else begin
      msg_ready <= system_ready && (4'(count) + 4'(edge_valid) + 4'(msg_ready) < 4'(DEPTH));
    end
  end

endmodule
