// Receive intake with the header parser, the header queue and the packet descriptor queue.
module rxr_place_intake
  import rxr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,  // partition reset pin, read by the checks only
  input  logic         scan_en,
  input  logic         init_done,

  // receive stream
  input  logic [511:0] rx_tdata,
  input  logic [127:0] rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic         rx_enable,

  // headers to the hub
  output logic         hh_valid,
  output logic [1:0]   hh_kind,
  output logic [126:0] hh_header,
  input  logic         hh_credit,

  // staging writes
  output logic         store_valid,
  output logic [6:0]   store_index,
  output logic [511:0] store_data,
  input  logic [6:0]   ring_freed,

  // packet descriptors to translation
  input  logic         descriptor_pop,
  output logic         descriptor_valid,
  output logic [6:0]   descriptor_beats,
  output logic [19:0]  descriptor_offset
);

  localparam int RING_BEATS        = 128;
  localparam int HEADER_DEPTH      = 8;
  localparam int DESCRIPTOR_DEPTH  = 32;
  localparam int HUB_HEADER_DEPTH  = 4;
  localparam int HEADER_BITS       = 127;
  localparam int DESCRIPTOR_BITS   = 27;

  // EDGE REGISTERS
  logic         accept;
  logic         ready;              // rx_tready's own copy, which keeps the port flop off the internal loads
  logic         enable_registered;
  logic         credit_registered;
  logic         beat_valid;
  logic         beat_counted;       // beat_valid's own copy for the ready logic
  logic         beat_clk;
  logic [511:0] beat_data;
  logic [127:0] beat_user;
  logic         beat_last;

  assign accept = rx_tvalid & ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_registered <= 1'b0;
      credit_registered <= 1'b0;
      beat_valid        <= 1'b0;
      beat_counted      <= 1'b0;
    end else begin
      enable_registered <= rx_enable;
      credit_registered <= hh_credit;
      beat_valid        <= accept;
      beat_counted      <= accept;
    end
  end

  // Ready alone opens the gate, because the gate is clocked about 200 ps ahead of its 600 registers and can't
  // take rx_tvalid in time. A beat loaded without rx_tvalid is never used, since beat_valid marks those taken.
  rxr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rx_tdata;
    beat_user <= rx_tuser;
    beat_last <= rx_tlast;
  end

  // BEAT FIELDS
  logic       beat_sop;
  logic [2:0] beat_opcode;
  logic [6:0] beat_lines;
  logic       beat_storable;  // data opcode with a legal length
  logic [19:0] beat_offset;

  assign beat_sop = beat_user[TU_SOP];
  assign beat_opcode = beat_user[TU_OPCODE_LO +: 3];
  assign beat_lines = beat_user[TU_LINES_LO +: PKT_LINES_BITS];
  assign beat_offset = beat_user[TU_OFFSET_LO +: LINE_BITS];
  assign beat_storable = beat_opcode == OPCODE_DATA && beat_lines != 7'd0 && beat_lines <= 7'd64;

  // OPEN PACKET
  logic         packet_open;
  logic         packet_storing;
  logic [6:0]   packet_beats;   // saturates at 127
  logic [6:0]   packet_stored;
  logic         header_clk;
  logic [126:0] packet_header;
  logic [6:0]   packet_lines;
  logic [19:0]  packet_offset;

  // The stored header drops the sop bit, so every field sits one bit lower than on rx_tuser.
  assign packet_lines = packet_header[TU_LINES_LO-1 +: PKT_LINES_BITS];
  assign packet_offset = packet_header[TU_OFFSET_LO-1 +: LINE_BITS];

  // BEAT CLASSES
  logic start_beat;
  logic next_beat;
  logic start_store;
  logic next_store;

  // A beat without sop outside a packet is dropped, which also covers the resync after reset.
  assign start_beat = beat_valid & beat_sop;
  assign next_beat = beat_valid & ~beat_sop & packet_open;
  assign start_store = start_beat & beat_storable;
  assign next_store = next_beat & packet_storing & (packet_stored < packet_lines);

  assign store_valid = start_store | next_store;
  assign store_data = beat_data;

  // PACKET ENDS
  logic       close_open;
  logic       close_start;
  logic [6:0] beats_now;
  logic [6:0] stored_now;
  logic [1:0] open_kind;
  logic [1:0] start_kind;

  assign close_open = packet_open & beat_valid & (beat_sop | beat_last);
  assign close_start = start_beat & beat_last;
  assign beats_now = (packet_beats == 7'd127) ? packet_beats : packet_beats + 7'd1;
  assign stored_now = packet_stored + {6'd0, next_store};

  // a sop inside a packet ends it as malformed
  assign open_kind = (~beat_sop & packet_storing & beats_now == packet_lines) ? KIND_DATA : KIND_MALFORMED;

  always_comb begin
    if (beat_storable && beat_lines == 7'd1) begin
      start_kind = KIND_DATA;
    end else if (beat_opcode == OPCODE_CONFIG) begin
      start_kind = KIND_CONFIG;
    end else begin
      start_kind = KIND_MALFORMED;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open    <= 1'b0;
      packet_storing <= 1'b0;
      packet_beats   <= '0;
      packet_stored  <= '0;
    end else if (start_beat) begin
      packet_open    <= ~beat_last;
      packet_storing <= beat_storable;
      packet_beats   <= 7'd1;
      packet_stored  <= {6'd0, beat_storable};
    end else if (next_beat) begin
      packet_open    <= ~beat_last;
      packet_beats   <= beats_now;
      packet_stored  <= stored_now;
    end
  end

  rxr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (start_beat),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    packet_header <= beat_user[127:1];
  end

  // RING
  logic [7:0] occupancy;  // beats in the ring, freed ones leave a cycle late

  always_ff @(posedge clk) begin
    if (reset) begin
      store_index <= '0;
      occupancy   <= '0;
    end else begin
      store_index <= store_index + {6'd0, store_valid};
      occupancy   <= occupancy + {7'd0, store_valid} - {1'b0, ring_freed};
    end
  end

  // HEADER QUEUE
  // A lone header always takes the first port, so each queue entry picks its port by the
  // write pointer alone.
  logic                   push_one;
  logic                   push_two;
  logic [HEADER_BITS+1:0] open_entry;
  logic [HEADER_BITS+1:0] start_entry;
  logic                   header_send;
  logic                   header_waiting;
  logic [HEADER_BITS+1:0] header_head;
  logic [3:0]             header_count;

  assign push_one = close_open | close_start;
  assign push_two = close_open & close_start;
  assign open_entry = {open_kind, packet_header};
  assign start_entry = {start_kind, beat_user[127:1]};

  rxr_place_fifo_dual #(
    .WIDTH        (HEADER_BITS + 2),
    .POINTER_BITS (3)
  ) u_header_queue (
    .clk         (clk),
    .reset       (reset),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  (push_one),
    .first_data  (close_open ? open_entry : start_entry),
    .push_second (push_two),
    .second_data (start_entry),
    .pop         (header_send),
    .head_data   (header_head),
    .not_empty   (header_waiting),
    .count       (header_count)
  );

  // DESCRIPTOR QUEUE
  logic [DESCRIPTOR_BITS-1:0] descriptor_head;
  logic [5:0]                 descriptor_count;
  logic [DESCRIPTOR_BITS-1:0] open_descriptor;
  logic [DESCRIPTOR_BITS-1:0] start_descriptor;

  assign open_descriptor = {stored_now, packet_offset};
  assign start_descriptor = {6'd0, start_store, beat_offset};

  rxr_place_fifo_dual #(
    .WIDTH        (DESCRIPTOR_BITS),
    .POINTER_BITS (5)
  ) u_descriptor_queue (
    .clk         (clk),
    .reset       (reset),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  (push_one),
    .first_data  (close_open ? open_descriptor : start_descriptor),
    .push_second (push_two),
    .second_data (start_descriptor),
    .pop         (descriptor_pop),
    .head_data   (descriptor_head),
    .not_empty   (descriptor_valid),
    .count       (descriptor_count)
  );

  assign descriptor_beats = descriptor_head[26:20];
  assign descriptor_offset = descriptor_head[19:0];

  // HEADER OUTPUT
  logic [2:0] header_credits;
  logic       output_clk;

  assign header_send = header_waiting & (header_credits != 3'd0 | credit_registered);

  always_ff @(posedge clk) begin
    if (reset) begin
      header_credits <= 3'(HUB_HEADER_DEPTH);
      hh_valid       <= 1'b0;
    end else begin
      header_credits <= header_credits + {2'd0, credit_registered} - {2'd0, header_send};
      hh_valid       <= header_send;
    end
  end

  rxr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (header_send),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      hh_kind <= KIND_DATA;
    end else begin
      hh_kind <= header_head[HEADER_BITS+1:HEADER_BITS];
    end
  end

  always_ff @(posedge output_clk) begin
    hh_header <= header_head[HEADER_BITS-1:0];
  end

  // READY
  // Ready leaves a flop, so it covers the beat in the edge register, the beat that may arrive
  // now and the one after it. Each is taken as stored and as closing two packets, which
  // keeps the parser's decode out of this path.
  logic [8:0] ring_need;
  logic [4:0] header_need;
  logic [6:0] descriptor_need;
  logic       room;

  assign ring_need = {1'b0, occupancy} + {8'd0, beat_counted} + {8'd0, ready} + 9'd1;
  assign header_need = {1'b0, header_count} + {3'd0, beat_counted, 1'b0} + {3'd0, ready, 1'b0} + 5'd2;
  assign descriptor_need = {1'b0, descriptor_count} + {5'd0, beat_counted, 1'b0} + {5'd0, ready, 1'b0} + 7'd2;
  assign room = init_done & enable_registered & (ring_need <= 9'(RING_BEATS)) & (header_need <= 5'(HEADER_DEPTH)) & (descriptor_need <= 7'(DESCRIPTOR_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready     <= 1'b0;
      rx_tready <= 1'b0;
    end else begin
      ready     <= room;
      rx_tready <= room;
    end
  end

  // CHECKS
  ring_bound : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) occupancy <= 8'(RING_BEATS));
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) header_credits <= 3'(HUB_HEADER_DEPTH));

endmodule
