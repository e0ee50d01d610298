`timescale 1ns/1ps
module tb_place;
  import rxr_tb_pkg::prng;
  import rxr_tb_pkg::payload;
  import rxr_tb_pkg::slice_of;
  import rxr_tb_pkg::id_in_slice;

  // CLOCK
  real period_ns = 0.952;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CREDITS AND LIMITS
  localparam int HEADER_CREDITS  = 4;
  localparam int VERDICT_CREDITS = 8;
  localparam int AW_CREDITS      = 4;
  localparam int W_CREDITS       = 8;
  localparam int WALK_CYCLES     = 256;
  localparam int RESET_CYCLES    = 20;
  localparam int RESET_ACTED     = 9;    // samples of rst_n low before outputs are judged
  localparam int ERROR_LIMIT     = 10;
  localparam int KIND_DATA       = 0;
  localparam int KIND_CONFIG     = 1;
  localparam int KIND_MALFORMED  = 2;
  localparam int REPLAY_CYCLES   = 1500;
  localparam int REPLAY_ROUNDS   = 6;
  localparam int SLICE_TURN      = 7;    // slice issue to verdict, 10 cycles header register to verdict register

  // TOP MODEL LIMITS
  localparam int SLICES           = 4;
  localparam int REQUEST_CREDITS  = 12;   // per slice
  localparam int VERDICT_SLOTS    = 24;   // per slice verdict FIFO
  localparam int ORDER_DEPTH      = 64;
  localparam int TARGET_CONFIG    = 4;
  localparam int TARGET_MALFORMED = 5;
  localparam int CREDIT_TURN      = 3;    // slice issue to the credit counted in the hub, not specified

  // The configuration decoder's intake has no specified depth, so the bench takes four, the size of the
  // response queue behind it. Response credits are left out, as the completion stream lies outside the
  // partition.
  localparam int CONFIG_SLOTS     = 4;

  // DUT
  logic         rst_n = 1'b0;
  logic [511:0] rx_tdata = '0;
  logic [127:0] rx_tuser = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic         rx_enable = 1'b0;
  logic         hh_credit = 1'b0;
  logic         pv_valid = 1'b0;
  logic [1:0]   pv_kind = '0;
  logic [2:0]   pv_reason = '0;
  logic [7:0]   pv_handle = '0;
  logic         pv_last = 1'b0;
  logic [1:0]   pv_slice = '0;
  logic         pv_tbl_we = 1'b0;
  logic [84:0]  pv_tbl_entry = '0;
  logic         aw_credit = 1'b0;
  logic         w_credit = 1'b0;
  logic         b_valid = 1'b0;
  logic [1:0]   b_resp = '0;

  logic [7:0]   scan_out;
  logic         rx_tready;
  logic         hh_valid;
  logic [1:0]   hh_kind;
  logic [126:0] hh_header;
  logic         pv_credit;
  logic         aw_valid;
  logic [63:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         w_valid;
  logic [511:0] w_data;
  logic [63:0]  w_strb;
  logic         w_last;
  logic         tok_valid;
  logic [1:0]   tok_slice;
  logic         tok_error;
  logic         init_done;

  rxr_place dut (
    .scan_en (1'b0),
    .scan_in (8'd0),
    .*
  );

  // BENCH RECORDS
  class verdict_plan;
    int reason;     // 0 accept, 1 to 4 a slice's drop
    int handle;
    bit complete;   // pv_last
    int slice;
    int response;   // hw response of the packet's first burst
  endclass

  class rx_beat;
    logic [511:0] data;
    logic [127:0] user;
    bit last;
    verdict_plan plan;
  endclass

  class rx_packet;
    int kind;
    logic [127:0] user;
    logic [511:0] data[$];
    verdict_plan plan;
    int target;               // slice, TARGET_CONFIG or TARGET_MALFORMED
    int turn;                 // cycles from slice issue to verdict
    longint verdict_cycle;
  endclass

  // A post is a request with no packet: it takes a request credit and an issue slot, and has no verdict.
  class slice_model;
    rx_packet requests[$];
    int request_index[$];
    longint request_arrival[$];
    rx_packet verdicts[$];
    longint credit_return[$];
    int credits;
    int outstanding;
    int last_index;
    longint last_issue;
    longint last_verdict;
    longint stall_end;
  endclass

  class write_packet;
    longint serial;
    int handle;
    int lines;
    int shift;
    longint unsigned first_line;
    longint unsigned next_line;   // next line an AW must start at
    longint unsigned stop_line;
    int beats;
    int w_beat;
    int bursts_issued;
    int bursts_answered;
    int first_response;
    logic [511:0] data[$];
  endclass

  class write_burst;
    write_packet packet;
    int beats;
    int received;
    int response;
    longint ready_cycle;
  endclass

  class token_expect;
    longint serial;   // of the completing packet
    int handle;
    int slice;
  endclass

  class live_message;
    int handle;
    int slice;
    int packets_left;
    int error_packet;   // packets_left at the packet with an error response, or -1
    int drop_packet;    // packets_left at the packet dropped in translation, or -1
    int lines_left;
    int next_offset;
  endclass

  // REPLAY RECORDS
  typedef struct packed {
    logic         rx_enable;
    logic         rx_tvalid;
    logic [511:0] rx_tdata;
    logic [127:0] rx_tuser;
    logic         rx_tlast;
    logic         hh_credit;
    logic         pv_valid;
    logic [1:0]   pv_kind;
    logic [2:0]   pv_reason;
    logic [7:0]   pv_handle;
    logic         pv_last;
    logic [1:0]   pv_slice;
    logic         pv_tbl_we;
    logic [84:0]  pv_tbl_entry;
    logic         aw_credit;
    logic         w_credit;
    logic         b_valid;
    logic [1:0]   b_resp;
  } port_inputs;

  typedef struct packed {
    logic         rx_tready;
    logic         init_done;
    logic         pv_credit;
    logic         hh_valid;
    logic [1:0]   hh_kind;
    logic [126:0] hh_header;
    logic         aw_valid;
    logic [63:0]  aw_addr;
    logic [7:0]   aw_len;
    logic         w_valid;
    logic [511:0] w_data;
    logic [63:0]  w_strb;
    logic         w_last;
    logic         tok_valid;
    logic [1:0]   tok_slice;
    logic         tok_error;
  } port_outputs;

  typedef enum {REPLAY_OFF, REPLAY_RECORD, REPLAY_DRIVE} replay_state;

  replay_state replay_mode = REPLAY_OFF;
  int          replay_index = 0;
  port_inputs  recorded_inputs[REPLAY_CYCLES];
  port_outputs recorded_outputs[REPLAY_CYCLES];

  // RUN SETTINGS
  string test_name = "directed";
  int seed = 1;
  prng random;
  longint cycle = 0;
  longint cycle_limit = 40000;
  int errors = 0;
  int header_delay_max = 2;
  int hub_turn = 1;   // hub to the slice's request queue, or to a configuration or malformed verdict
  int verdict_delay_min = 0;
  int verdict_delay_max = 4;
  int aw_take_percent = 100;
  int w_take_percent = 100;
  int b_delay_min = 1;
  int b_delay_max = 4;
  int error_percent = 0;
  int exokay_percent = 0;
  int bubble_percent = 0;
  int post_percent = 0;
  int slice_stall_percent = 0;   // chance a cycle that an issuing slice stops, as on a full completion queue
  int slice_stall_max = 1;
  bit early_enable = 1'b0;

  function automatic void fail(string rule, string detail);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL cycle %0d: %s: %s", cycle, rule, detail);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, run stopped)", errors);
      $finish;
    end
  endfunction

  // RECEIVE STREAM STATE
  rx_beat mac_queue[$];
  live_message live[$];
  rx_packet parsing;
  rx_packet header_due[$];

  // TOP STATE
  rx_packet header_fifo[$];
  longint header_ready[$];
  rx_packet order[$];
  slice_model slices[SLICES];
  int config_held = 0;
  int header_sent = 0;
  int header_returned = 0;
  int verdict_credits = 0;

  logic [63:0] table_base[256];
  logic [19:0] table_size[256];
  bit          table_valid[256];
  bit          handle_error[256];
  bit          handle_busy[256];
  longint      serial = 0;

  write_packet aw_due[$];
  write_packet w_due[$];
  write_packet unretired[$];
  token_expect token_due[$];

  write_burst aw_fifo[$];
  bit         w_fifo[$];
  write_burst bridge_aw[$];
  bit         bridge_w[$];
  write_burst b_due[$];
  int aw_sent = 0;
  int aw_returned = 0;
  int w_sent = 0;
  int w_returned = 0;

  // COUNTS
  int packets_made = 0;
  int headers_seen[3] = '{0, 0, 0};
  int accepted = 0;
  int translation_drops = 0;
  int bursts_seen = 0;
  int beats_seen = 0;
  int tokens_seen = 0;
  int token_errors = 0;
  int error_responses = 0;
  int exokay_responses = 0;
  longint rx_beats = 0;
  longint mac_idle_cycles = 0;
  longint rx_stall_cycles = 0;
  int header_pulses = 0;
  longint last_header_cycle = 0;
  int drops[5] = '{0, 0, 0, 0, 0};
  longint credits_out_cycles = 0;
  longint hub_waits[4] = '{0, 0, 0, 0};   // request credit, verdict slot, order FIFO, configuration intake
  longint verdict_credit_waits = 0;
  int order_most = 0;
  int outstanding_most = 0;

  // RESET AND INIT STATE
  int low_cycles = 0;
  int high_cycles = 0;
  bit init_seen = 1'b0;
  bit enable_seen = 1'b0;
  longint last_progress = 0;

  // NEXT INPUTS
  logic         next_rx_tvalid;
  logic [511:0] next_rx_tdata;
  logic [127:0] next_rx_tuser;
  logic         next_rx_tlast;
  logic         next_hh_credit;
  logic         next_pv_valid;
  logic [1:0]   next_pv_kind;
  logic [2:0]   next_pv_reason;
  logic [7:0]   next_pv_handle;
  logic         next_pv_last;
  logic [1:0]   next_pv_slice;
  logic         next_pv_tbl_we;
  logic [84:0]  next_pv_tbl_entry;
  logic         next_aw_credit;
  logic         next_w_credit;
  logic         next_b_valid;
  logic [1:0]   next_b_resp;

  // STIMULUS BUILDERS
  function automatic verdict_plan make_plan(int reason, int handle, bit complete, int slice, int response);
    verdict_plan plan;
    plan = new;
    plan.reason = reason;
    plan.handle = handle;
    plan.complete = complete;
    plan.slice = slice;
    plan.response = response;
    return plan;
  endfunction

  function automatic void push_beat(logic [511:0] data, logic [127:0] user, bit last, verdict_plan plan);
    rx_beat beat;
    beat = new;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.plan = plan;
    mac_queue.push_back(beat);
  endfunction

  // A packet of any header and beat count, so malformed ones are built the same way.
  function automatic void push_packet(logic [127:0] user, int beats, verdict_plan plan);
    packets_made++;
    for (int i = 0; i < beats; i++)
      push_beat(payload(64'(packets_made) + 64'(seed) * 64'h1_0000_0000, i),
                i == 0 ? user : {random.next64(), random.next64()} & ~128'd1, i == beats - 1,
                i == 0 ? plan : null);
  endfunction

  function automatic logic [127:0] data_user(int offset, int lines);
    logic [127:0] user;
    user = {random.next64(), random.next64()};
    user[0] = 1'b1;
    user[3:1] = 3'd0;
    user[33:14] = offset[19:0];
    user[40:34] = lines[6:0];
    return user;
  endfunction

  function automatic void push_data(int handle, int offset, int lines, int reason, bit complete, int slice,
                                    int response);
    logic [127:0] user;
    user = data_user(offset, lines);
    user[13:4] = 10'(id_in_slice(handle, slice));
    push_packet(user, lines, make_plan(reason, handle, complete, slice, response));
  endfunction

  function automatic void push_config(int command, int index, logic [63:0] base, int size, bit valid);
    logic [127:0] user;
    user = {random.next64(), random.next64()};
    user[0] = 1'b1;
    user[3:1] = 3'd1;
    user[7:4] = command[3:0];
    user[23:16] = index[7:0];
    user[87:24] = base;
    user[107:88] = size[19:0];
    user[108] = valid;
    push_packet(user, 1, null);
  endfunction

  // PARSER REFERENCE
  function automatic void close_packet(bit cut);
    int opcode;
    int length;
    int beats;
    opcode = int'(parsing.user[3:1]);
    length = int'(parsing.user[40:34]);
    beats = parsing.data.size();
    if (cut)
      parsing.kind = KIND_MALFORMED;
    else if (opcode == 0)
      parsing.kind = (length >= 1 && length <= 64 && beats == length) ? KIND_DATA : KIND_MALFORMED;
    else if (opcode == 1)
      parsing.kind = beats == 1 ? KIND_CONFIG : KIND_MALFORMED;
    else
      parsing.kind = KIND_MALFORMED;
    header_due.push_back(parsing);
    parsing = null;
  endfunction

  function automatic void parse_beat(rx_beat beat);
    if (beat.user[0]) begin
      if (parsing != null)
        close_packet(1'b1);
      parsing = new;
      parsing.user = beat.user;
      parsing.plan = beat.plan;
    end else if (parsing == null) begin
      return;
    end
    parsing.data.push_back(beat.data);
    if (beat.last)
      close_packet(1'b0);
  endfunction

  // VERDICT AND TRANSLATION REFERENCE
  function automatic void translate(rx_packet packet);
    write_packet write;
    token_expect token;
    longint unsigned address;
    int offset;
    int lines;
    int handle;
    offset = int'(packet.user[33:14]);
    lines = int'(packet.user[40:34]);
    handle = packet.plan.handle;
    serial++;
    accepted++;
    if (!table_valid[handle] || offset + lines > int'(table_size[handle])) begin
      handle_error[handle] = 1'b1;
      translation_drops++;
    end else begin
      write = new;
      write.serial = serial;
      write.handle = handle;
      write.lines = lines;
      address = table_base[handle] + 64'(offset) * 64;
      write.shift = int'(address[5:0]);
      write.first_line = address >> 6;
      write.next_line = write.first_line;
      write.beats = lines + (write.shift != 0 ? 1 : 0);
      write.stop_line = write.first_line + 64'(write.beats);
      write.w_beat = 0;
      write.bursts_issued = 0;
      write.bursts_answered = 0;
      write.first_response = packet.plan.response;
      write.data = packet.data;
      aw_due.push_back(write);
      w_due.push_back(write);
      unretired.push_back(write);
    end
    if (packet.plan.complete) begin
      token = new;
      token.serial = serial;
      token.handle = handle;
      token.slice = packet.plan.slice;
      token_due.push_back(token);
    end
  endfunction

  // Drives the verdict of the packet at the head of the order and applies its effect on the model.
  function automatic void send_verdict(rx_packet packet);
    next_pv_valid = 1'b1;
    next_pv_kind = 2'(packet.kind);
    next_pv_reason = '0;
    next_pv_handle = 8'(random.range(0, 255));
    next_pv_last = 1'b0;
    next_pv_slice = 2'(random.range(0, 3));
    next_pv_tbl_we = 1'b0;
    next_pv_tbl_entry = {random.next64(), random.next64()};
    if (packet.kind == KIND_MALFORMED) begin
      next_pv_reason = 3'd5;
    end else if (packet.kind == KIND_CONFIG) begin
      next_pv_handle = packet.user[23:16];
      if (packet.user[7:4] == 4'd0) begin
        next_pv_tbl_we = 1'b1;
        next_pv_tbl_entry = {packet.user[108], packet.user[107:88], packet.user[87:24]};
        table_base[packet.user[23:16]] = packet.user[87:24];
        table_size[packet.user[23:16]] = packet.user[107:88];
        table_valid[packet.user[23:16]] = packet.user[108];
      end
    end else begin
      next_pv_reason = 3'(packet.plan.reason);
      next_pv_slice = 2'(packet.target);
      if (packet.plan.reason != 0)
        drops[packet.plan.reason]++;
      if (packet.plan.reason == 0) begin
        next_pv_handle = 8'(packet.plan.handle);
        next_pv_last = packet.plan.complete;
        next_pv_slice = 2'(packet.plan.slice);
        translate(packet);
      end
    end
  endfunction

  // HOST WRITE REFERENCE
  function automatic void expected_beat(write_packet write, int index, output logic [511:0] data,
                                        output logic [63:0] strobe);
    logic [511:0] low;
    logic [511:0] high;
    int shift;
    shift = write.shift;
    low = index < write.lines ? write.data[index] << (shift * 8) : '0;
    high = (index > 0 && shift != 0) ? write.data[index - 1] >> ((64 - shift) * 8) : '0;
    data = low | high;
    strobe = '1;
    if (shift != 0 && index == 0)
      strobe = ~64'd0 << shift;
    if (shift != 0 && index == write.lines)
      strobe = ~(~64'd0 << shift);
  endfunction

  function automatic logic [511:0] byte_lanes(logic [63:0] strobe);
    logic [511:0] lanes;
    for (int b = 0; b < 64; b++)
      lanes[b*8 +: 8] = {8{strobe[b]}};
    return lanes;
  endfunction

  function automatic bit packet_done(write_packet write);
    return write.next_line == write.stop_line && write.bursts_answered == write.bursts_issued;
  endfunction

  // RESET RULES
  function automatic void check_reset();
    if (!rst_n) begin
      low_cycles++;
      high_cycles = 0;
      init_seen = 1'b0;
      enable_seen = 1'b0;
      if (low_cycles >= RESET_ACTED
          && (rx_tready !== 1'b0 || hh_valid !== 1'b0 || pv_credit !== 1'b0 || aw_valid !== 1'b0
              || w_valid !== 1'b0 || tok_valid !== 1'b0 || init_done !== 1'b0))
        fail("outputs idle in reset", $sformatf("rx_tready %b hh_valid %b pv_credit %b aw_valid %b w_valid %b tok_valid %b init_done %b",
                                                 rx_tready, hh_valid, pv_credit, aw_valid, w_valid, tok_valid, init_done));
      return;
    end
    low_cycles = 0;
    high_cycles++;
    if ($isunknown({rx_tready, hh_valid, pv_credit, aw_valid, w_valid, tok_valid, init_done}))
      fail("control outputs known after reset", "an X or Z on a valid, ready, credit or init_done");
    if (init_done === 1'b1 && high_cycles <= WALK_CYCLES)
      fail("init_done no earlier than 256 cycles after rst_n rises",
           $sformatf("init_done high %0d cycles after rst_n rose", high_cycles));
    if (init_seen && init_done !== 1'b1)
      fail("init_done never falls", "init_done fell with rst_n high");
    if (rx_tready === 1'b1 && !(init_done === 1'b1 && enable_seen))
      fail("rx_tready low until init_done and rx_enable",
           $sformatf("rx_tready high with init_done %b and rx_enable seen %b", init_done, enable_seen));
    if (pv_credit === 1'b1 && init_done !== 1'b1)
      fail("no verdict credit before init_done", "pv_credit before the table walk is done");
    if (init_done === 1'b1)
      init_seen = 1'b1;
    if (rx_enable)
      enable_seen = 1'b1;
  endfunction

  // Returns the bench to its reset state, as the top and the bridge lose everything in reset.
  function automatic void flush();
    last_progress = cycle;
    mac_queue.delete();
    live.delete();
    parsing = null;
    header_due.delete();
    header_fifo.delete();
    header_ready.delete();
    order.delete();
    config_held = 0;

    // The slices' init walks are left out, so each slice holds its credits from reset on.
    for (int s = 0; s < SLICES; s++) begin
      slices[s] = new;
      slices[s].credits = REQUEST_CREDITS;
      slices[s].outstanding = 0;
      slices[s].last_index = -1;
      slices[s].last_issue = -2;
      slices[s].last_verdict = 0;
      slices[s].stall_end = 0;
    end
    aw_due.delete();
    w_due.delete();
    unretired.delete();
    token_due.delete();
    aw_fifo.delete();
    w_fifo.delete();
    bridge_aw.delete();
    bridge_w.delete();
    b_due.delete();
    header_sent = 0;
    header_returned = 0;
    verdict_credits = 0;
    aw_sent = 0;
    aw_returned = 0;
    w_sent = 0;
    w_returned = 0;
    for (int h = 0; h < 256; h++) begin
      table_valid[h] = 1'b0;
      handle_error[h] = 1'b0;
      handle_busy[h] = 1'b0;
    end
  endfunction

  // RECEIVE STREAM AND HEADERS
  function automatic void receive_stream();
    rx_packet packet;
    if (rx_tvalid && rx_tready === 1'b1) begin
      parse_beat(mac_queue.pop_front());
      last_progress = cycle;
      rx_beats++;
    end else if (rx_tvalid) begin
      rx_stall_cycles++;
    end else begin
      mac_idle_cycles++;
    end

    // Headers
    if (hh_credit)
      header_returned++;
    if (hh_valid === 1'b1) begin
      last_progress = cycle;
      header_sent++;
      header_pulses++;
      last_header_cycle = cycle;
      if (header_sent - header_returned > HEADER_CREDITS)
        fail("headers outstanding within 4 header credits",
             $sformatf("%0d headers sent, %0d credits returned", header_sent, header_returned));
      if (header_due.size() == 0) begin
        fail("one header per packet", $sformatf("header kind %0d with no packet closed", hh_kind));
      end else begin
        packet = header_due.pop_front();
        if (int'(hh_kind) != packet.kind || hh_header !== packet.user[127:1])
          fail("header kind and contents in stream order",
               $sformatf("kind %0d header %h, expected kind %0d header %h", hh_kind, hh_header, packet.kind,
                         packet.user[127:1]));
        headers_seen[packet.kind]++;
        if (packet.kind == KIND_DATA)
          packet.target = slice_of(int'(packet.user[13:4]));
        else
          packet.target = packet.kind == KIND_CONFIG ? TARGET_CONFIG : TARGET_MALFORMED;
        header_fifo.push_back(packet);
        header_ready.push_back(cycle + random.range(0, header_delay_max));
      end
    end
  endfunction

  // HUB
  // Takes the head of the header intake when its target has room: a data header needs a request
  // credit and a verdict slot of its slice, every header an order FIFO entry. The freed intake entry
  // returns a header credit, so a stalled head withholds them.
  function automatic void hub();
    rx_packet packet;
    slice_model slice;
    next_hh_credit = 1'b0;
    if (header_sent - header_returned == HEADER_CREDITS)
      credits_out_cycles++;
    if (header_fifo.size() == 0 || header_ready[0] > cycle)
      return;
    packet = header_fifo[0];
    if (order.size() == ORDER_DEPTH) begin
      hub_waits[2]++;
      return;
    end
    if (packet.target == TARGET_CONFIG && config_held == CONFIG_SLOTS) begin
      hub_waits[3]++;
      return;
    end
    if (packet.target < SLICES) begin
      slice = slices[packet.target];
      if (slice.credits == 0) begin
        hub_waits[0]++;
        return;
      end
      if (slice.outstanding == VERDICT_SLOTS) begin
        hub_waits[1]++;
        return;
      end
      slice.credits--;
      slice.outstanding++;
      if (slice.outstanding > outstanding_most)
        outstanding_most = slice.outstanding;
      slice.requests.push_back(packet);
      slice.request_index.push_back(int'(packet.user[13:6]));
      slice.request_arrival.push_back(cycle + longint'(hub_turn));
    end else if (packet.target == TARGET_CONFIG) begin
      config_held++;
    end
    packet.turn = random.range(verdict_delay_min, verdict_delay_max);
    packet.verdict_cycle = cycle + longint'(hub_turn);
    void'(header_fifo.pop_front());
    void'(header_ready.pop_front());
    next_hh_credit = 1'b1;
    order.push_back(packet);
    if (order.size() > order_most)
      order_most = order.size();
  endfunction

  // SLICES
  // A request that continues the message of the one before issues in the next cycle, any other one
  // cycle later. Verdicts leave a slice in request order.
  function automatic void slice_step(int s);
    slice_model slice;
    rx_packet packet;
    int index;
    longint verdict;
    slice = slices[s];
    while (slice.credit_return.size() > 0 && slice.credit_return[0] <= cycle) begin
      void'(slice.credit_return.pop_front());
      slice.credits++;
    end

    // Posts take credits beside running traffic, and never in a cycle in which the hub sent a header here.
    if (post_percent > 0 && mac_queue.size() > 0 && slice.credits > 0
        && !(slice.request_arrival.size() > 0 && slice.request_arrival[$] == cycle + longint'(hub_turn))
        && random.chance(post_percent)) begin
      slice.credits--;
      slice.requests.push_back(null);
      slice.request_index.push_back(random.range(0, 255));
      slice.request_arrival.push_back(cycle + longint'(hub_turn));
    end

    // Issue
    if (slice.requests.size() == 0 || slice.request_arrival[0] > cycle)
      return;
    index = slice.request_index[0];
    if (cycle < slice.last_issue + (index == slice.last_index ? 1 : 2))
      return;
    if (cycle < slice.stall_end)
      return;
    if (slice_stall_percent > 0 && random.chance(slice_stall_percent)) begin
      slice.stall_end = cycle + longint'(random.range(1, slice_stall_max));
      return;
    end
    packet = slice.requests.pop_front();
    void'(slice.request_index.pop_front());
    void'(slice.request_arrival.pop_front());
    slice.last_index = index;
    slice.last_issue = cycle;
    slice.credit_return.push_back(cycle + CREDIT_TURN);
    if (packet == null)
      return;
    verdict = cycle + longint'(packet.turn);
    if (verdict < slice.last_verdict)
      verdict = slice.last_verdict;
    slice.last_verdict = verdict;
    packet.verdict_cycle = verdict;
    slice.verdicts.push_back(packet);
  endfunction

  // VERDICT RETURN
  // Pops the order FIFO's head when its verdict is there and the partition has given a verdict credit.
  function automatic void verdict_return();
    rx_packet packet;
    slice_model slice;
    next_pv_valid = 1'b0;
    next_pv_tbl_we = 1'b0;
    if (order.size() == 0)
      return;
    packet = order[0];
    if (packet.target < SLICES) begin
      slice = slices[packet.target];
      if (slice.verdicts.size() == 0 || slice.verdicts[0].verdict_cycle > cycle)
        return;
      if (slice.verdicts[0] != packet)
        fail("bench top model", "the head of the order and of its slice's verdict FIFO differ");
    end else if (packet.verdict_cycle > cycle) begin
      return;
    end
    if (verdict_credits == 0) begin
      verdict_credit_waits++;
      return;
    end
    verdict_credits--;
    void'(order.pop_front());
    if (packet.target < SLICES) begin
      void'(slice.verdicts.pop_front());
      slice.outstanding--;
    end else if (packet.target == TARGET_CONFIG) begin
      config_held--;
    end
    send_verdict(packet);
  endfunction

  function automatic void verdict_port();
    if (pv_credit === 1'b1) begin
      verdict_credits++;
      if (verdict_credits > VERDICT_CREDITS)
        fail("at most 8 verdict credits outstanding", $sformatf("%0d verdict credits held", verdict_credits));
    end
    hub();
    for (int s = 0; s < SLICES; s++)
      slice_step(s);
    verdict_return();
  endfunction

  // HOST WRITES
  function automatic void host_address();
    write_burst burst;
    write_packet write;
    longint unsigned line;
    int beats;
    if (aw_credit)
      aw_returned++;
    if (aw_valid !== 1'b1)
      return;
    last_progress = cycle;
    bursts_seen++;
    aw_sent++;
    if (aw_sent - aw_returned > AW_CREDITS)
      fail("AW transfers within 4 AW credits", $sformatf("%0d sent, %0d credits returned", aw_sent, aw_returned));
    line = aw_addr >> 6;
    beats = int'(aw_len) + 1;
    burst = new;
    burst.beats = beats;
    burst.received = 0;
    burst.response = 0;
    if (aw_addr[5:0] != 6'd0)
      fail("aw_addr line aligned", $sformatf("aw_addr %h", aw_addr));
    if (aw_len > 8'd63)
      fail("aw_len at most 63", $sformatf("aw_len %0d", aw_len));
    if ((line >> 6) != ((line + 64'(beats) - 1) >> 6))
      fail("no burst crosses 4 KB", $sformatf("aw_addr %h aw_len %0d", aw_addr, aw_len));
    if (aw_due.size() == 0) begin
      fail("AW only for an accepted packet", $sformatf("aw_addr %h aw_len %0d", aw_addr, aw_len));
    end else begin
      write = aw_due[0];
      if (line != write.next_line || line + 64'(beats) > write.stop_line)
        fail("AW address and length of the packet in order",
             $sformatf("aw_addr %h aw_len %0d, next due line %h up to %h", aw_addr, aw_len, write.next_line << 6,
                       write.stop_line << 6));
      write.next_line = line + 64'(beats);
      if (write.bursts_issued == 0)
        burst.response = write.first_response;
      write.bursts_issued++;
      burst.packet = write;
      if (write.next_line >= write.stop_line)
        void'(aw_due.pop_front());
    end
    if (burst.response == 0 && random.chance(exokay_percent))
      burst.response = 1;
    if (burst.response == 0 && random.chance(error_percent))
      burst.response = random.range(2, 3);
    aw_fifo.push_back(burst);
  endfunction

  function automatic void host_data();
    write_packet write;
    logic [511:0] data;
    logic [63:0] strobe;
    logic [511:0] lanes;
    if (w_credit)
      w_returned++;
    if (w_valid !== 1'b1)
      return;
    last_progress = cycle;
    beats_seen++;
    w_sent++;
    if (w_sent - w_returned > W_CREDITS)
      fail("W transfers within 8 W credits", $sformatf("%0d sent, %0d credits returned", w_sent, w_returned));
    w_fifo.push_back(w_last);
    if (w_due.size() == 0) begin
      fail("W only for an accepted packet", $sformatf("w_strb %h w_last %b", w_strb, w_last));
      return;
    end
    write = w_due[0];
    expected_beat(write, write.w_beat, data, strobe);
    lanes = byte_lanes(strobe);
    if (w_strb !== strobe)
      fail("W strobes of the host alignment",
           $sformatf("beat %0d of %0d at line %h: w_strb %h, expected %h", write.w_beat, write.beats,
                     write.first_line + 64'(write.w_beat), w_strb, strobe));
    if ((w_data & lanes) !== (data & lanes))
      fail("W data rotated to the host address",
           $sformatf("beat %0d of %0d at line %h shift %0d\n  seen     %h\n  expected %h", write.w_beat, write.beats,
                     write.first_line + 64'(write.w_beat), write.shift, w_data & lanes, data & lanes));
    write.w_beat++;
    if (write.w_beat == write.beats)
      void'(w_due.pop_front());
  endfunction

  // The top's AW and W FIFOs hand entries to the bridge, and each entry that leaves returns a credit.
  function automatic void bridge();
    write_burst burst;
    bit last;
    next_aw_credit = 1'b0;
    next_w_credit = 1'b0;
    if (aw_fifo.size() > 0 && random.chance(aw_take_percent)) begin
      bridge_aw.push_back(aw_fifo.pop_front());
      next_aw_credit = 1'b1;
    end
    if (w_fifo.size() > 0 && random.chance(w_take_percent)) begin
      bridge_w.push_back(w_fifo.pop_front());
      next_w_credit = 1'b1;
    end

    while (bridge_aw.size() > 0 && bridge_w.size() > 0) begin
      burst = bridge_aw[0];
      last = bridge_w.pop_front();
      burst.received++;
      if (last != (burst.received == burst.beats))
        fail("w_last on the final beat of each burst",
             $sformatf("w_last %b on beat %0d of a %0d-beat burst", last, burst.received, burst.beats));
      if (burst.received == burst.beats) begin
        void'(bridge_aw.pop_front());
        burst.ready_cycle = cycle + random.range(b_delay_min, b_delay_max);
        b_due.push_back(burst);
      end
    end

    // Responses in AW order
    next_b_valid = 1'b0;
    next_b_resp = 2'(random.range(0, 3));
    if (b_due.size() > 0 && b_due[0].ready_cycle <= cycle) begin
      burst = b_due.pop_front();
      next_b_valid = 1'b1;
      next_b_resp = 2'(burst.response);
      if (burst.response == 1)
        exokay_responses++;
      if (burst.packet != null) begin
        burst.packet.bursts_answered++;
        if (burst.response >= 2) begin
          handle_error[burst.packet.handle] = 1'b1;
          error_responses++;
        end
      end
    end
  endfunction

  // TOKENS
  function automatic void tokens();
    token_expect token;
    while (unretired.size() > 0 && packet_done(unretired[0]))
      void'(unretired.pop_front());
    if (tok_valid !== 1'b1)
      return;
    last_progress = cycle;
    tokens_seen++;
    if (token_due.size() == 0) begin
      fail("one token per completing packet", $sformatf("token for slice %0d with none due", tok_slice));
      return;
    end
    token = token_due.pop_front();
    if (unretired.size() > 0 && unretired[0].serial <= token.serial)
      fail("token after the completing packet retires",
           $sformatf("token for packet %0d while packet %0d waits for %0d of its B responses", token.serial,
                     unretired[0].serial, unretired[0].bursts_issued - unretired[0].bursts_answered));
    if (int'(tok_slice) != token.slice || tok_error !== handle_error[token.handle])
      fail("token slice and handle error bit",
           $sformatf("slice %0d error %b, expected slice %0d error %b (handle %0d)", tok_slice, tok_error,
                     token.slice, handle_error[token.handle], token.handle));
    if (tok_error === 1'b1)
      token_errors++;
    handle_error[token.handle] = 1'b0;
    handle_busy[token.handle] = 1'b0;
  endfunction

  // RECEIVE STREAM DRIVER
  function automatic void mac();
    rx_beat beat;
    if (rx_tvalid && !(rx_tready === 1'b1)) begin
      next_rx_tvalid = 1'b1;
      return;
    end
    next_rx_tvalid = 1'b0;
    if (mac_queue.size() == 0 || random.chance(bubble_percent))
      return;
    beat = mac_queue[0];
    next_rx_tvalid = 1'b1;
    next_rx_tdata = beat.data;
    next_rx_tuser = beat.user;
    next_rx_tlast = beat.last;
  endfunction

  function automatic bit quiet();
    bit slices_idle;
    slices_idle = 1'b1;
    for (int s = 0; s < SLICES; s++)
      if (slices[s].requests.size() > 0 || slices[s].verdicts.size() > 0)
        slices_idle = 1'b0;
    return mac_queue.size() == 0 && parsing == null && header_due.size() == 0 && header_fifo.size() == 0
           && order.size() == 0 && slices_idle && aw_due.size() == 0 && w_due.size() == 0 && token_due.size() == 0
           && aw_fifo.size() == 0 && w_fifo.size() == 0 && bridge_aw.size() == 0 && bridge_w.size() == 0
           && b_due.size() == 0 && !rx_tvalid;
  endfunction

  // REPLAY
  function automatic port_inputs sample_inputs();
    return '{rx_enable, rx_tvalid, rx_tdata, rx_tuser, rx_tlast, hh_credit, pv_valid, pv_kind, pv_reason,
             pv_handle, pv_last, pv_slice, pv_tbl_we, pv_tbl_entry, aw_credit, w_credit, b_valid, b_resp};
  endfunction

  function automatic port_outputs sample_outputs();
    return '{rx_tready, init_done, pv_credit, hh_valid, hh_kind, hh_header, aw_valid, aw_addr, aw_len, w_valid,
             w_data, w_strb, w_last, tok_valid, tok_slice, tok_error};
  endfunction

  // Every valid, ready and credit output is compared in every cycle, and data only with its valid.
  function automatic void compare_outputs(port_outputs seen, port_outputs first);
    string rule;
    rule = "same outputs after every reset";
    if ({seen.rx_tready, seen.init_done, seen.pv_credit, seen.hh_valid, seen.aw_valid, seen.w_valid, seen.tok_valid}
        !== {first.rx_tready, first.init_done, first.pv_credit, first.hh_valid, first.aw_valid, first.w_valid,
             first.tok_valid})
      fail(rule, $sformatf("cycle %0d after release: rx_tready init_done pv_credit hh aw w tok valid %b, first run %b",
                           replay_index, {seen.rx_tready, seen.init_done, seen.pv_credit, seen.hh_valid,
                                          seen.aw_valid, seen.w_valid, seen.tok_valid},
                           {first.rx_tready, first.init_done, first.pv_credit, first.hh_valid, first.aw_valid,
                            first.w_valid, first.tok_valid}));
    else if (seen.hh_valid && {seen.hh_kind, seen.hh_header} !== {first.hh_kind, first.hh_header})
      fail(rule, $sformatf("cycle %0d after release: header kind %0d %h, first run kind %0d %h", replay_index,
                           seen.hh_kind, seen.hh_header, first.hh_kind, first.hh_header));
    else if (seen.aw_valid && {seen.aw_addr, seen.aw_len} !== {first.aw_addr, first.aw_len})
      fail(rule, $sformatf("cycle %0d after release: aw_addr %h aw_len %0d, first run %h %0d", replay_index,
                           seen.aw_addr, seen.aw_len, first.aw_addr, first.aw_len));
    else if (seen.w_valid && {seen.w_data, seen.w_strb, seen.w_last} !== {first.w_data, first.w_strb, first.w_last})
      fail(rule, $sformatf("cycle %0d after release: w_strb %h w_last %b, first run %h %b, data %s", replay_index,
                           seen.w_strb, seen.w_last, first.w_strb, first.w_last,
                           seen.w_data === first.w_data ? "equal" : "differs"));
    else if (seen.tok_valid && {seen.tok_slice, seen.tok_error} !== {first.tok_slice, first.tok_error})
      fail(rule, $sformatf("cycle %0d after release: token slice %0d error %b, first run %0d %b", replay_index,
                           seen.tok_slice, seen.tok_error, first.tok_slice, first.tok_error));
  endfunction

  function automatic void idle_inputs();
    next_hh_credit = 1'b0;
    next_pv_valid = 1'b0;
    next_pv_tbl_we = 1'b0;
    next_aw_credit = 1'b0;
    next_w_credit = 1'b0;
    next_b_valid = 1'b0;
    next_rx_tvalid = 1'b0;
  endfunction

  function automatic void drive_inputs(port_inputs word);
    next_rx_tvalid = word.rx_tvalid;
    next_rx_tdata = word.rx_tdata;
    next_rx_tuser = word.rx_tuser;
    next_rx_tlast = word.rx_tlast;
    next_hh_credit = word.hh_credit;
    next_pv_valid = word.pv_valid;
    next_pv_kind = word.pv_kind;
    next_pv_reason = word.pv_reason;
    next_pv_handle = word.pv_handle;
    next_pv_last = word.pv_last;
    next_pv_slice = word.pv_slice;
    next_pv_tbl_we = word.pv_tbl_we;
    next_pv_tbl_entry = word.pv_tbl_entry;
    next_aw_credit = word.aw_credit;
    next_w_credit = word.w_credit;
    next_b_valid = word.b_valid;
    next_b_resp = word.b_resp;
  endfunction

  // CYCLE
  always @(posedge clk) begin
    cycle++;
    next_rx_tvalid = rx_tvalid;
    next_rx_tdata = rx_tdata;
    next_rx_tuser = rx_tuser;
    next_rx_tlast = rx_tlast;
    next_pv_kind = pv_kind;
    next_pv_reason = pv_reason;
    next_pv_handle = pv_handle;
    next_pv_last = pv_last;
    next_pv_slice = pv_slice;
    next_pv_tbl_entry = pv_tbl_entry;

    check_reset();
    if (replay_mode == REPLAY_RECORD && rst_n && replay_index < REPLAY_CYCLES) begin
      recorded_inputs[replay_index] = sample_inputs();
      recorded_outputs[replay_index] = sample_outputs();
      replay_index++;
    end

    // The reset before a replay already drives the first recorded inputs, valids low among them.
    if (replay_mode == REPLAY_DRIVE) begin
      if (rst_n && replay_index < REPLAY_CYCLES) begin
        compare_outputs(sample_outputs(), recorded_outputs[replay_index]);
        replay_index++;
      end
      if (!rst_n)
        drive_inputs(recorded_inputs[0]);
      else if (replay_index < REPLAY_CYCLES)
        drive_inputs(recorded_inputs[replay_index]);
      else
        idle_inputs();
    end else if (rst_n) begin
      receive_stream();
      verdict_port();
      host_address();
      host_data();
      bridge();
      tokens();
      mac();
    end else begin
      idle_inputs();
    end

    if (cycle >= cycle_limit)
      fail("watchdog", $sformatf("run still going after %0d cycles", cycle));
    if (rst_n && init_seen && cycle - last_progress > 3000 && !quiet())
      fail("watchdog", "no transfer for 3000 cycles with work outstanding");

    rx_tvalid <= next_rx_tvalid;
    rx_tdata <= next_rx_tdata;
    rx_tuser <= next_rx_tuser;
    rx_tlast <= next_rx_tlast;
    hh_credit <= next_hh_credit;
    pv_valid <= next_pv_valid;
    pv_kind <= next_pv_kind;
    pv_reason <= next_pv_reason;
    pv_handle <= next_pv_handle;
    pv_last <= next_pv_last;
    pv_slice <= next_pv_slice;
    pv_tbl_we <= next_pv_tbl_we;
    pv_tbl_entry <= next_pv_tbl_entry;
    aw_credit <= next_aw_credit;
    w_credit <= next_w_credit;
    b_valid <= next_b_valid;
    b_resp <= next_b_resp;
  end

  // SEQUENCING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    flush();
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic enable_after_init(int extra);
    while (!init_seen)
      wait_cycles(1);
    wait_cycles(extra);
    rx_enable = 1'b1;
  endtask

  // Waits until every packet has its header, verdict, writes and token, then checks the credits left.
  task automatic wait_quiet();
    while (!quiet())
      wait_cycles(1);
    wait_cycles(64);
    if (!quiet())
      fail("no output without a cause", "transfers appeared after the bench went quiet");
    if (verdict_credits != VERDICT_CREDITS)
      fail("exactly 8 verdict credits", $sformatf("%0d verdict credits held when idle", verdict_credits));
    if (header_sent != header_returned)
      fail("header credits returned", $sformatf("%0d headers, %0d credits", header_sent, header_returned));
    if (aw_sent != aw_returned || w_sent != w_returned)
      fail("host write credits returned", $sformatf("AW %0d/%0d W %0d/%0d", aw_sent, aw_returned, w_sent, w_returned));
  endtask

  // DIRECTED TRAFFIC
  // Table entries, then every verdict kind, write alignments, 4 KB splits, responses and malformed forms.
  task automatic directed();
    logic [127:0] user;

    // Buffer table
    push_config(0, 1, 64'h0000_0001_0000_0000, 256, 1'b1);
    push_config(0, 2, 64'h0000_0002_2000_0F83, 1000, 1'b1);
    push_config(0, 3, 64'h0000_0003_0000_0000, 256, 1'b0);
    push_config(0, 4, 64'h0000_0004_0000_0040, 8, 1'b1);
    push_config(0, 5, 64'h0000_0005_0000_0FC0, 300, 1'b1);
    push_config(0, 6, 64'h0000_0006_0000_0001, 100, 1'b1);
    push_config(0, 7, 64'h0000_0007_0000_003F, 100, 1'b1);
    push_config(0, 8, 64'h0000_0008_0000_0000, 100, 1'b1);
    push_config(0, 9, 64'h0000_0009_0000_0000, 100, 1'b1);
    push_config(0, 10, 64'h8000_000A_0000_0E20, 4096, 1'b1);
    push_config(1, 11, 64'h0000_000B_0000_0000, 100, 1'b1);
    push_config(2, 12, 64'h0000_000C_0000_0000, 100, 1'b1);
    push_config(9, 13, 64'h0000_000D_0000_0000, 100, 1'b1);
    push_config(0, 14, 64'h0000_0000_01FF_FFC0, 100, 1'b1);
    push_config(0, 15, 64'h0000_003F_FFFF_FF80, 100, 1'b1);
    push_config(0, 16, 64'h0007_FFFF_FFFF_FFC0, 100, 1'b1);
    push_config(0, 17, 64'h0000_7FFF_FFFF_FFE3, 100, 1'b1);

    // Aligned and misaligned writes
    push_data(1, 0, 1, 0, 1'b1, 0, 0);
    push_data(2, 0, 5, 0, 1'b0, 1, 0);
    push_data(2, 5, 64, 0, 1'b0, 1, 0);
    push_data(2, 69, 2, 0, 1'b1, 1, 0);
    push_data(5, 0, 1, 0, 1'b0, 2, 0);
    push_data(5, 1, 64, 0, 1'b0, 2, 0);
    push_data(5, 65, 63, 0, 1'b1, 2, 0);
    push_data(10, 4000, 64, 0, 1'b1, 3, 0);

    // 4 KB splits with long carries in the page number
    push_data(14, 0, 3, 0, 1'b1, 0, 0);
    push_data(15, 1, 4, 0, 1'b1, 1, 0);
    push_data(16, 0, 2, 0, 1'b1, 2, 0);
    push_data(17, 0, 1, 0, 1'b0, 3, 0);
    push_data(17, 1, 64, 0, 1'b1, 3, 0);

    // Drops by a slice write nothing
    for (int reason = 1; reason <= 4; reason++)
      push_data(1, 0, reason * 3, reason, 1'b0, reason - 1, 0);

    // Translation drops, invalid entry and beyond the size
    push_data(3, 0, 2, 0, 1'b1, 3, 0);
    push_data(4, 4, 5, 0, 1'b0, 0, 0);
    push_data(4, 0, 8, 0, 1'b1, 0, 0);

    // Error and exclusive responses
    push_data(6, 2, 3, 0, 1'b0, 1, 2);
    push_data(6, 5, 1, 0, 1'b1, 1, 0);
    push_data(7, 0, 4, 0, 1'b1, 2, 3);
    push_data(8, 0, 2, 0, 1'b1, 3, 1);

    // A table write between two packets of one handle
    push_data(9, 0, 3, 0, 1'b0, 0, 0);
    push_config(0, 9, 64'h0000_0019_0000_0010, 100, 1'b1);
    push_data(9, 3, 3, 0, 1'b0, 0, 0);
    push_config(0, 9, 64'h0000_0029_0000_0000, 100, 1'b0);
    push_data(9, 6, 3, 0, 1'b1, 0, 0);

    // Malformed packets and a stray beat
    user = data_user(0, 4);
    user[3:1] = 3'd3;
    push_packet(user, 2, null);
    push_packet(data_user(0, 0), 1, null);
    push_packet(data_user(0, 65), 1, null);
    push_packet(data_user(0, 4), 3, null);
    push_packet(data_user(0, 2), 3, null);
    push_beat(payload(64'hABCD, 0), 128'h2, 1'b1, null);
    user = data_user(0, 1);
    user[3:1] = 3'd1;
    push_packet(user, 2, null);
    user = data_user(0, 4);
    for (int i = 0; i < 2; i++)
      push_beat(payload(64'h5A5A, i), i == 0 ? user : 128'h0, 1'b0, null);
    push_data(1, 0, 1, 3, 1'b0, 0, 0);
    push_data(8, 10, 4, 0, 1'b1, 2, 0);

    // Malformed packets of 129 to 259 beats
    push_packet(data_user(0, 5), 133, null);
    push_packet(data_user(0, 1), 129, null);
    push_packet(data_user(0, 64), 192, null);
    push_packet(data_user(0, 3), 259, null);
    push_data(1, 2, 3, 0, 1'b1, 1, 0);
    wait_quiet();

    // Reset clears the table
    rx_enable = 1'b0;
    apply_reset(RESET_CYCLES);
    for (int i = 0; i < 2; i++)
      push_beat(payload(64'h7777, i), 128'h10 << i, i == 1, null);
    fork
      enable_after_init(5);
    join_none
    push_data(1, 0, 1, 0, 1'b1, 1, 0);
    push_config(0, 1, 64'h0000_0031_0000_0200, 50, 1'b1);
    push_data(1, 1, 2, 0, 1'b1, 2, 0);
    wait_quiet();
  endtask

  // RANDOM TRAFFIC

  function automatic void random_config();
    logic [63:0] base;
    int size;
    base = {1'b0, random.next64()} >> 1;
    case (random.range(0, 3))
      0: base[5:0] = 6'd0;
      1: base[11:0] = 12'(random.range(4032, 4095));
      default: ;
    endcase
    size = random.chance(15) ? random.range(1, 80) : random.range(200, 1500);
    push_config(0, random.range(0, 31), base, size, !random.chance(8));
  endfunction

  function automatic void random_malformed();
    logic [127:0] user;
    case (random.range(0, 5))
      0: begin
        user = data_user(random.range(0, 100), random.range(1, 8));
        user[3:1] = 3'(random.range(2, 7));
        push_packet(user, random.range(1, 4), null);
      end
      1: push_packet(data_user(0, 0), random.range(1, 2), null);
      2: push_packet(data_user(0, random.range(65, 127)), random.range(1, 3), null);
      3: begin
        user = data_user(random.range(0, 100), random.range(2, 10));
        push_packet(user, int'(user[40:34]) + (random.chance(50) ? 1 : -1), null);
      end
      4: begin
        user = data_user(0, 0);
        user[3:1] = 3'd1;
        push_packet(user, random.range(2, 3), null);
      end
      default: begin
        int beats;
        user = data_user(0, 6);
        beats = random.range(1, 5);
        for (int i = 0; i < beats; i++)
          push_beat(payload(64'(cycle), i), i == 0 ? user : 128'h0, 1'b0, null);
      end
    endcase
  endfunction

  function automatic void random_data();
    live_message message;
    int pick;
    int free_handle;
    int lines;
    int offset;
    bit complete;
    if (random.chance(20)) begin
      push_data(random.range(0, 255), random.range(0, 1000), random.range(1, 64), random.range(1, 4), 1'b0,
                random.range(0, 3), 0);
      return;
    end
    if (live.size() < 6 || random.chance(10)) begin
      free_handle = -1;
      for (int tries = 0; tries < 8 && free_handle < 0; tries++) begin
        pick = random.range(0, 31);
        if (!handle_busy[pick])
          free_handle = pick;
      end
      if (free_handle >= 0) begin
        message = new;
        message.handle = free_handle;
        message.slice = random.range(0, 3);
        message.packets_left = random.range(1, 6);
        handle_busy[free_handle] = 1'b1;
        live.push_back(message);
      end
    end
    if (live.size() == 0)
      return;
    pick = random.range(0, live.size() - 1);
    message = live[pick];
    message.packets_left--;
    complete = message.packets_left == 0;
    if (complete)
      live.delete(pick);
    lines = random.chance(40) ? random.range(1, 4) : random.range(1, 64);
    offset = random.chance(10) ? random.range(0, 1600) : random.range(0, 150);
    push_data(message.handle, offset, lines, 0, complete, message.slice, 0);
  endfunction

  function automatic void random_table();
    for (int h = 0; h < 32; h++)
      push_config(0, h, ({1'b0, random.next64()} >> 1) & ~64'(random.chance(50) ? 63 : 0),
                  random.range(200, 1500), 1'b1);
  endfunction

  // Adds packets until the count is reached or the cycle limit passes, which leaves traffic in flight.
  task automatic random_packets(int packets, longint deadline);
    while (packets_made < packets && cycle < deadline) begin
      if (mac_queue.size() < 80) begin
        case (random.range(0, 99)) inside
          [0:7]: random_config();
          [8:9]: push_config(random.range(1, 15), random.range(0, 255), random.next64(), 10, 1'b1);
          [10:15]: random_malformed();
          default: random_data();
        endcase
      end else begin
        wait_cycles(1);
      end
    end
  endtask

  // Resets in the middle of traffic, then resumes in the middle of a packet. Some rounds hold rx_enable
  // high through the reset, so the first packets meet the verdict credits still being paid.
  task automatic reset_traffic();
    bit keep_enable;
    random_table();
    for (int round = 0; round < 3; round++) begin
      random_packets(packets_made + 150, cycle + random.range(300, 1500));
      wait_cycles(random.range(0, 200));
      keep_enable = random.chance(50);
      rx_enable = keep_enable;
      apply_reset(random.range(16, 40));
      if (!keep_enable)
        fork
          enable_after_init(random.range(1, 30));
        join_none
      for (int i = random.range(1, 3); i > 0; i--)
        push_beat(payload(64'(cycle), i), {random.next64(), random.next64()} & ~128'd1, i == 1, null);
      random_table();
    end
    random_packets(packets_made + 100, cycle_limit);
    wait_quiet();
  endtask

  // HANDLE TRAFFIC
  // Every sweep visits all 256 handles in a new order with eight messages open at once. A message
  // carries at most one error response and one translation drop, so an error that is lost, or set or
  // cleared on the wrong handle, shows in its token.

  function automatic void handle_packet(live_message message, int size);
    int lines;
    int offset;
    int response;
    bit complete;
    message.packets_left--;
    complete = message.packets_left == 0;
    lines = random.chance(5) ? random.range(9, 64) : random.range(1, 4);
    offset = random.range(0, size - lines);
    if (message.packets_left == message.drop_packet)
      offset = random.range(size - lines + 1, size + 8);
    response = message.packets_left == message.error_packet ? random.range(2, 3) : 0;
    push_data(message.handle, offset, lines, 0, complete, message.slice, response);
  endfunction

  task automatic handle_traffic(int sweeps);
    int order[256];
    int size[256];
    int next_handle = 256;
    int sweep = -1;
    int pick;
    int swap;
    int packets;
    logic [63:0] base;
    live_message message;

    // Table
    for (int h = 0; h < 256; h++) begin
      base = {1'b0, random.next64()} >> 1;
      case (random.range(0, 3))
        0: base[5:0] = 6'd0;
        1: base[11:0] = 12'(random.range(3900, 4095));
        default: ;
      endcase
      size[h] = random.range(80, 600);
      push_config(0, h, base, size[h], 1'b1);
    end

    // Messages
    while (sweep < sweeps || live.size() > 0) begin
      if (mac_queue.size() > 60) begin
        wait_cycles(1);
        continue;
      end
      while (live.size() < 8 && sweep < sweeps) begin
        if (next_handle == 256) begin
          sweep++;
          if (sweep == sweeps)
            break;
          for (int h = 0; h < 256; h++)
            order[h] = h;
          for (int h = 255; h > 0; h--) begin
            pick = random.range(0, h);
            swap = order[h];
            order[h] = order[pick];
            order[pick] = swap;
          end
          next_handle = 0;
        end
        if (handle_busy[order[next_handle]])
          break;
        packets = random.range(sweep == 5 ? 1 : 2, 4);
        message = new;
        message.handle = order[next_handle];
        message.slice = random.range(0, 3);
        message.packets_left = packets;
        message.error_packet = -1;
        message.drop_packet = -1;
        // clean, first-packet error, clean, drop before the last, alternate, mixed
        case (sweep)
          1: message.error_packet = packets - 1;
          3: message.drop_packet = random.range(1, packets - 1);
          4: message.error_packet = next_handle % 2 == 0 ? packets - 1 : -1;
          5: begin
            message.error_packet = random.chance(40) ? random.range(0, packets - 1) : -1;
            message.drop_packet = random.chance(15) ? random.range(0, packets - 1) : -1;
            if (message.drop_packet == message.error_packet)
              message.error_packet = -1;
          end
          default: ;
        endcase
        handle_busy[message.handle] = 1'b1;
        live.push_back(message);
        next_handle++;
      end
      if (live.size() == 0) begin
        wait_cycles(1);
        continue;
      end
      pick = random.range(0, live.size() - 1);
      message = live[pick];
      handle_packet(message, size[message.handle]);
      if (message.packets_left == 0)
        live.delete(pick);
    end
    wait_quiet();
  endtask

  // REPLAY TRAFFIC
  // One run of traffic is recorded from the cycle rst_n rises, then driven again after resets that
  // start in other traffic. Between replays the bench runs closed loop from a reset of its own and
  // picks the cycle of the next reset: in a host burst, with the staging buffer full, or at random.

  task automatic enable_and_load(int packets, longint duration);
    while (!init_seen)
      wait_cycles(1);
    wait_cycles(random.range(1, 30));
    rx_enable = 1'b1;
    random_table();
    random_packets(packets_made + packets, cycle + duration);
  endtask

  task automatic wait_for_reset_point(int point);
    int blocked = 0;
    longint limit;
    limit = cycle + 3000;
    while (cycle < limit) begin
      if (mac_queue.size() < 40)
        random_packets(packets_made + 1, limit);
      wait_cycles(1);
      if (rx_tvalid && rx_tready !== 1'b1 && init_seen && rx_enable)
        blocked++;
      else
        blocked = 0;
      case (point)
        0: if (w_valid === 1'b1 && w_last === 1'b0) return;
        1: if (blocked >= 24) return;
        default: if (random.chance(2)) return;
      endcase
    end
    fail("replay reset point reached", $sformatf("point %0d not seen in 3000 cycles", point));
  endtask

  // Starts a reset at this negedge, releases it in an even or odd cycle, and drives the recording.
  task automatic replay_round(bit odd);
    int length;
    rst_n = 1'b0;
    flush();
    if (random.chance(50))
      rx_enable = 1'b0;
    replay_mode = REPLAY_DRIVE;
    replay_index = 0;
    length = random.range(16, 40);
    if (((cycle + longint'(length)) % 2) != longint'(odd))
      length++;
    wait_cycles(length);
    rst_n = 1'b1;
    for (int k = 0; k < REPLAY_CYCLES; k++) begin
      rx_enable = recorded_inputs[k].rx_enable;
      wait_cycles(1);
    end
    rst_n = 1'b0;
    flush();
    replay_mode = REPLAY_OFF;
  endtask

  task automatic replay_traffic();
    while (!rx_enable)
      wait_cycles(1);

    // Recording
    aw_take_percent = 60;
    w_take_percent = 50;
    apply_reset(random.range(16, 40));
    replay_mode = REPLAY_RECORD;
    replay_index = 0;
    rx_enable = 1'b0;
    enable_and_load(200, REPLAY_CYCLES);
    while (replay_index < REPLAY_CYCLES)
      wait_cycles(1);
    replay_mode = REPLAY_OFF;

    for (int round = 0; round < REPLAY_ROUNDS; round++) begin
      if (round > 0) begin
        wait_cycles(random.range(16, 40));
        rst_n = 1'b1;
        rx_enable = 1'b0;
        aw_take_percent = round % 3 == 1 ? 5 : random.range(40, 100);
        w_take_percent = round % 3 == 1 ? 5 : random.range(40, 100);
        enable_and_load(100, random.range(100, 800));
      end
      wait_for_reset_point(round % 3);
      replay_round(round % 2 == 1);
    end

    // Closed loop to the end
    wait_cycles(random.range(16, 40));
    rst_n = 1'b1;
    aw_take_percent = 80;
    w_take_percent = 80;
    enable_and_load(100, cycle_limit);
    wait_quiet();
  endtask

  // Configuration packets, drops and one-line packets from the first cycle, each verdict sent at once.
  task automatic early_traffic();
    for (int i = 0; i < 6; i++)
      push_config(0, i, 64'h0000_0040_0000_0000 + 64'(i) * 64'h1_0000 + 64'(i * 13), 400, 1'b1);
    for (int i = 0; i < 6; i++) begin
      push_data(random.range(0, 255), 0, 1, random.range(1, 4), 1'b0, 0, 0);
      push_packet(data_user(0, 0), 1, null);
      push_data(i, i, 1, 0, 1'b1, i % 4, 0);
      push_config(2, 0, 64'h0, 0, 1'b0);
    end
    for (int i = 0; i < 40; i++)
      push_data(random.range(0, 255), random.range(0, 50), random.range(1, 3), random.range(1, 4), 1'b0,
                random.range(0, 3), 0);
    wait_quiet();
  endtask

  // WORKLOAD TRAFFIC
  // The top's environment at full rate: a beat offered in every cycle, mixed lengths over many open
  // messages, line-aligned buffers that hold every message, and no error response or translation drop.

  localparam int WORKLOAD_HANDLES  = 128;
  localparam int WORKLOAD_MESSAGES = 24;
  localparam int WORKLOAD_DEPTH    = 96;    // beats kept queued at the MAC
  localparam int SETTLE_CYCLES     = 1000;
  localparam int MEASURE_CYCLES    = 10240;
  localparam int RUN_PACKETS       = 2048;
  localparam int FIGURE_FLOOR      = 990;

  function automatic void throughput(string name, longint count, longint cycles);
    int rate;
    rate = cycles > 0 ? int'(count * 1000 / cycles) : 0;
    $display("FIGURE %s %0d", name, rate);
    if (rate < FIGURE_FLOOR)
      fail("one beat and one header a cycle", $sformatf("%s %0d over %0d cycles, under %0d", name, rate, cycles,
                                                        FIGURE_FLOOR));
  endfunction

  function automatic int workload_lines(int remaining);
    int lines;
    if (random.chance(20))
      lines = 1;
    else if (random.chance(40))
      lines = random.range(2, 8);
    else if (random.chance(50))
      lines = random.range(9, 64);
    else
      lines = 64;
    return lines < remaining ? lines : remaining;
  endfunction

  // Handle WORKLOAD_HANDLES carries the one-line run.
  function automatic void workload_table();
    for (int h = 0; h <= WORKLOAD_HANDLES; h++)
      push_config(0, h, (random.next64() >> 1) & ~64'd63,
                  h == WORKLOAD_HANDLES ? RUN_PACKETS : random.range(320, 1000000), 1'b1);
  endfunction

  // Adds one packet of an open message picked at random, after opening a message on a free handle
  // when allowed. Returns 0 when no message is open.
  function automatic bit workload_packet(bit open_message);
    live_message message;
    int first;
    int pick;
    int lines;
    bit complete;

    // New message
    if (open_message && live.size() < WORKLOAD_MESSAGES) begin
      first = random.range(0, WORKLOAD_HANDLES - 1);
      for (int i = 0; i < WORKLOAD_HANDLES; i++) begin
        pick = (first + i) % WORKLOAD_HANDLES;
        if (handle_busy[pick])
          continue;
        message = new;
        message.handle = pick;
        message.slice = random.range(0, 3);
        message.lines_left = random.range(8, 320);
        message.next_offset = 0;
        message.error_packet = -1;
        message.drop_packet = -1;
        handle_busy[pick] = 1'b1;
        live.push_back(message);
        break;
      end
    end
    if (live.size() == 0)
      return 1'b0;

    // Next packet
    pick = random.range(0, live.size() - 1);
    message = live[pick];
    lines = workload_lines(message.lines_left);
    message.lines_left -= lines;
    complete = message.lines_left == 0;
    push_data(message.handle, message.next_offset, lines, 0, complete, message.slice, 0);
    message.next_offset += lines;
    if (complete)
      live.delete(pick);
    return 1'b1;
  endfunction

  task automatic workload_cycles(int count, bit open_messages);
    repeat (count) begin
      while (mac_queue.size() < WORKLOAD_DEPTH)
        if (!workload_packet(open_messages))
          break;
      wait_cycles(1);
    end
  endtask

  task automatic workload_traffic();
    longint start;
    longint beats_before;
    longint idle_before;
    longint stalls_before;
    int headers_before;
    longint first_header;

    workload_table();
    while (!(init_seen && rx_enable))
      workload_cycles(1, 1'b1);
    workload_cycles(SETTLE_CYCLES, 1'b1);

    // Mixed lengths and messages
    start = cycle;
    beats_before = rx_beats;
    idle_before = mac_idle_cycles;
    stalls_before = rx_stall_cycles;
    workload_cycles(MEASURE_CYCLES, 1'b1);
    throughput("rx_beats_per_kcycle", rx_beats - beats_before, cycle - start);
    $display("workload: %0d beats in %0d cycles, the MAC idle in %0d, a beat held by rx_tready in %0d",
             rx_beats - beats_before, cycle - start, mac_idle_cycles - idle_before, rx_stall_cycles - stalls_before);
    while (live.size() > 0)
      workload_cycles(1, 1'b0);
    wait_quiet();

    // One-line packets in an unbroken run to one message
    for (int offset = 0; offset < RUN_PACKETS; offset++)
      push_data(WORKLOAD_HANDLES, offset, 1, 0, offset == RUN_PACKETS - 1, 1, 0);
    headers_before = header_pulses;
    while (header_pulses == headers_before)
      wait_cycles(1);
    first_header = last_header_cycle;
    while (header_pulses < headers_before + RUN_PACKETS)
      wait_cycles(1);
    throughput("hh_headers_per_kcycle", longint'(RUN_PACKETS) - 1, last_header_cycle - first_header);
    $display("workload: %0d headers of one-line packets from cycle %0d to %0d", header_pulses - headers_before,
             first_header, last_header_cycle);
    wait_quiet();
  endtask

  // MIXED TRAFFIC
  // Running traffic at the MAC's full rate with what the workload run leaves out: configuration packets
  // of every command, slice drops, malformed packets, EXOKAY and error responses, translation drops,
  // random B delays and posts beside the headers. Bursts of one-line packets to distinct messages of one
  // slice, and slices that stop for a while, fill the top's queues until header credits are withheld.
  // The rate figures need the clean window of the workload run, so this traffic is not measured.

  localparam int MIXED_CYCLES = 8000;

  function automatic logic [63:0] mixed_base();
    logic [63:0] base;
    base = {1'b0, random.next64()} >> 1;
    case (random.range(0, 2))
      0: base[5:0] = 6'd0;
      1: base[11:0] = 12'(random.range(3900, 4095));
      default: ;
    endcase
    return base;
  endfunction

  function automatic void mixed_table_write(int handle);
    push_config(0, handle, mixed_base(), random.chance(20) ? random.range(1, 100) : random.range(320, 4000),
                !random.chance(10));
  endfunction

  // A duplicate overlaps a received line, out of range passes the message's end.
  function automatic void mixed_drop();
    live_message message;
    int reason;
    int lines;
    int length;
    int offset;
    reason = random.range(1, 4);
    lines = random.range(1, 8);
    if (reason == 3 || live.size() == 0) begin
      push_data(random.range(0, 255), random.range(0, 500), lines, 3, 1'b0, random.range(0, 3), 0);
      return;
    end
    message = live[random.range(0, live.size() - 1)];
    length = message.next_offset + message.lines_left;
    if (reason == 1 && message.next_offset == 0)
      reason = 2;
    case (reason)
      1: offset = random.range(0, message.next_offset - 1);
      2: offset = random.range(0, length - 1);
      default: offset = random.range(length > lines ? length - lines + 1 : 0, length + 40);
    endcase
    push_data(message.handle, offset, lines, reason, 1'b0, message.slice, 0);
  endfunction

  // Idle drops of one line, to one slice or spread over all four (slice -1)
  function automatic void mixed_burst(int count, int slice);
    for (int i = count; i > 0; i--)
      push_data(random.range(0, 255), random.range(0, 500), 1, 3, 1'b0, slice < 0 ? random.range(0, 3) : slice, 0);
  endfunction

  function automatic void mixed_packet();
    case (random.range(0, 99)) inside
      [0:2]: mixed_table_write(random.range(0, WORKLOAD_HANDLES - 1));
      [3:4]: push_config(random.range(1, 15), random.range(0, 255), random.next64(), 10, 1'b1);
      [5:6]: random_malformed();
      [7:18]: mixed_drop();
      [19:20]: mixed_burst(random.range(8, 40), random.chance(30) ? -1 : random.range(0, 3));
      default: void'(workload_packet(1'b1));
    endcase
  endfunction

  task automatic mixed_traffic();
    longint start;
    longint beats_before;
    longint out_before;
    longint waits_before[4];
    longint pause_end = 0;
    int episode = 0;
    int stopped;

    header_delay_max = 1;
    verdict_delay_min = SLICE_TURN;
    verdict_delay_max = SLICE_TURN + 4;
    aw_take_percent = 100;
    w_take_percent = 100;
    b_delay_min = 1;
    b_delay_max = 40;
    error_percent = 2;
    exokay_percent = 30;
    bubble_percent = 0;
    post_percent = 4;
    slice_stall_percent = 1;
    slice_stall_max = 150;
    for (int h = 0; h < WORKLOAD_HANDLES; h++)
      push_config(0, h, mixed_base(), random.range(320, 4000), 1'b1);

    start = cycle;
    beats_before = rx_beats;
    out_before = credits_out_cycles;
    waits_before = hub_waits;
    // Every 1000 cycles the MAC drains and a burst follows. The host stops behind more accepted beats
    // than the W credits, so the partition holds its verdict credits while the top's queues fill, or a
    // stopped slice holds the order's head while another slice's verdict slots fill.
    while (cycle < start + MIXED_CYCLES) begin
      if (pause_end <= cycle) begin
        aw_take_percent = 100;
        w_take_percent = 100;
      end
      if (cycle >= start + longint'(episode + 1) * 1000) begin
        while (mac_queue.size() > 0)
          wait_cycles(1);
        pause_end = cycle + longint'(random.range(100, 400));
        stopped = random.range(0, 3);
        if (episode % 3 == 1) begin
          slices[stopped].stall_end = pause_end;
          mixed_burst(1, stopped);
        end else begin
          aw_take_percent = 0;
          w_take_percent = 0;
          while (mac_queue.size() < 12)
            void'(workload_packet(1'b1));
        end
        case (episode % 3)
          0: mixed_burst(random.range(70, 100), -1);
          1: mixed_burst(random.range(30, 50), (stopped + random.range(1, 3)) % 4);
          default:
            for (int i = random.range(16, 24); i > 0; i--)
              if (random.chance(60))
                mixed_table_write(random.range(0, WORKLOAD_HANDLES - 1));
              else
                push_config(random.range(1, 15), random.range(0, 255), random.next64(), 10, 1'b1);
        endcase
        episode++;
      end
      while (mac_queue.size() < WORKLOAD_DEPTH)
        mixed_packet();
      wait_cycles(1);
    end
    aw_take_percent = 100;
    w_take_percent = 100;
    while (live.size() > 0)
      workload_cycles(1, 1'b0);
    $display("mixed: %0d beats in %0d cycles, header credits all out in %0d, hub held by request credits %0d, verdict slots %0d, order FIFO %0d, configuration intake %0d",
             rx_beats - beats_before, cycle - start, credits_out_cycles - out_before, hub_waits[0] - waits_before[0],
             hub_waits[1] - waits_before[1], hub_waits[2] - waits_before[2], hub_waits[3] - waits_before[3]);
    if (credits_out_cycles == out_before || hub_waits[0] == waits_before[0] || hub_waits[1] == waits_before[1]
        || hub_waits[3] == waits_before[3])
      fail("mixed traffic withholds header credits",
           "no cycle with all header credits out, or the hub never held by request credits, verdict slots or configuration intake");
    wait_quiet();
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) + 64'h51ACE);
    flush();
    case (test_name)
      "directed": ;
      "early": begin
        early_enable = 1'b1;
        header_delay_max = 0;
        hub_turn = 0;
        verdict_delay_max = 0;
        b_delay_max = 1;
      end
      "random": begin
        header_delay_max = random.range(0, 3);
        verdict_delay_max = random.range(2, 12);
        aw_take_percent = random.range(40, 100);
        w_take_percent = random.range(40, 100);
        b_delay_max = random.range(2, 24);
        error_percent = 3;
        exokay_percent = 20;
        bubble_percent = random.range(0, 30);
        slice_stall_percent = random.range(0, 4);
        slice_stall_max = random.range(2, 80);
        post_percent = random.range(0, 8);
      end
      "reset": begin
        verdict_delay_max = 6;
        aw_take_percent = 70;
        w_take_percent = 80;
        b_delay_max = 12;
        error_percent = 3;
        exokay_percent = 10;
        bubble_percent = 10;
        slice_stall_percent = 2;
        slice_stall_max = 40;
        post_percent = 3;
      end
      "handles": begin
        cycle_limit = 80000;
        verdict_delay_max = 8;
        aw_take_percent = 80;
        w_take_percent = 90;
        b_delay_min = 4;
        b_delay_max = 60;
        exokay_percent = 10;
        bubble_percent = 5;
        slice_stall_percent = 1;
        slice_stall_max = 60;
      end
      "replay": begin
        cycle_limit = 60000;
        verdict_delay_max = 6;
        b_delay_max = 20;
        error_percent = 5;
        exokay_percent = 10;
        bubble_percent = 10;
        slice_stall_percent = 2;
        slice_stall_max = 40;
        post_percent = 3;
      end
      "workload": begin
        header_delay_max = 0;
        verdict_delay_min = SLICE_TURN;
        verdict_delay_max = SLICE_TURN;
        b_delay_min = 4;
        b_delay_max = 4;
      end
      "backpressure": begin
        aw_take_percent = 15;
        w_take_percent = 25;
        b_delay_min = 5;
        b_delay_max = 40;
        verdict_delay_max = 11;
        header_delay_max = 4;
        error_percent = 2;
        slice_stall_percent = 2;
        slice_stall_max = 120;
        post_percent = 5;
      end
      default: fail("plusargs", $sformatf("unknown test %s", test_name));
    endcase

    rx_enable = early_enable;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    if (!early_enable)
      fork
        enable_after_init(random.range(1, 30));
      join_none

    case (test_name)
      "directed": directed();
      "early": early_traffic();
      "random": begin
        random_table();
        random_packets(400, cycle_limit);
        wait_quiet();
        mixed_traffic();
      end
      "backpressure": begin
        random_table();
        random_packets(250, cycle_limit);
        wait_quiet();
      end
      "reset": reset_traffic();
      "handles": handle_traffic(6);
      "replay": replay_traffic();
      "workload": workload_traffic();
      default: ;
    endcase

    $display("run %s seed %0d: %0d cycles, %0d packets, headers %0d data %0d config %0d malformed, %0d accepted, %0d translation drops",
             test_name, seed, cycle, packets_made, headers_seen[0], headers_seen[1], headers_seen[2], accepted,
             translation_drops);
    $display("host writes: %0d bursts, %0d beats, %0d EXOKAY and %0d error responses, %0d tokens, %0d with error",
             bursts_seen, beats_seen, exokay_responses, error_responses, tokens_seen, token_errors);
    $display("top: header credits all out in %0d cycles, hub held by request credits %0d, verdict slots %0d, order FIFO %0d, configuration intake %0d, verdict credits %0d; most %0d in order, %0d in one slice",
             credits_out_cycles, hub_waits[0], hub_waits[1], hub_waits[2], hub_waits[3], verdict_credit_waits,
             order_most, outstanding_most);
    $display("slice drops: %0d duplicate, %0d overflow, %0d idle, %0d out of range", drops[1], drops[2], drops[3],
             drops[4]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
