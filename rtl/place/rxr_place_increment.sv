// Wide increment built from short carry chains joined by carry select.
module rxr_place_increment #(
  parameter int WIDTH = 52,
  parameter int CHUNK = 13
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] next
);

  localparam int CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

  logic [CHUNKS-1:0] carry;  // into each chunk

  assign carry[0] = 1'b1;

  for (genvar k = 0; k < CHUNKS; k++) begin : g_chunk
    localparam int LOW = k * CHUNK;
    localparam int SIZE = (WIDTH - LOW < CHUNK) ? WIDTH - LOW : CHUNK;

    logic [SIZE-1:0] part;
    logic [SIZE-1:0] part_next;

    assign part = value[LOW +: SIZE];
    assign part_next = part + SIZE'(1);
    assign next[LOW +: SIZE] = carry[k] ? part_next : part;

    if (k + 1 < CHUNKS) begin : g_carry
      assign carry[k+1] = carry[k] & (&part);
    end
  end

endmodule
