`timescale 1ns/1ps
module tb;
  import rxr_tb_pkg::*;

  // CLOCK
  real period_ns = 0.952;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  // Outputs with their width and the valid that qualifies them: 1'b1 for a valid or ready, and 1'b0
  // for scan_out, which carries no transfer in mode func. The output nets are declared from this
  // list and the DUT is connected by .*, so an output left out of it fails the build.
  `define RXR_TOP_OUTPUTS \
    `RXR_PORT(rx_tready,  1,   1'b1) \
    `RXR_PORT(msg_ready,  1,   1'b1) \
    `RXR_PORT(hw_awaddr,  64,  hw_awvalid) \
    `RXR_PORT(hw_awlen,   8,   hw_awvalid) \
    `RXR_PORT(hw_awvalid, 1,   1'b1) \
    `RXR_PORT(hw_wdata,   512, hw_wvalid) \
    `RXR_PORT(hw_wstrb,   64,  hw_wvalid) \
    `RXR_PORT(hw_wlast,   1,   hw_wvalid) \
    `RXR_PORT(hw_wvalid,  1,   1'b1) \
    `RXR_PORT(hw_bready,  1,   1'b1) \
    `RXR_PORT(cpl_tdata,  128, cpl_tvalid) \
    `RXR_PORT(cpl_tvalid, 1,   1'b1) \
    `RXR_PORT(scan_out,   8,   1'b0)

  `define RXR_TOP_INPUTS \
    `RXR_PORT(rx_tdata,   512, 1'b1) \
    `RXR_PORT(rx_tuser,   128, 1'b1) \
    `RXR_PORT(rx_tlast,   1,   1'b1) \
    `RXR_PORT(rx_tvalid,  1,   1'b1) \
    `RXR_PORT(msg_data,   128, 1'b1) \
    `RXR_PORT(msg_valid,  1,   1'b1) \
    `RXR_PORT(hw_awready, 1,   1'b1) \
    `RXR_PORT(hw_wready,  1,   1'b1) \
    `RXR_PORT(hw_bresp,   2,   1'b1) \
    `RXR_PORT(hw_bvalid,  1,   1'b1) \
    `RXR_PORT(cpl_tready, 1,   1'b1)

  logic         rst_n = 1'b0;
  logic [511:0] rx_tdata = '0;
  logic [127:0] rx_tuser = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic [127:0] msg_data = '0;
  logic         msg_valid = 1'b0;
  logic         hw_awready = 1'b0;
  logic         hw_wready = 1'b0;
  logic [1:0]   hw_bresp = 2'd0;
  logic         hw_bvalid = 1'b0;
  logic         cpl_tready = 1'b0;

  `define RXR_PORT(name, width, qualifier) logic [width-1:0] name;
  `RXR_TOP_OUTPUTS
  `undef RXR_PORT

  rxr_top dut (
    .scan_en (1'b0),
    .scan_in (8'd0),
    .*
  );

  // BENCH OBJECTS
  string test_name = "workload";
  int seed = 1;
  longint seed_value = 1;
  longint cycle_limit = 60000;
  prng random;
  rxr_model model;
  host_bridge bridge;
  mac_driver mac;
  message_poster poster;
  completion_sink sink;
  traffic_engine traffic;

  // RESET SEQUENCING AND PORT RULES
  int reset_request = 0;
  bit reset_resume = 1'b0;
  int reset_left = 20;
  int resets = 0;
  int low_cycles = 0;
  int high_cycles = 0;
  bit rx_ready_seen = 1'b0;
  bit msg_ready_seen = 1'b0;
  bit ports_ready = 1'b0;
  longint first_rx_ready = 0;
  longint first_msg_ready = 0;
  bit previous_live = 1'b0;
  logic [63:0] previous_awaddr = '0;
  logic [7:0] previous_awlen = '0;
  bit previous_aw_stall = 1'b0;
  logic [512+64:0] previous_w = '0;
  bit previous_w_stall = 1'b0;
  logic [127:0] previous_cpl = '0;
  bit previous_cpl_stall = 1'b0;
  longint last_progress = 0;
  longint rx_stalls = 0;
  longint host_stalls = 0;
  int record_wait = 0;
  int record_wait_longest = 0;
  longint last_response = 0;

  // DESIGN ASSERTIONS
  // The design's assertions judge state that only a reset defines, so they are switched on
  // once the first reset has reached every register.
  initial begin
    $assertoff;
    wait (low_cycles >= RESET_ACTED);
    $asserton;
  end

  function automatic void check_reset_rules();
    if (!rst_n) begin
      low_cycles++;
      high_cycles = 0;
      rx_ready_seen = 0;
      msg_ready_seen = 0;
      ports_ready = 0;
      if (low_cycles >= RESET_ACTED) begin
        if (rx_tready !== 1'b0 || msg_ready !== 1'b0)
          bench_error($sformatf("ready in reset: rx_tready %b msg_ready %b", rx_tready, msg_ready));
        if (hw_bready !== 1'b0 || cpl_tvalid !== 1'b0 || hw_awvalid !== 1'b0 || hw_wvalid !== 1'b0)
          bench_error($sformatf("host or completion port active in reset: bready %b cpl_tvalid %b awvalid %b wvalid %b",
                                hw_bready, cpl_tvalid, hw_awvalid, hw_wvalid));
      end
      return;
    end
    low_cycles = 0;
    high_cycles++;
    if ($isunknown({rx_tready, msg_ready, hw_awvalid, hw_wvalid, hw_bready, cpl_tvalid}))
      bench_error("control output unknown after reset");
    if (high_cycles > RESET_ACTED && hw_bready !== 1'b1)
      bench_error("hw_bready low after reset");
    if (rx_tready === 1'b1 && !rx_ready_seen) begin
      rx_ready_seen = 1;
      first_rx_ready = cycle;
    end
    if (msg_ready === 1'b1 && !msg_ready_seen) begin
      msg_ready_seen = 1;
      first_msg_ready = cycle;
    end
    if (!ports_ready && rx_ready_seen && msg_ready_seen) begin
      ports_ready = 1;
      $display("cycle %0d: ready %0d cycles after reset", cycle, high_cycles);
    end
    if (!ports_ready && high_cycles == READY_LIMIT + 1)
      bench_error($sformatf("not ready %0d cycles after reset: rx_tready seen %0d msg_ready seen %0d",
                            READY_LIMIT, rx_ready_seen, msg_ready_seen));
  endfunction

  // Valid is held and its payload kept until the handshake.
  function automatic void check_handshake_rules();
    bit live;
    live = rst_n && high_cycles > RESET_ACTED;
    if (live && previous_live) begin
      if (previous_aw_stall && (hw_awvalid !== 1'b1 || hw_awaddr !== previous_awaddr || hw_awlen !== previous_awlen))
        bench_error("write address changed or dropped before awready");
      if (previous_w_stall && (hw_wvalid !== 1'b1 || {hw_wdata, hw_wstrb, hw_wlast} !== previous_w))
        bench_error("write data changed or dropped before wready");
      if (previous_cpl_stall && (cpl_tvalid !== 1'b1 || cpl_tdata !== previous_cpl))
        bench_error("completion record changed or dropped before cpl_tready");
      if (hw_awvalid && $isunknown({hw_awaddr, hw_awlen}))
        bench_error("write address unknown while valid");
      if (hw_wvalid && $isunknown({hw_wstrb, hw_wlast}))
        bench_error("write strobes unknown while valid");
      if (cpl_tvalid && $isunknown(cpl_tdata))
        bench_error("completion record unknown while valid");
    end
    previous_live = live;
    previous_aw_stall = hw_awvalid === 1'b1 && hw_awready !== 1'b1;
    previous_awaddr = hw_awaddr;
    previous_awlen = hw_awlen;
    previous_w_stall = hw_wvalid === 1'b1 && hw_wready !== 1'b1;
    previous_w = {hw_wdata, hw_wstrb, hw_wlast};
    previous_cpl_stall = cpl_tvalid === 1'b1 && cpl_tready !== 1'b1;
    previous_cpl = cpl_tdata;
  endfunction

  // RESET REPLAY RECORD
  `define RXR_PORT(name, width, qualifier) logic [width-1:0] name;
  typedef struct packed {
    `RXR_TOP_OUTPUTS
  } output_sample;

  typedef struct packed {
    `RXR_TOP_INPUTS
  } input_sample;
  `undef RXR_PORT

  bit replay_recording = 1'b0;
  int replay_length = 0;
  longint release_cycle = 0;
  output_sample recorded_outputs[$];
  input_sample recorded_inputs[$];
  output_sample reference_outputs[$];
  input_sample reference_inputs[$];
  longint reference_release = 0;

  // Data outputs are recorded as zero while their valid is low.
  function automatic output_sample sample_outputs();
    output_sample sample;
    `define RXR_PORT(name, width, qualifier) sample.name = qualifier === 1'b1 ? name : '0;
    `RXR_TOP_OUTPUTS
    `undef RXR_PORT
    return sample;
  endfunction

  function automatic input_sample sample_inputs();
    input_sample sample;
    `define RXR_PORT(name, width, qualifier) sample.name = name;
    `RXR_TOP_INPUTS
    `undef RXR_PORT
    return sample;
  endfunction

  // CYCLE
  always @(posedge clk) begin
    bit rx_handshake;
    bit msg_handshake;
    bit b_handshake;
    bit driving;
    string mac_state;

    cycle++;
    rx_handshake = rst_n && rx_tvalid && rx_tready === 1'b1;
    msg_handshake = rst_n && msg_valid && msg_ready === 1'b1;
    b_handshake = rst_n && hw_bvalid && hw_bready === 1'b1;

    // handshakes of the edge
    if (rst_n) begin
      if (cpl_tvalid === 1'b1 && cpl_tready) begin
        void'(model.take_record(cpl_tdata));
        last_progress = cycle;
      end
      if (b_handshake) begin
        bridge.take_response();
        bridge.bvalid = 0;
        last_progress = cycle;
        last_response = cycle;
      end
      if (hw_awvalid === 1'b1 && hw_awready) begin
        bridge.take_address(hw_awaddr, hw_awlen);
        last_progress = cycle;
      end
      if (hw_wvalid === 1'b1 && hw_wready) begin
        bridge.take_data(hw_wdata, hw_wstrb, hw_wlast);
        last_progress = cycle;
      end
      bridge.match();
      if (rx_handshake) begin
        model.rx_beat(rx_tdata, rx_tuser, rx_tlast);
        mac.accepted();
        last_progress = cycle;
      end
      if (msg_handshake) begin
        model.post(msg_data);
        poster.accepted();
        last_progress = cycle;
      end
    end

    check_reset_rules();
    check_handshake_rules();
    if (replay_recording && rst_n && recorded_outputs.size() < replay_length) begin
      recorded_outputs.push_back(sample_outputs());
      recorded_inputs.push_back(sample_inputs());
    end

    // back-pressure seen
    if (ports_ready && rx_tvalid && rx_tready !== 1'b1)
      rx_stalls++;
    if (rst_n && (hw_awvalid === 1'b1 && !hw_awready || hw_wvalid === 1'b1 && !hw_wready))
      host_stalls++;
    if (rst_n && cpl_tvalid === 1'b1 && !cpl_tready)
      record_wait++;
    else
      record_wait = 0;
    if (record_wait > record_wait_longest)
      record_wait_longest = record_wait;

    // reset pin
    driving = rst_n;
    if (rst_n && reset_request > 0) begin
      rst_n <= 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      resets++;
      mac_state = "is between packets";
      if (mac.current != null)
        mac_state = reset_resume ? "resumes in mid-packet" : "abandons its packet";
      $display("cycle %0d: reset for %0d cycles, the MAC %s, %0d host bursts open or unanswered", cycle, reset_left,
               mac_state, bridge.address_queue.size() + bridge.response_queue.size());
      model.flush();
      mac.flush(reset_resume);
      poster.flush();
      bridge.flush();
      traffic.abandon();
      driving = 0;
    end else if (!rst_n) begin
      reset_left--;
      if (reset_left <= 0) begin
        rst_n <= 1'b1;
        release_cycle = cycle;
        driving = 1;
      end
    end

    // next values of the bench's outputs
    if (driving) begin
      traffic.step();
      mac.drive(rx_handshake);
      if (!mac.valid)
        mac.idle_cycles++;
      poster.drive(msg_handshake);
      bridge.drive();
      sink.drive();
    end
    rx_tvalid <= driving && mac.valid;
    rx_tdata <= mac.data;
    rx_tuser <= mac.user;
    rx_tlast <= mac.last;
    msg_valid <= driving && poster.valid;
    msg_data <= poster.data;
    hw_awready <= driving && bridge.awready;
    hw_wready <= driving && bridge.wready;
    hw_bvalid <= driving && bridge.bvalid;
    hw_bresp <= bridge.bresp;
    cpl_tready <= driving && sink.ready;

    if (cycle >= cycle_limit) begin
      bench_error($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end
  end

  // SCENARIO HELPERS
  int next_tag = 0;

  // Every handle has its own 16 MB, and the bits above and below it vary by handle so
  // that each address bit of the table and the write path toggles.
  function automatic longint unsigned region(int handle);
    longint unsigned mix;
    mix = longint'(handle + 1) * 64'h9E3779B97F4A7C15;
    return 64'h0000_0100_0000_0000 + (longint'(handle) << 24) + ((mix >> 20) & 64'h3FF) * 4096
           + (((mix >> 40) & 64'h3F_FFFF) << 41);
  endfunction

  function automatic void configure(int handle, longint unsigned base, int size, bit valid);
    rx_packet packet;
    packet = make_packet(config_header(COMMAND_TABLE_WRITE, next_tag, handle, base, size, valid), 1, traffic.new_key());
    next_tag++;
    mac.queue.push_back(packet);
  endfunction

  function automatic void command(int code);
    rx_packet packet;
    packet = make_packet(config_header(code, next_tag, random.range(0, 255), random.next64(), random.range(0, 1000), random.chance(50)),
                 1, traffic.new_key());
    next_tag++;
    mac.queue.push_back(packet);
  endfunction

  // Buffers lie 16 MB apart, so no host line is shared between handles.
  function automatic void set_up_table(int first, int count, bit misaligned);
    for (int h = first; h < first + count; h++)
      configure(h, region(h) + (misaligned ? longint'((h * 13 + 5) % 64) : 0), (1 << 18) - 1, 1'b1);
  endfunction

  function automatic post_item post(int id, int handle, int length, int generation);
    post_item item;
    item = make_post(post_descriptor(id, handle, length, generation));
    poster.queue.push_back(item);
    return item;
  endfunction

  function automatic rx_packet send(int id, int offset, int lines, int generation, post_item after);
    rx_packet packet;
    packet = make_packet(data_header(id, offset, lines, generation), lines, traffic.new_key());
    packet.post = after;
    mac.queue.push_back(packet);
    return packet;
  endfunction

  function automatic rx_packet send_raw(logic [127:0] header, int beats, bit tlast_at_end);
    rx_packet packet;
    packet = make_packet(header, beats, traffic.new_key());
    packet.tlast_at_end = tlast_at_end;
    mac.queue.push_back(packet);
    return packet;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    @(negedge clk);
    while (!(rst_n && ports_ready))
      @(negedge clk);
  endtask

  task automatic reset_block(int length, bit resume);
    reset_resume = resume;
    reset_request = length;
    @(negedge clk);
    while (!rst_n || reset_request > 0)
      @(negedge clk);
  endtask

  task automatic wait_sent();
    while (mac.busy() || poster.busy())
      @(negedge clk);
  endtask

  function automatic bit pending();
    return mac.busy() || poster.busy() || traffic.busy() || bridge.busy() || model.pending_records() > 0
           || model.configs.size() > 0 || model.lines.num() > 0;
  endfunction

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    @(negedge clk);
    while (pending() && cycle - start < limit && cycle - last_progress < 3000)
      @(negedge clk);
    if (pending()) begin
      bench_error($sformatf("not quiet after %0d cycles: mac %0d poster %0d messages %0d bursts %0d records %0d responses %0d host lines %0d",
                            cycle - start, mac.busy(), poster.busy(), traffic.live.size(), bridge.busy(),
                            model.pending_records(), model.configs.size(), model.lines.num()));
      for (int id = 0; id < MESSAGE_IDS; id++)
        if (model.records[id].size() > 0)
          $display("  completion still due for message %0d", id);
      finish_run();
    end
    wait_cycles(20);
  endtask

  task automatic check_counters();
    command(COMMAND_READ_COUNTERS);
    wait_quiet(5000);
  endtask

  function automatic void figure(string name, longint count, longint cycles);
    $display("FIGURE %s %0d", name, cycles > 0 ? count * 1000 / cycles : 0);
  endfunction

  function automatic void finish_run();
    $display("run %s seed %0d: %0d cycles, %0d resets, %0d rx beats, %0d host bursts, %0d host beats, %0d posts",
             test_name, seed, cycle, resets, model.rx_beats, bridge.bursts, bridge.beats, model.next_serial);
    $display("verdicts: accept %0d duplicate %0d overflow %0d idle %0d range %0d malformed %0d translation %0d, %0d configuration responses",
             model.verdicts[0], model.verdicts[1], model.verdicts[2], model.verdicts[3], model.verdicts[4],
             model.verdicts[5], model.verdicts[6], model.config_responses);
    $display("back-pressure: rx stalled %0d cycles, host stalled %0d cycles, longest wait of a completion record %0d cycles",
             rx_stalls, host_stalls, record_wait_longest);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL (%0d errors)", error_count);
    $fatal(1, "bench failed");
  endfunction

  // Sends a message in order and returns its last packet.
  function automatic rx_packet send_message(int id, int length, int generation, int packet_lines, post_item after);
    rx_packet packet;
    for (int offset = 0; offset < length; offset += packet_lines)
      packet = send(id, offset, length - offset < packet_lines ? length - offset : packet_lines, generation, after);
    return packet;
  endfunction

  // TESTS
  bit moved[HANDLES];

  function automatic longint unsigned home(int handle, bit misaligned);
    return region(handle) + (moved[handle] ? 64'h80_0000 : 0) + (misaligned ? longint'((handle * 13 + 5) % 64) : 0);
  endfunction

  task automatic start_reset(int length, bit resume);
    reset_resume = resume;
    reset_request = length;
    @(negedge clk);
    while (rst_n)
      @(negedge clk);
    foreach (moved[h])
      moved[h] = 0;
  endtask

  // The accesses offered from release on must be taken at the first ready cycle.
  task automatic check_first_access(rx_packet packet, post_item item, bit resumed);
    wait_ready();
    while (!packet.done || !item.accepted)
      @(negedge clk);
    if (!resumed && packet.done_cycle != first_rx_ready)
      bench_error($sformatf("first packet after reset taken at cycle %0d, rx_tready first high at %0d",
                            packet.done_cycle, first_rx_ready));
    if (item.accept_cycle != first_msg_ready)
      bench_error($sformatf("first post after reset taken at cycle %0d, msg_ready first high at %0d",
                            item.accept_cycle, first_msg_ready));
  endtask

  task automatic wait_done(rx_packet packet);
    while (!packet.done)
      @(negedge clk);
  endtask

  task automatic test_workload();
    longint beats_before;
    longint idle_before;
    longint start;
    rx_packet first;
    rx_packet final_packet;
    post_item item;
    post_item items[$];
    int id;

    wait_ready();
    set_up_table(0, 128, 0);

    // mixed lengths and messages
    traffic.use_ids(4'b1111, 0);
    traffic.use_handles(0, 64);
    traffic.length_min = 8;
    traffic.length_max = 320;
    traffic.live_limit = 24;
    traffic.mac_depth = 3;
    traffic.messages_left = 1000000;
    wait_cycles(1000);
    beats_before = model.rx_beats;
    idle_before = mac.idle_cycles;
    start = cycle;
    wait_cycles(10240);
    figure("rx_beats_per_kcycle", model.rx_beats - beats_before, cycle - start);
    $display("workload: the MAC had nothing to offer in %0d of %0d cycles", mac.idle_cycles - idle_before, cycle - start);
    traffic.messages_left = 0;
    wait_quiet(20000);

    // one-beat packets in an unbroken run to one message
    item = post(5, 0, 2048, 7);
    first = send(5, 0, 1, 7, item);
    for (int offset = 1; offset < 2048; offset++)
      final_packet = send(5, offset, 1, 7, item);
    wait_done(final_packet);
    figure("same_message_headers_per_kcycle", 2047, final_packet.done_cycle - first.done_cycle);
    wait_quiet(5000);

    // one-beat packets to distinct messages, alternating between slices 0 and 1
    for (int i = 0; i < 64; i++) begin
      items.push_back(post(id_in_slice(i, 0), i, 8, i));
      items.push_back(post(id_in_slice(i, 1), 64 + i, 8, i));
    end
    wait_sent();
    wait_cycles(POST_MARGIN);
    for (int line = 0; line < 8; line++)
      for (int i = 0; i < 64; i++) begin
        final_packet = send(id_in_slice(i, 0), line, 1, i, null);
        if (line == 0 && i == 0)
          first = final_packet;
        final_packet = send(id_in_slice(i, 1), line, 1, i, null);
      end
    wait_done(final_packet);
    figure("distinct_headers_per_kcycle", 1023, final_packet.done_cycle - first.done_cycle);
    wait_quiet(5000);
    check_counters();
  endtask

  task automatic test_drops();
    post_item item;
    post_item widest;
    post_item sparse;
    post_item malformed;
    post_item clipped;
    bit have[200];

    wait_ready();
    set_up_table(0, 16, 0);
    configure(2, 64'h0000_0200_0000_0000, 20'hFFFFF, 1'b1);
    configure(15, region(15), 32, 1'b1);
    command(COMMAND_CLEAR_COUNTERS);

    // packets for idle messages
    void'(send(700, 0, 1, 0, null));
    void'(send(701, 10, 4, 0, null));
    void'(send(702, 0, 64, 0, null));
    check_counters();

    item = post(1, 1, 100, 11);
    widest = post(2, 2, 20'hFFFFF, 22);
    malformed = post(3, 3, 64, 33);
    sparse = post(4, 4, 200, 44);
    clipped = post(5, 15, 64, 55);

    // duplicates and out of range
    void'(send(1, 0, 10, 11, item));
    void'(send(1, 5, 3, 11, item));
    void'(send(1, 8, 4, 11, item));
    void'(send(1, 0, 10, 11, item));
    void'(send(1, 10, 10, 11, item));
    void'(send(1, 95, 6, 11, item));
    void'(send(1, 100, 1, 11, item));
    void'(send(1, 120, 64, 11, item));
    command(COMMAND_READ_COUNTERS);
    void'(send(1, 20, 64, 11, item));
    void'(send(1, 60, 41, 11, item));
    void'(send(1, 84, 16, 11, item));

    // range at the 20-bit limit, where offset plus length carries out
    void'(send(2, 20'hFFFF0, 64, 22, widest));
    void'(send(2, 20'hFFFC1, 63, 22, widest));
    void'(send(2, 20'hFFFC0, 63, 22, widest));
    item = post(2, 2, 0, 23);
    void'(send(2, 0, 1, 22, item));

    // a full extent set, overflow and coalescing
    foreach (have[i])
      have[i] = 0;
    for (int k = 0; k < 16; k++) begin
      void'(send(4, 2 * k, 1, 44, sparse));
      have[2 * k] = 1;
    end
    void'(send(4, 40, 1, 44, sparse));
    void'(send(4, 32, 1, 44, sparse));
    void'(send(4, 0, 2, 44, sparse));
    void'(send(4, 1, 1, 44, sparse));
    void'(send(4, 31, 1, 44, sparse));
    void'(send(4, 40, 1, 44, sparse));
    void'(send(4, 50, 1, 44, sparse));
    void'(send(4, 32, 1, 44, sparse));
    void'(send(4, 41, 1, 44, sparse));
    void'(send(4, 39, 1, 44, sparse));
    command(COMMAND_READ_COUNTERS);
    have[1] = 1;
    have[31] = 1;
    have[40] = 1;
    have[32] = 1;
    have[41] = 1;
    have[39] = 1;
    for (int line = 0; line < 200; ) begin
      int count;
      if (have[line]) begin
        line++;
        continue;
      end
      count = 0;
      while (line + count < 200 && !have[line + count] && count < 64)
        count++;
      void'(send(4, line, count, 44, sparse));
      line += count;
    end

    // translation beyond a 32-line buffer
    void'(send(5, 0, 32, 55, clipped));
    void'(send(5, 32, 32, 55, clipped));

    // malformed packets, then the message with another generation in its headers
    for (int opcode = 2; opcode < 8; opcode++) begin
      logic [127:0] header;
      header = data_header(3, 0, 1, 33);
      header[3:1] = opcode[2:0];
      void'(send_raw(header, 1, 1));
    end
    void'(send_raw(data_header(3, 0, 0, 33), 1, 1));
    void'(send_raw(data_header(3, 0, 65, 33), 65, 1));
    void'(send_raw(data_header(3, 0, 127, 33), 3, 1));
    void'(send_raw(data_header(3, 0, 8, 33), 5, 1));
    void'(send_raw(data_header(3, 8, 4, 33), 6, 1));
    void'(send_raw(config_header(COMMAND_TABLE_WRITE, 200, 3, region(9), 100, 1'b1), 2, 1));
    void'(send_raw(config_header(COMMAND_CLEAR_COUNTERS, 201, 0, 0, 0, 1'b0), 3, 1));
    void'(send_raw(data_header(3, 16, 8, 33), 3, 0));
    void'(send_raw(data_header(3, 0, 1, 33), 129, 1));
    void'(send_raw(data_header(3, 0, 2, 33), 130, 1));
    void'(send(3, 16, 8, 33, malformed));
    void'(send(3, 0, 16, 99, malformed));
    void'(send(3, 24, 40, 200, malformed));

    // unknown commands and a post of length zero
    command(3);
    command(7);
    command(8);
    command(15);
    void'(post(6, 6, 0, 66));
    check_counters();

    // a repeated range, then one that overlaps it
    item = post(7, 7, 3, 77);
    void'(send(7, 0, 2, 77, item));
    void'(send(7, 0, 2, 77, item));
    void'(send(7, 1, 2, 77, item));
    void'(send(7, 2, 1, 77, item));
    check_counters();

    busy_slice_then_idle();
    command(COMMAND_CLEAR_COUNTERS);
    check_counters();
    drop_rates();
  endtask

  // Slice 0 takes a run of distinct messages and idle packets, then slice 2 gets one header.
  // Writes and counters must still follow the stream.
  task automatic busy_slice_then_idle();
    int ids[$];
    int late;

    set_up_table(20, 21, 0);
    for (int i = 0; i < 12; i++) begin
      ids.push_back(id_in_slice(40 + i, 0));
      void'(post(ids[i], 20 + i, 2, i));
    end
    late = id_in_slice(60, 2);
    void'(post(late, 40, 1, 60));
    wait_sent();
    wait_cycles(POST_MARGIN);
    foreach (ids[i]) begin
      void'(send(ids[i], 0, 1, i, null));
      if (i % 3 == 0)
        void'(send(id_in_slice(70 + i, 0), 0, 1, 0, null));
    end
    void'(send(late, 0, 1, 60, null));
    foreach (ids[i])
      void'(send(ids[i], 1, 1, i, null));
    check_counters();
  endtask

  // DROPS AT FULL RATE
  // Each feed offers a one-line packet in every cycle to line-aligned buffers, with the host always ready.
  // Beats taken at the port can run up to 128 beats, the staging buffer, ahead of the reader, which is 13
  // per kilocycle even over 10,000 cycles. The rate is taken instead from two accepted one-line markers,
  // DROP_WINDOW packets apart, as the beats from the first marker up to the second over the cycles between
  // their host writes. The stream is finished in order, and a reader that has fallen behind always has
  // beats waiting, so the buffer's fill drops out. The two markers' latency from the reader to the host
  // differs by a few cycles at most, so the error is under one beat per kilocycle.
  localparam int DROP_SETTLE   = 200;     // packets ahead of the first marker
  localparam int DROP_WINDOW   = 10000;   // packets from the first marker to the second
  localparam int DROP_RATE_MIN = 990;

  int drop_open[$];           // posted, valid entry, line 0 received
  int drop_untranslated[$];   // posted, invalid entry
  int drop_next_line[$];

  // The k-th packet of a feed: 0 duplicates, 1 idle messages, 2 translation drops, 3 pairs of identical
  // headers, 4 one duplicate to three accepted packets.
  function automatic rx_packet drop_packet(int feed, int k);
    int s;
    int id;
    int offset;
    int generation;

    s = k % 4;
    id = drop_open[s];
    offset = 0;
    generation = 1;
    case (feed)
      1: begin
        id = id_in_slice(168 + s, s);
        generation = 0;
      end
      2: begin
        id = drop_untranslated[s];
        offset = k / 4;
        generation = 2;
      end
      3: begin
        s = k / 2 % 4;
        id = drop_open[s];
        if (k % 2 == 0)
          drop_next_line[s]++;
        offset = drop_next_line[s] - 1;
      end
      4: if (k % 4 == 3) begin
        id = drop_open[k / 4 % 4];
      end else begin
        s = (k - k / 4) % 4;
        id = drop_open[s];
        drop_next_line[s]++;
        offset = drop_next_line[s] - 1;
      end
      default: ;
    endcase
    return send(id, offset, 1, generation, null);
  endfunction

  // An accepted packet at the next line of slice 0's open message, and the host line it is written to
  function automatic rx_packet drop_marker(output longint unsigned host_line);
    int offset;

    offset = drop_next_line[0];
    drop_next_line[0]++;
    host_line = (region(48) >> 6) + longint'(offset);
    return send(drop_open[0], offset, 1, 1, null);
  endfunction

  task automatic drop_feed(int feed);
    string names[5];
    string name;
    rx_packet markers[$];
    longint unsigned marker_lines[$];
    longint unsigned host_line;
    longint marker_sent[$];
    longint written[$];
    longint sent;
    longint beats;
    longint cycles;
    int k;

    names = '{"duplicate", "idle", "translation_drop", "identical_pair", "one_duplicate_in_four"};
    name = {names[feed], "_rx_beats_per_kcycle"};
    wait_quiet(5000);
    sent = 0;
    k = 0;
    while (written.size() < 2) begin
      while (mac.queue.size() < 8) begin
        if (k == DROP_SETTLE + DROP_WINDOW * markers.size() && markers.size() < 2) begin
          markers.push_back(drop_marker(host_line));
          marker_lines.push_back(host_line);
          marker_sent.push_back(sent);
          sent++;
        end
        void'(drop_packet(feed, k));
        k++;
        sent++;
      end
      @(negedge clk);

      // a marker is written once the model holds no line due at its address
      if (written.size() < markers.size() && markers[written.size()].done
          && !model.lines.exists(marker_lines[written.size()]))
        written.push_back(cycle);
    end

    beats = marker_sent[1] - marker_sent[0];
    cycles = written[1] - written[0];
    figure(name, beats, cycles);
    if (beats * 1000 < DROP_RATE_MIN * cycles)
      bench_error($sformatf("%s: %0d beats finished in %0d cycles with one offered in every cycle, at least %0d per 1000 expected",
                            name, beats, cycles, DROP_RATE_MIN));
  endtask

  task automatic drop_rates();
    post_item item;

    for (int s = 0; s < 4; s++) begin
      drop_open.push_back(id_in_slice(160 + s, s));
      drop_untranslated.push_back(id_in_slice(164 + s, s));
      drop_next_line.push_back(1);
    end
    foreach (drop_open[s]) begin
      configure(48 + s, region(48 + s), (1 << 18) - 1, 1'b1);
      configure(52 + s, region(52 + s), (1 << 18) - 1, 1'b0);
      // feeds 3 and 4 and the markers take about 3,300 lines of slice 0's message, so none completes
      item = post(drop_open[s], 48 + s, 4096, 1);
      void'(post(drop_untranslated[s], 52 + s, 4096, 2));
      void'(send(drop_open[s], 0, 1, 1, item));
    end
    for (int feed = 0; feed < 5; feed++)
      drop_feed(feed);
    check_counters();
  endtask

  task automatic test_config();
    int handle;
    int shrunk[$];

    wait_ready();
    foreach (moved[h])
      moved[h] = 0;
    set_up_table(0, 32, 0);
    traffic.use_ids(4'b1111, 0);
    traffic.use_handles(0, 32);
    traffic.length_min = 16;
    traffic.length_max = 160;
    traffic.live_limit = 10;
    traffic.messages_left = 50;
    while (traffic.busy()) begin
      wait_cycles(random.range(40, 160));
      handle = random.range(0, 31);
      case (random.range(0, 7))
        0, 1, 2: begin
          moved[handle] = !moved[handle];
          configure(handle, home(handle, 0), (1 << 18) - 1, 1'b1);
        end
        3: begin
          configure(handle, home(handle, 0), random.range(8, 64), 1'b1);
          shrunk.push_back(handle);
        end
        4: begin
          configure(handle, home(handle, 0), (1 << 18) - 1, 1'b0);
          shrunk.push_back(handle);
        end
        5: begin
          if (shrunk.size() > 0) begin
            handle = shrunk.pop_front();
            configure(handle, home(handle, 0), (1 << 18) - 1, 1'b1);
          end
        end
        6: command(COMMAND_READ_COUNTERS);
        default: command(random.range(3, 15));
      endcase
    end
    wait_quiet(10000);
    check_counters();
  endtask

  task automatic test_backpressure();
    wait_ready();
    set_up_table(0, 64, 0);
    bridge.aw_ready_percent = 60;
    bridge.w_ready_percent = 70;
    bridge.b_valid_percent = 60;
    bridge.b_delay_min = 1;
    bridge.b_delay_max = 40;
    sink.ready_percent = 60;
    mac.bubble_percent = 10;
    traffic.use_ids(4'b1111, 0);
    traffic.use_handles(0, 64);
    traffic.length_min = 4;
    traffic.length_max = 200;
    traffic.live_limit = 16;
    traffic.messages_left = 50;
    wait_cycles(1500);
    sink.hold_from = cycle;
    sink.hold_until = cycle + 1500;
    wait_cycles(1500);
    wait_quiet(20000);

    // one-line messages against a stopped completion stream
    sink.ready_percent = 100;
    traffic.length_min = 1;
    traffic.length_max = 1;
    traffic.live_limit = 64;
    traffic.messages_left = 300;
    wait_cycles(200);
    sink.hold_from = cycle;
    sink.hold_until = cycle + 1200;
    wait_cycles(1200);
    wait_quiet(10000);
    check_counters();
    completions_held_back();
    check_counters();
  endtask

  // HELD COMPLETIONS
  // Plan, Top: the hub's assertion bounds header to verdict by 11 cycles only for a header that meets
  // no contention. Forty one-line messages of slice 3 are posted on valid entries, and one completing
  // packet follows every 30 cycles while the completion stream, the AW and W channels, or the B
  // responses are held back. Each of these is legal back-pressure, so no assertion may fire, and every
  // record must leave with its own fields once the hold ends. The hold must have kept more records
  // waiting than the slice's completion queue (14) and the top's record FIFO (4) take, so that the
  // slice's request queue was stopped too.
  task automatic completions_held_back();
    sink.ready_percent = 100;
    mac.bubble_percent = 0;
    bridge.aw_ready_percent = 100;
    bridge.w_ready_percent = 100;
    bridge.b_valid_percent = 100;
    bridge.b_delay_min = 1;
    bridge.b_delay_max = 3;
    set_up_table(64, 40, 0);
    for (int hold = 0; hold < 3; hold++)
      completions_held(hold);
  endtask

  task automatic completions_held(int hold);
    string names[3];
    string name;
    int ids[$];
    int earlier[$];
    rx_packet packet;
    int most;

    names = '{"completion stream held", "AW and W held", "B responses late"};
    name = names[hold];
    while (ids.size() < 40)
      ids.push_back(id_in_slice(40 + ids.size(), 3));
    foreach (ids[i]) begin
      earlier.push_back(model.completions[ids[i]]);
      void'(post(ids[i], 64 + i, 1, 40 * hold + i));
    end
    wait_sent();
    wait_cycles(POST_MARGIN);
    case (hold)
      0: begin
        sink.hold_from = cycle;
        sink.hold_until = cycle + 1500;
      end
      1: begin
        bridge.aw_ready_percent = 0;
        bridge.w_ready_percent = 0;
      end
      default: begin
        bridge.b_delay_min = 300;
        bridge.b_delay_max = 1500;
      end
    endcase
    foreach (ids[i]) begin
      packet = send(ids[i], 0, 1, 40 * hold + i, null);
      packet.gap = 29;
    end
    most = 0;
    repeat (1500) begin
      @(negedge clk);
      if (model.pending_records() > most)
        most = model.pending_records();
    end
    $display("%s: up to %0d records waiting", name, most);
    if (most <= 18)
      bench_error($sformatf("%s: at most %0d records waited, too few to stop the slice's requests", name, most));
    bridge.aw_ready_percent = 100;
    bridge.w_ready_percent = 100;
    wait_quiet(5000);
    bridge.b_delay_min = 1;
    bridge.b_delay_max = 3;
    foreach (ids[i])
      if (model.completions[ids[i]] != earlier[i] + 1)
        bench_error($sformatf("%s: message %0d has %0d records", name, ids[i], model.completions[ids[i]] - earlier[i]));
  endtask

  task automatic test_axi();
    wait_ready();
    set_up_table(0, 32, 1);
    for (int h = 32; h < 40; h++)
      configure(h, region(h) + 4096 * (h - 31) - 64 * (h - 32) - (h - 32) * 7, (1 << 18) - 1, 1'b1);
    bridge.aw_ready_percent = 80;
    bridge.w_ready_percent = 80;
    bridge.b_valid_percent = 80;
    bridge.b_delay_max = 20;
    bridge.exokay_percent = 30;
    traffic.use_ids(4'b1111, 0);
    traffic.use_handles(0, 40);
    traffic.one_line_percent = 5;
    traffic.length_min = 64;
    traffic.length_max = 400;
    traffic.live_limit = 8;
    traffic.messages_left = 40;
    wait_quiet(30000);
    check_counters();

    page_crossings();
    misaligned_runs();
  endtask

  // Packets across 32 MB, 256 GB and 2 PB lines, where the page carry passes between its chunks.
  task automatic page_crossings();
    longint unsigned bases[6];
    post_item item;
    int id;

    bases = '{64'h0000_0000_0200_0000 - 256, 64'h0000_0000_0400_0000 - 256 + 37,
              64'h0000_0040_0000_0000 - 256, 64'h0000_0080_0000_0000 - 4096 - 192 + 5,
              64'h0008_0000_0000_0000 - 256, 64'h0010_0000_0000_0000 - 128 + 63};
    foreach (bases[k]) begin
      configure(60 + k, bases[k], 128, 1'b1);
      id = id_in_slice(330 + k, k % 4);
      item = post(id, 60 + k, 80, k);
      void'(send(id, 0, 8, k, item));
      void'(send(id, 8, 64, k, item));
      void'(send(id, 72, 8, k, item));
    end
    wait_quiet(5000);
  endtask

  // Short packets of every length to buffers of four alignments in turn, with gaps of 0 to 3 cycles.
  task automatic misaligned_runs();
    int shifts[4];
    int ids[4];
    post_item items[4];
    rx_packet packet;
    int offset;

    shifts = '{1, 17, 33, 63};
    for (int k = 0; k < 4; k++) begin
      configure(44 + k, region(44 + k) + longint'(shifts[k]), (1 << 18) - 1, 1'b1);
      ids[k] = id_in_slice(340 + k, k);
      items[k] = post(ids[k], 44 + k, 78 * 3, k);
    end
    offset = 0;
    for (int round = 0; round < 3; round++)
      for (int lines = 1; lines <= 12; lines++) begin
        for (int k = 0; k < 4; k++) begin
          packet = send(ids[k], offset, lines, k, items[k]);
          packet.gap = (lines + k + round) % 4;
        end
        offset += lines;
      end
    wait_quiet(5000);
    check_counters();
  endtask

  task automatic test_retransmit();
    post_item item;
    rx_packet packet;

    wait_ready();
    set_up_table(0, 32, 0);

    // directed: early end, late end, cut by sop, each followed by the good packet
    item = post(900, 31, 24, 3);
    packet = send_raw(data_header(900, 0, 8, 3), 5, 1);
    packet.post = item;
    void'(send(900, 0, 8, 3, item));
    void'(send_raw(data_header(900, 8, 8, 3), 10, 1));
    void'(send(900, 8, 8, 3, item));
    void'(send_raw(data_header(900, 16, 8, 3), 4, 0));
    void'(send(900, 16, 8, 3, item));
    wait_quiet(5000);

    traffic.use_ids(4'b1111, 0);
    traffic.use_handles(0, 31);
    traffic.length_min = 8;
    traffic.length_max = 200;
    traffic.malformed_percent = 40;
    traffic.duplicate_percent = 10;
    traffic.live_limit = 8;
    traffic.messages_left = 40;
    wait_quiet(30000);
    check_counters();
  endtask

  task automatic test_errors();
    post_item item;
    rx_packet packet;

    wait_ready();
    set_up_table(0, 16, 0);
    configure(1, region(1), 20, 1'b1);

    // translation beyond the buffer
    item = post(101, 1, 40, 1);
    void'(send_message(101, 40, 1, 10, item));

    // an invalid entry in mid-message
    item = post(102, 2, 64, 2);
    void'(send(102, 0, 16, 2, item));
    void'(send(102, 16, 16, 2, item));
    configure(2, region(2), (1 << 18) - 1, 1'b0);
    void'(send(102, 32, 16, 2, item));
    configure(2, region(2), (1 << 18) - 1, 1'b1);
    void'(send(102, 48, 16, 2, item));

    // error responses, one in mid-message and one on the completing packet
    bridge.failing_bursts[103] = 1;
    item = post(103, 3, 64, 3);
    void'(send_message(103, 64, 3, 16, item));
    bridge.failing_bursts[104] = 100;
    item = post(104, 4, 8, 4);
    void'(send_message(104, 8, 4, 8, item));
    wait_quiet(5000);

    // the error bits were cleared by the tokens
    configure(1, region(1), (1 << 18) - 1, 1'b1);
    item = post(105, 1, 40, 5);
    void'(send_message(105, 40, 5, 10, item));
    item = post(106, 3, 64, 6);
    void'(send_message(106, 64, 6, 16, item));

    // a post to an active message with its packets in flight
    item = post(107, 7, 64, 7);
    void'(send(107, 0, 16, 7, item));
    void'(send(107, 16, 16, 7, item));
    packet = send(107, 32, 16, 7, item);
    while (!item.accepted || cycle < item.accept_cycle + POST_MARGIN)
      @(negedge clk);
    item = post(107, 9, 32, 77);
    void'(send(107, 48, 16, 7, item));

    void'(post(108, 8, 0, 8));
    wait_quiet(5000);
    check_counters();

    held_responses();
    rejections_first();
    second_post_rejected();
    error_bit_sweep();
  endtask

  // The completion leaves only after the last B response, however late.
  task automatic held_responses();
    post_item item;
    rx_packet packet;
    int id;

    id = id_in_slice(120, 1);
    bridge.b_delay_min = 200;
    bridge.b_delay_max = 200;
    item = post(id, 10, 3, 12);
    packet = send_message(id, 3, 12, 1, item);
    while (model.completions[id] == 0 && cycle < item.accept_cycle + 2000)
      @(negedge clk);
    if (model.completions[id] == 0)
      bench_error("held responses: no completion");
    else if (model.completion_cycle[id] <= last_response || model.completion_cycle[id] > last_response + 60)
      bench_error($sformatf("held responses: completion at cycle %0d, last B response at %0d",
                            model.completion_cycle[id], last_response));
    if (last_response < packet.done_cycle + 200)
      bench_error($sformatf("held responses: last B response at %0d, packet done at %0d", last_response,
                            packet.done_cycle));
    bridge.b_delay_min = 1;
    bridge.b_delay_max = 3;
    wait_quiet(5000);
  endtask

  // Rejected posts leave without a token, in slice order, while the message stays open.
  task automatic rejections_first();
    post_item item;
    post_item again;
    int zero_id;
    int id;

    zero_id = id_in_slice(121, 2);
    id = id_in_slice(122, 2);
    void'(post(zero_id, 11, 0, 21));
    item = post(id, 12, 4, 22);
    again = post(id, 13, 4, 23);
    while (!again.accepted)
      @(negedge clk);
    wait_cycles(60);
    if (model.completions[zero_id] != 1 || model.completions[id] != 1)
      bench_error($sformatf("rejections: %0d length and %0d active records 60 cycles after the posts",
                            model.completions[zero_id], model.completions[id]));
    else if (model.completion_cycle[zero_id] >= model.completion_cycle[id])
      bench_error("rejections: the active rejection left before the length rejection");
    void'(send_message(id, 4, 22, 2, item));
    wait_quiet(5000);
  endtask

  // A second post with other fields is rejected with those fields, and the first one's buffer gets the data.
  task automatic second_post_rejected();
    post_item item;
    post_item again;
    int id;

    id = id_in_slice(123, 3);
    item = post(id, 14, 6, 31);
    again = post(id, 15, 9, 32);
    while (!again.accepted || cycle < again.accept_cycle + POST_MARGIN)
      @(negedge clk);
    void'(send_message(id, 6, 31, 4, null));
    wait_quiet(5000);
    check_counters();
  endtask

  // An error in the first packet of a message on every handle, with a message on another handle
  // completing in between. Responses to 768 bursts also pass every slot of the response queue.
  task automatic error_bit_sweep();
    post_item first;
    post_item other;

    set_up_table(0, HANDLES, 0);
    for (int h = 0; h < HANDLES; h++) begin
      first = post(512 + h, h, 2, h);
      other = post(768 + h, (h + 128) % HANDLES, 1, h);
      bridge.failing_bursts[512 + h] = 1;
      void'(send(512 + h, 0, 1, h, first));
      void'(send(768 + h, 0, 1, h, other));
      void'(send(512 + h, 1, 1, h, first));
    end
    wait_quiet(20000);
    check_counters();
  endtask

  task automatic traffic_after_reset(int first_handle);
    set_up_table(first_handle, 32 - first_handle, 0);
    traffic.use_handles(first_handle, 32 - first_handle);
    traffic.messages_left = 1000000;
  endtask

  task automatic test_reset_traffic();
    post_item item;
    rx_packet packet;

    // accesses from the first cycle after the power-up reset
    configure(0, region(0), (1 << 18) - 1, 1'b1);
    packet = mac.queue[0];
    item = post(200, 0, 16, 9);
    void'(send_message(200, 16, 9, 8, item));
    check_first_access(packet, item, 0);
    traffic.use_ids(4'b1111, 0);
    traffic.length_min = 4;
    traffic.length_max = 120;
    traffic.live_limit = 12;
    traffic_after_reset(1);

    // in mid-packet, the MAC resuming where it stopped
    wait_cycles(1500);
    while (!(mac.current != null && mac.beat >= 2 && mac.current.beats > 4))
      @(negedge clk);
    start_reset(16, 1);
    configure(0, region(0), (1 << 18) - 1, 1'b1);
    packet = mac.queue[0];
    item = post(201, 0, 16, 9);
    void'(send_message(201, 16, 9, 16, item));
    check_first_access(packet, item, 1);
    traffic_after_reset(1);

    // in mid-burst on the host port
    wait_cycles(1500);
    while (!(hw_wvalid && !hw_wlast))
      @(negedge clk);
    start_reset(20, 0);
    item = post(202, 0, 16, 9);
    configure(0, region(0), (1 << 18) - 1, 1'b1);
    packet = mac.queue[0];
    void'(send_message(202, 16, 9, 4, item));
    check_first_access(packet, item, 0);
    traffic_after_reset(1);

    // between packets: the first packet after reset counts
    wait_cycles(1500);
    while (!(rx_tvalid && rx_tlast && rx_tready))
      @(negedge clk);
    start_reset(16, 0);
    configure(0, region(0), (1 << 18) - 1, 1'b1);
    packet = mac.queue[0];
    item = post(203, 0, 16, 9);
    void'(send_message(203, 16, 9, 16, item));
    check_first_access(packet, item, 0);
    traffic_after_reset(1);
    wait_cycles(1500);
    traffic.messages_left = 0;
    wait_quiet(10000);
    check_counters();

    // with the host port stopped, so that every write queue is full
    set_up_table(0, 8, 0);
    bridge.aw_ready_percent = 0;
    bridge.w_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      item = post(id_in_slice(90 + i, i % 4), i, 64, 1);
      void'(send_message(id_in_slice(90 + i, i % 4), 64, 1, 8, item));
    end
    wait_cycles(600);
    start_reset(16, 0);
    bridge.aw_ready_percent = 100;
    bridge.w_ready_percent = 100;
    wait_ready();
    set_up_table(0, 8, 0);
    for (int i = 0; i < 8; i++) begin
      item = post(id_in_slice(90 + i, i % 4), i, 64, 2);
      void'(send_message(id_in_slice(90 + i, i % 4), 64, 2, 8, item));
    end
    wait_quiet(10000);
    check_counters();

    contexts_idle_after_reset();
    reset_replays();
  endtask

  task automatic test_reset_random();
    post_item item;
    post_item items[$];
    rx_packet packet;
    int ids[$];

    // a packet for an idle message and a post from the first cycle
    packet = send(301, 0, 1, 0, null);
    item = post(300, 0, 8, 1);
    check_first_access(packet, item, 0);
    configure(0, region(0), (1 << 18) - 1, 1'b1);
    void'(send_message(300, 8, 1, 4, item));
    check_counters();

    traffic.use_ids(4'b1111, 0);
    traffic.use_handles(1, 31);
    set_up_table(1, 31, 0);
    traffic.length_min = 1;
    traffic.length_max = 64;
    traffic.live_limit = 12;
    traffic.messages_left = 30;
    wait_quiet(10000);

    // reset with one-beat packets to distinct messages of one slice in flight
    set_up_table(32, 24, 0);
    for (int i = 0; i < 24; i++) begin
      ids.push_back(id_in_slice(i, 2));
      items.push_back(post(ids[i], 32 + i, 4, i));
    end
    wait_sent();
    wait_cycles(POST_MARGIN);
    for (int line = 0; line < 3; line++)
      foreach (ids[i])
        void'(send(ids[i], line, 1, i, null));
    wait_cycles(40);
    start_reset(16, 0);
    wait_ready();

    // those messages are idle now, then they take fresh posts
    set_up_table(32, 24, 0);
    foreach (ids[i])
      void'(send(ids[i], 0, 1, i, null));
    check_counters();
    items.delete();
    foreach (ids[i])
      items.push_back(post(ids[i], 32 + i, 4, i + 1));
    foreach (ids[i])
      void'(send(ids[i], 0, 4, i + 1, items[i]));
    wait_quiet(5000);
    check_counters();

    // after another reset no table entry is valid, so every packet is a translation drop
    start_reset(16, 0);
    wait_ready();
    items.delete();
    foreach (ids[i])
      items.push_back(post(ids[i], 32 + i, 2, i + 2));
    foreach (ids[i])
      void'(send_message(ids[i], 2, i + 2, 1, items[i]));
    wait_quiet(5000);
    check_counters();

    // reset while idle after full packets that cross 4 KB pages
    // Exactly 33 packets are sent, with no configuration packet after them. The count leaves
    // the write job queues one place past a multiple of 16, the farthest a reset has to take
    // them back, while the translation stages still hold a crossing packet.
    start_reset(16, 0);
    wait_ready();
    configure(60, region(60) + 5, (1 << 18) - 1, 1'b1);
    item = post(id_in_slice(70, 1), 60, 33 * 64, 7);
    void'(send_message(id_in_slice(70, 1), 33 * 64, 7, 64, item));
    wait_quiet(10000);
    start_reset(16, 0);
    wait_ready();

    // a short message after it
    configure(61, region(61) + 5, (1 << 18) - 1, 1'b1);
    item = post(id_in_slice(71, 1), 61, 70, 8);
    void'(send_message(id_in_slice(71, 1), 70, 8, 64, item));
    wait_quiet(5000);
    check_counters();

    whole_table_after_reset();
    records_lost_in_reset();
    slice0_tokens_in_reset();
  endtask

  // Interface, Reset at the ports: after a reset all buffer table entries are invalid. Every entry
  // is written valid and carries a message, then the block is reset. A message posted on each handle
  // afterwards, with no table write, has its packet dropped at translation: no host write, and a
  // completion of status 1 on every handle.
  task automatic whole_table_after_reset();
    post_item items[HANDLES];
    int earlier[HANDLES];

    set_up_table(0, HANDLES, 0);
    for (int h = 0; h < HANDLES; h++) begin
      items[h] = post(512 + h, h, 2, h % 256);
      void'(send_message(512 + h, 2, h % 256, 2, items[h]));
    end
    wait_quiet(10000);
    start_reset(16, 0);
    wait_ready();
    for (int h = 0; h < HANDLES; h++) begin
      earlier[h] = model.completions[768 + h];
      items[h] = post(768 + h, h, 3, (h + 1) % 256);
      void'(send(768 + h, 0, 2, (h + 1) % 256, items[h]));
      void'(send(768 + h, 2, 1, (h + 1) % 256, items[h]));
    end
    wait_quiet(10000);
    check_counters();
    for (int h = 0; h < HANDLES; h++)
      if (model.completions[768 + h] != earlier[h] + 1)
        bench_error($sformatf("whole table: %0d records for the message on handle %0d after the reset",
                              model.completions[768 + h] - earlier[h], h));
  endtask

  // Interface, Reset at the ports: records in progress are lost. With cpl_tready held low and the
  // B responses late, completion records of every slice wait for their tokens, rejected posts wait
  // behind them, and the block is reset. After the reset no record from before it may leave: the
  // model expects none, so a stale record fails on arrival. The same ids then carry new messages,
  // whose records must leave, each once, with the new fields.
  task automatic records_lost_in_reset();
    post_item items[$];
    int ids[$];
    int earlier[$];

    set_up_table(0, 16, 0);
    wait_quiet(5000);
    bridge.b_delay_min = 150;
    bridge.b_delay_max = 200;
    sink.hold_from = cycle;
    sink.hold_until = cycle + 100000;
    for (int i = 0; i < 12; i++) begin
      ids.push_back(id_in_slice(100 + i, i % 4));
      items.push_back(post(ids[i], i, 2, 60 + i));
      void'(send_message(ids[i], 2, 60 + i, 1, items[i]));
    end
    for (int i = 0; i < 4; i++)
      void'(post(id_in_slice(112 + i, i), 12 + i, 0, 70 + i));
    for (int n = 0; n < 400 && (mac.busy() || poster.busy()); n++)
      @(negedge clk);
    wait_cycles(60);
    start_reset(16, 0);
    bridge.b_delay_min = 1;
    bridge.b_delay_max = 3;
    sink.hold_until = 0;
    wait_ready();
    wait_cycles(400);
    set_up_table(0, 16, 0);
    items.delete();
    foreach (ids[i])
      earlier.push_back(model.completions[ids[i]]);
    foreach (ids[i]) begin
      items.push_back(post(ids[i], i, 3, 80 + i));
      void'(send_message(ids[i], 3, 80 + i, 3, items[i]));
    end
    wait_quiet(5000);
    foreach (ids[i])
      if (model.completions[ids[i]] != earlier[i] + 1)
        bench_error($sformatf("records lost in reset: %0d records for message %0d after the reset",
                              model.completions[ids[i]] - earlier[i], ids[i]));
    check_counters();
  endtask

  // Interface, Reset at the ports: after a reset all contexts are idle. Eight messages of each slice
  // take one-line packets in runs of six to distinct messages of one slice. The reads then come back
  // to back, so write-backs wait and several write-back entries of the slice stay dirty. The reset
  // falls at a different cycle of that traffic in each round. Every id live before it must then drop
  // a packet as idle and accept a new post.
  task automatic contexts_idle_after_reset();
    post_item items[$];
    int ids[$];
    int next_line[32];
    int message;

    for (int round = 0; round < 12; round++) begin
      ids.delete();
      items.delete();
      set_up_table(0, 32, 0);
      for (int i = 0; i < 32; i++) begin
        ids.push_back(id_in_slice(120 + i / 4, i % 4));
        items.push_back(post(ids[i], i, 64, round));
      end
      wait_sent();
      wait_cycles(POST_MARGIN);

      // runs of six headers to distinct messages of one slice
      foreach (next_line[i])
        next_line[i] = 0;
      for (int run = 0; run < 40; run++)
        for (int j = 0; j < 6; j++) begin
          message = ((run / 4 * 6 + j) % 8) * 4 + run % 4;
          void'(send(ids[message], next_line[message], 1, round, null));
          next_line[message]++;
        end
      wait_cycles(20 + round * 11);
      start_reset(16 + (round % 3) * 7, 0);
      wait_ready();

      // packets for the old ids are dropped as idle
      foreach (ids[i])
        void'(send(ids[i], i % 64, 1, round, null));
      check_counters();

      // and the same ids take new posts
      set_up_table(0, 32, 0);
      foreach (ids[i]) begin
        items[i] = post(ids[i], i, 2, round + 100);
        void'(send_message(ids[i], 2, round + 100, 1, items[i]));
      end
      wait_quiet(5000);
    end
  endtask

  // Interface, Reset at the ports: records in progress are lost. Slice 0 completes messages while
  // cpl_tready is low, so that its records and tokens pile up in the top, and the reset falls at a
  // different point of the token arrivals in each round. Slice 0 then runs messages whose B responses
  // are late, and each must complete exactly once, after its responses, with its own status.
  task automatic slice0_tokens_in_reset();
    post_item items[$];
    int ids[$];

    for (int round = 0; round < 14; round++) begin
      ids.delete();
      items.delete();
      set_up_table(0, 12, 0);
      wait_quiet(5000);
      bridge.b_delay_min = 1 + round % 4;
      bridge.b_delay_max = 4 + round % 4;
      sink.hold_from = cycle;
      sink.hold_until = cycle + 100000;
      for (int i = 0; i < 12; i++) begin
        ids.push_back(id_in_slice(140 + i, 0));
        items.push_back(post(ids[i], i, 1 + i % 2, 30 + round));
        void'(send_message(ids[i], 1 + i % 2, 30 + round, 1, items[i]));
      end
      wait_sent();
      wait_cycles(14 + round);
      start_reset(16 + (round % 2) * 5, 0);
      sink.hold_until = 0;
      wait_ready();

      // late responses, and an error on every third message
      set_up_table(0, 12, 0);
      bridge.b_delay_min = 30;
      bridge.b_delay_max = 60;
      foreach (ids[i]) begin
        if (i % 3 == round % 3)
          bridge.failing_bursts[ids[i]] = 1;
        items[i] = post(ids[i], i, 2, 50 + round);
        void'(send_message(ids[i], 2, 50 + round, 2, items[i]));
      end
      wait_quiet(5000);
    end
    bridge.b_delay_min = 1;
    bridge.b_delay_max = 3;
    check_counters();
  endtask

  // RESET REPLAY
  // Interface, Reset at the ports: a reset leaves no trace. After each of five resets, started in
  // different traffic and released in cycles of both parities, the bench drives the same seeded
  // traffic and records every output for REPLAY_CYCLES cycles. Each record must equal the first,
  // while the model checks the traffic as usual.
  localparam int REPLAY_CYCLES = 2400;
  localparam int REPLAY_COUNT  = 5;

  // Every source of stimulus restarts from one state, so that what the bench drives from the release
  // on depends only on the seed and on the DUT's outputs.
  function automatic void start_replay_traffic();
    random.reseed(seed_value * 31 + 7);
    next_tag = 0;
    traffic.restart(4'b1111, 6, 0, 32, 64'h4000_0000);
    traffic.length_min = 2;
    traffic.length_max = 150;
    traffic.packet_max = 64;
    traffic.one_line_percent = 20;
    traffic.reorder_percent = 25;
    traffic.duplicate_percent = 8;
    traffic.malformed_percent = 4;
    traffic.idle_percent = 3;
    traffic.live_limit = 12;
    traffic.mac_depth = 2;
    traffic.messages_left = 1000000;
    mac.bubble_percent = 5;
    bridge.aw_ready_percent = 75;
    bridge.w_ready_percent = 80;
    bridge.b_valid_percent = 80;
    bridge.b_delay_min = 1;
    bridge.b_delay_max = 20;
    bridge.exokay_percent = 20;
    bridge.failing_bursts.delete();
    bridge.failing_bursts[traffic.free_ids[2]] = 1;
    bridge.failing_bursts[traffic.free_ids[9]] = 1;
    sink.ready_percent = 85;
    sink.hold_from = -1;
    sink.hold_until = -1;
    set_up_table(0, 32, 0);
  endfunction

  // reset point of each replay
  function automatic bit replay_reset_point(int replay);
    case (replay)
      0: return mac.current != null && mac.beat >= 2 && mac.current.beats > 8;
      1: return hw_wvalid === 1'b1 && hw_wlast === 1'b0;
      2: return rx_tready === 1'b0 && rx_tvalid && hw_wvalid === 1'b1;
      3: return cpl_tvalid === 1'b1 && bridge.response_queue.size() > 0 && mac.current != null;
      default: return msg_valid && msg_ready === 1'b1 && mac.current != null;
    endcase
  endfunction

  function automatic void check_replay_activity(int replay);
    int beats;
    int posts;
    int host_beats;
    int responses;
    int records;
    beats = 0;
    posts = 0;
    host_beats = 0;
    responses = 0;
    records = 0;
    foreach (recorded_outputs[c]) begin
      beats += int'(recorded_inputs[c].rx_tvalid === 1'b1 && recorded_outputs[c].rx_tready === 1'b1);
      posts += int'(recorded_inputs[c].msg_valid === 1'b1 && recorded_outputs[c].msg_ready === 1'b1);
      host_beats += int'(recorded_outputs[c].hw_wvalid === 1'b1 && recorded_inputs[c].hw_wready === 1'b1);
      responses += int'(recorded_inputs[c].hw_bvalid === 1'b1 && recorded_outputs[c].hw_bready === 1'b1);
      records += int'(recorded_outputs[c].cpl_tvalid === 1'b1 && recorded_inputs[c].cpl_tready === 1'b1);
    end
    $display("reset replay %0d: %0d cycles recorded, %0d rx beats, %0d posts, %0d host beats, %0d B responses, %0d records",
             replay, recorded_outputs.size(), beats, posts, host_beats, responses, records);
    if (beats == 0 || posts == 0 || host_beats == 0 || responses == 0 || records == 0)
      bench_error($sformatf("reset replay %0d: a port saw no transfer in the recorded cycles", replay));
  endfunction

  // Outputs are compared cycle by cycle from the release. The inputs may differ only after an
  // output has, since the bench reacts to the outputs alone.
  function automatic void compare_replay(int replay);
    int differing[string];
    int first_output;
    int first_input;
    string input_port;
    int cycles;

    first_output = -1;
    first_input = -1;
    input_port = "";
    cycles = recorded_outputs.size() < reference_outputs.size() ? recorded_outputs.size() : reference_outputs.size();
    if (recorded_outputs.size() != reference_outputs.size())
      bench_error($sformatf("reset replay %0d: %0d cycles recorded, %0d in the first replay", replay,
                            recorded_outputs.size(), reference_outputs.size()));

    // stimulus
    for (int c = 0; c < cycles; c++) begin
      `define RXR_PORT(name, width, qualifier) \
      if (first_input < 0 && recorded_inputs[c].name !== reference_inputs[c].name) begin \
        first_input = c; \
        input_port = `"name`"; \
      end
      `RXR_TOP_INPUTS
      `undef RXR_PORT
      if (first_output < 0 && recorded_outputs[c] !== reference_outputs[c])
        first_output = c;
    end
    if (first_input >= 0 && (first_output < 0 || first_input <= first_output))
      bench_error($sformatf("reset replay %0d: the bench drove %s differently in cycle %0d after rst_n rises, before any output differed",
                            replay, input_port, first_input));

    // outputs
    for (int c = 0; c < cycles; c++) begin
      `define RXR_PORT(name, width, qualifier) \
      if (recorded_outputs[c].name !== reference_outputs[c].name) begin \
        if (!differing.exists(`"name`")) begin \
          differing[`"name`"] = 0; \
          bench_error($sformatf("reset replay %0d: %s is %h in cycle %0d after rst_n rises (bench cycle %0d), %h in the first replay (bench cycle %0d)", \
                                replay, `"name`", recorded_outputs[c].name, c, release_cycle + 1 + c, \
                                reference_outputs[c].name, reference_release + 1 + c)); \
        end \
        differing[`"name`"]++; \
      end
      `RXR_TOP_OUTPUTS
      `undef RXR_PORT
    end
    foreach (differing[port])
      $display("reset replay %0d: %s differs in %0d of %0d cycles", replay, port, differing[port], cycles);
  endfunction

  task automatic reset_replay(int replay, int length, int parity);
    int waited;

    waited = 0;
    while (!(replay_reset_point(replay) && (cycle + 1 + length) % 2 == parity) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 5000)
      bench_error($sformatf("reset replay %0d: the traffic never reached its reset point", replay));
    start_reset(length, 0);
    start_replay_traffic();
    recorded_outputs.delete();
    recorded_inputs.delete();
    replay_length = REPLAY_CYCLES;
    replay_recording = 1;
    while (!rst_n)
      @(negedge clk);

    // a stopped host port, then a held completion stream, at fixed points after the release
    wait_cycles(800);
    command(COMMAND_READ_COUNTERS);
    bridge.aw_ready_percent = 0;
    bridge.w_ready_percent = 0;
    wait_cycles(200);
    bridge.aw_ready_percent = 75;
    bridge.w_ready_percent = 80;
    wait_cycles(300);
    sink.hold_from = cycle;
    sink.hold_until = cycle + 300;
    while (recorded_outputs.size() < replay_length)
      @(negedge clk);
    replay_recording = 0;

    $display("reset replay %0d: %0d-cycle reset released at cycle %0d", replay, length, release_cycle);
    if (release_cycle % 2 != parity)
      bench_error($sformatf("reset replay %0d: released at cycle %0d, parity %0d expected", replay, release_cycle, parity));
    check_replay_activity(replay);
    if (replay == 0) begin
      reference_outputs = recorded_outputs;
      reference_inputs = recorded_inputs;
      reference_release = release_cycle;
    end else begin
      compare_replay(replay);
    end
  endtask

  // Reset lengths of 16 and 17 cycles are each released once in an even and once in an odd cycle.
  // The resets fall in mid-packet, in a host burst, with the host port stopped and the staging
  // buffer full, with records and B responses held, and in mid-packet as a post is taken.
  task automatic reset_replays();
    int lengths[REPLAY_COUNT];
    int parities[REPLAY_COUNT];

    lengths = '{16, 17, 16, 17, 29};
    parities = '{0, 1, 1, 0, 1};
    set_up_table(0, 32, 0);
    traffic.use_handles(0, 32);
    traffic.length_min = 64;
    traffic.length_max = 200;
    traffic.messages_left = 1000000;
    for (int replay = 0; replay < REPLAY_COUNT; replay++) begin
      case (replay)
        2: begin
          bridge.aw_ready_percent = 0;
          bridge.w_ready_percent = 0;
          wait_cycles(600);
        end
        3: begin
          bridge.b_delay_min = 80;
          bridge.b_delay_max = 120;
          sink.hold_from = cycle;
          sink.hold_until = cycle + 100000;
          wait_cycles(500);
        end
        default: ;
      endcase
      reset_replay(replay, lengths[replay], parities[replay]);
    end
    traffic.messages_left = 0;
    wait_quiet(20000);
    check_counters();
  endtask

  task automatic test_slice();
    post_item items[$];
    rx_packet packet;
    int ids[$];

    wait_ready();
    set_up_table(0, 32, 0);
    for (int s = 0; s < 4; s++) begin
      ids.delete();
      items.delete();
      for (int i = 0; i < 32; i++) begin
        ids.push_back(id_in_slice(32 * s + i, s));
        items.push_back(post(ids[i], i, 8, s));
      end
      wait_sent();
      wait_cycles(POST_MARGIN);

      // bursts to distinct messages
      for (int line = 0; line < 2; line++)
        foreach (ids[i])
          void'(send(ids[i], line, 1, s, null));

      // same-message pairs with 0 to 5 idle cycles between them
      foreach (ids[i]) begin
        void'(send(ids[i], 2, 1, s, null));
        packet = send(ids[i], 3, 1, s, null);
        packet.gap = i % 6;
      end

      // same-message pairs with one or two other headers between them
      foreach (ids[i]) begin
        void'(send(ids[i], 4, 1, s, null));
        void'(send(ids[(i + 1) % 32], 5 + (i % 2), 1, s, null));
      end
      foreach (ids[i])
        void'(send(ids[i], i % 2 == 0 ? 5 : 6, 1, s, null));
      foreach (ids[i])
        void'(send(ids[i], 7, 1, s, null));
      wait_quiet(5000);
    end

    // six messages of one slice in random interleaving, with repeats
    for (int s = 0; s < 4; s++) begin
      int next_line[6];
      int left;
      ids.delete();
      for (int j = 0; j < 6; j++) begin
        ids.push_back(id_in_slice(150 + 6 * s + j, s));
        void'(post(ids[j], 8 + j, 64, j));
        next_line[j] = 0;
      end
      wait_sent();
      wait_cycles(POST_MARGIN);
      left = 6 * 64;
      while (left > 0) begin
        int j;
        j = random.range(0, 5);
        if (next_line[j] == 64)
          continue;
        packet = send(ids[j], next_line[j], 1, j, null);
        if (random.chance(10))
          packet.gap = random.range(1, 3);
        if (next_line[j] > 0 && random.chance(10))
          void'(send(ids[j], next_line[j] - 1, 1, j, null));
        next_line[j]++;
        left--;
      end
      wait_quiet(5000);
    end

    // random extents with overlaps, coalescing and overflow, then an in-order sweep
    ids.delete();
    for (int i = 0; i < 8; i++) begin
      ids.push_back(id_in_slice(200 + i, i % 4));
      void'(post(ids[i], i, 96, 9));
    end
    wait_sent();
    wait_cycles(POST_MARGIN);
    for (int k = 0; k < 8 * 48; k++) begin
      int i;
      int lines;
      i = random.range(0, 7);
      lines = random.range(1, 3);
      packet = send(ids[i], random.range(0, 96 - lines), lines, 9, null);
      if (random.chance(20))
        packet.gap = random.range(1, 3);
    end
    for (int line = 0; line < 96; line++)
      foreach (ids[i])
        void'(send(ids[i], line, 1, 9, null));
    wait_quiet(5000);
    check_counters();

    repost_race();
    back_to_back();
    gap_sweep();
    records_held();
    distinct_rate();
    long_messages();
    sets_through_memory();
    longest_message();
    extent_orders();
    extent_sweep();
    check_counters();
    posts_among_header_runs();
  endtask

  // Interface, Verdict reasons: the same gaps at every place in a set of up to 16 extents. Message p
  // of each slice gets p + 1 extents below (the even lines 0 to 2p) and one above (line 2p + 6). Line
  // 2p + 1 joins extent p from above with that gap still open over it, line 2p + 3 lands in the gap and
  // must be accepted, then 2p + 2 and 2p + 4 to 2p + 5 bridge, 2p + 3 comes again as a duplicate, and
  // the odd lines below and the tail complete the message.
  task automatic extent_sweep();
    post_item items[4][15];
    int ids[4][15];

    set_up_table(64, 60, 0);
    for (int p = 0; p < 15; p++)
      for (int s = 0; s < 4; s++) begin
        ids[s][p] = id_in_slice(100 + p, s);
        items[s][p] = post(ids[s][p], 64 + 15 * s + p, 40, 60 + p);
      end
    for (int p = 0; p < 15; p++)
      for (int s = 0; s < 4; s++) begin
        for (int e = 0; e <= p; e++)
          void'(send(ids[s][p], 2 * e, 1, 60 + p, items[s][p]));
        void'(send(ids[s][p], 2 * p + 6, 1, 60 + p, items[s][p]));
        void'(send(ids[s][p], 2 * p + 1, 1, 60 + p, items[s][p]));
        void'(send(ids[s][p], 2 * p + 3, 1, 60 + p, items[s][p]));
        void'(send(ids[s][p], 2 * p + 2, 1, 60 + p, items[s][p]));
        void'(send(ids[s][p], 2 * p + 4, 2, 60 + p, items[s][p]));
        void'(send(ids[s][p], 2 * p + 3, 1, 60 + p, items[s][p]));
        for (int e = 0; e < p; e++)
          void'(send(ids[s][p], 2 * e + 1, 1, 60 + p, items[s][p]));
        void'(send(ids[s][p], 2 * p + 7, 33 - 2 * p, 60 + p, items[s][p]));
      end
    wait_quiet(10000);
    for (int p = 0; p < 15; p++)
      for (int s = 0; s < 4; s++)
        if (!items[s][p].accepted)
          bench_error($sformatf("extent sweep: post of message %0d not taken", ids[s][p]));
  endtask

  // Lines out of order that leave gaps on both sides of a packet (interface, Verdict reasons: a
  // packet is accepted when it overlaps no received line). A packet joins the extent below it while
  // another extent lies above, joins the extent above with a gap below, lands between two extents,
  // and bridges two; every gap is then filled, and lines already received come again as duplicates.
  // The first pass interleaves one message of each slice, the second sends each slice's message
  // back to back in packets of two and four lines.
  task automatic extent_orders();
    int single[$];
    int offsets[$];
    int counts[$];
    int ids[4];
    post_item items[4];
    rx_packet packet;

    single = '{0, 8, 1, 3, 7, 5, 12, 2, 4, 6, 2, 10, 9, 11, 1, 13, 15, 14};
    for (int h = 16; h < 24; h++)
      configure(h, region(h), (1 << 18) - 1, 1'b1);
    for (int s = 0; s < 4; s++) begin
      ids[s] = id_in_slice(252 + s, s);
      items[s] = post(ids[s], 16 + s, 16, 40 + s);
    end
    foreach (single[k])
      for (int s = 0; s < 4; s++)
        void'(send(ids[s], single[k], 1, 40 + s, items[s]));
    wait_quiet(5000);

    offsets = '{0, 12, 2, 6, 10, 3, 4, 8, 14, 20, 23, 18, 0};
    counts  = '{2, 2,  2, 2, 2,  2, 2, 2, 4,  4,  1,  2,  2};
    for (int s = 0; s < 4; s++) begin
      ids[s] = id_in_slice(252 + s, s);
      items[s] = post(ids[s], 20 + s, 24, 50 + s);
    end
    for (int s = 0; s < 4; s++)
      foreach (offsets[k]) begin
        packet = send(ids[s], offsets[k], counts[k], 50 + s, items[s]);
        if (s >= 2)
          packet.gap = k % 3;
      end
    wait_quiet(5000);
  endtask

  // The header that completes a message and a new post of its ID reach the slice in the same
  // cycle. The header goes first, so the post opens a new message.
  task automatic repost_race();
    post_item item;
    post_item again;
    rx_packet packet;
    int id;

    id = id_in_slice(230, 1);
    item = post(id, 16, 2, 1);
    void'(send(id, 0, 1, 1, item));
    wait_quiet(2000);
    packet = send(id, 1, 1, 1, null);
    wait_cycles(HEADER_PATH - POST_PATH);
    again = post(id, 17, 2, 2);
    while (!packet.done || !again.accepted)
      @(negedge clk);
    if (again.accept_cycle - packet.done_cycle != HEADER_PATH - POST_PATH)
      bench_error($sformatf("repost race: header at cycle %0d and post at %0d", packet.done_cycle, again.accept_cycle));
    void'(send(id, 0, 2, 2, again));
    wait_quiet(2000);
  endtask

  // Eight distinct messages of one slice back to back, twice, at one header every two cycles.
  task automatic back_to_back();
    rx_packet first;
    rx_packet packet;
    int span;

    for (int i = 0; i < 8; i++)
      void'(post(id_in_slice(128 + i, 1), i, 2, i));
    wait_sent();
    wait_cycles(POST_MARGIN);
    for (int line = 0; line < 2; line++)
      for (int i = 0; i < 8; i++) begin
        packet = send(id_in_slice(128 + i, 1), line, 1, i, null);
        if (line == 0 && i == 0)
          first = packet;
      end
    wait_done(packet);
    span = int'(packet.done_cycle - first.done_cycle);
    if (span > 2 * 15 + 2)
      bench_error($sformatf("back to back: 16 distinct headers of one slice took %0d cycles", span));
    wait_quiet(2000);
  endtask

  // Three headers to one message, 1 to 8 cycles apart, in every slice. The last one closes
  // the gap between the other two, so it must see both.
  task automatic gap_sweep();
    rx_packet packet;
    int id;

    for (int s = 0; s < 4; s++)
      for (int first_gap = 0; first_gap < 8; first_gap++) begin
        for (int second_gap = 0; second_gap < 8; second_gap++)
          void'(post(id_in_slice(136 + second_gap, s), second_gap, 3, first_gap));
        wait_sent();
        wait_cycles(POST_MARGIN);
        for (int second_gap = 0; second_gap < 8; second_gap++) begin
          id = id_in_slice(136 + second_gap, s);
          packet = send(id, 0, 1, first_gap, null);
          packet.gap = 24;
          packet = send(id, 2, 1, first_gap, null);
          packet.gap = first_gap;
          packet = send(id, 1, 1, first_gap, null);
          packet.gap = second_gap;
        end
        wait_quiet(2000);
      end
  endtask

  // Completions of one slice pile up behind a stopped completion stream while its headers
  // keep arriving. None is lost.
  task automatic records_held();
    int ids[$];

    sink.hold_from = cycle;
    sink.hold_until = cycle + 800;
    for (int i = 0; i < 24; i++) begin
      ids.push_back(id_in_slice(174 + i, 2));
      void'(post(ids[i], i, i < 16 ? 1 : 3, i));
    end
    wait_sent();
    wait_cycles(POST_MARGIN);
    foreach (ids[i])
      void'(send(ids[i], 0, 1, i, null));
    for (int i = 16; i < 24; i++)
      void'(send(ids[i], 1, 2, i, null));
    wait_cycles(600);
    if (model.pending_records() == 0)
      bench_error("records held: no record waiting behind the stopped stream");
    wait_quiet(5000);
  endtask

  // One-beat packets to 250 distinct messages of one slice, offered one every two cycles.
  task automatic distinct_rate();
    rx_packet first;
    rx_packet packet;

    set_up_table(0, HANDLES, 0);
    for (int i = 0; i < 250; i++)
      void'(post(id_in_slice(i, 1), i, 2, i));
    wait_sent();
    wait_cycles(POST_MARGIN);
    for (int line = 0; line < 2; line++)
      for (int i = 0; i < 250; i++) begin
        packet = send(id_in_slice(i, 1), line, 1, i, null);
        packet.gap = 1;
        if (line == 0 && i == 0)
          first = packet;
      end
    wait_done(packet);
    figure("distinct_one_slice_headers_per_kcycle", 499, packet.done_cycle - first.done_cycle);
    wait_quiet(5000);
  endtask

  // Messages longer than 2^k lines for k = 8 to 19 must not complete at the length's low bits.
  task automatic long_messages();
    post_item item;
    int id;
    int low;

    configure(255, region(255), (1 << 18) - 1, 1'b1);
    for (int k = 8; k < 20; k++) begin
      id = id_in_slice(232 + k, k % 4);
      low = 2 + k % 5;
      item = post(id, 255, (1 << k) + low, k);
      void'(send(id, 16 * k, 1, k, item));
      void'(send(id, 16 * k + 1, low - 1, k, item));
    end
    wait_quiet(5000);
  endtask

  // Extent sets of up to 16 extents anywhere in 2^20 lines, eight messages a slice in turn,
  // so that each header finds its set evicted and reads it from the memory. Probes next to
  // and over the extents held exercise coalescing, duplicates and overflow.
  task automatic sets_through_memory();
    int ids[32];

    for (int m = 0; m < 32; m++) begin
      ids[m] = id_in_slice(200 + m / 4, m % 4);
      configure(200 + m, 64'h0000_0002_0000_0000 + (longint'(m) << 28), 20'hFFFFF, 1'b1);
      void'(post(ids[m], 200 + m, 20'hFFFFF, m));
    end
    wait_sent();
    wait_cycles(POST_MARGIN);
    for (int round = 0; round < 64; round++)
      foreach (ids[m]) begin
        int count;
        int offset;
        int lines;
        int pick;
        count = model.extent_start[ids[m]].size();
        lines = random.range(1, 4);
        offset = random.range(0, 20'hFFFFF - 65);
        if (count > 0 && random.chance(60)) begin
          pick = random.range(0, count - 1);
          case (random.range(0, 4))
            0: begin
              offset = model.extent_start[ids[m]][pick];
              lines = model.extent_end[ids[m]][pick] - offset;
            end
            1: offset = model.extent_start[ids[m]][pick] - lines;
            2: offset = model.extent_end[ids[m]][pick];
            3: offset = model.extent_end[ids[m]][pick] - 1;
            default: if (pick + 1 < count) begin
              offset = model.extent_end[ids[m]][pick];
              lines = model.extent_start[ids[m]][pick + 1] - offset;
            end
          endcase
          if (offset < 0 || lines < 1 || lines > 64 || offset + lines > 20'hFFFFF) begin
            offset = model.extent_end[ids[m]][pick];
            lines = 1;
          end
        end
        void'(send(ids[m], offset, lines, m, null));
      end
    wait_quiet(30000);
  endtask

  // A message of 2^16 + 64 lines, so that the lines received pass bit 16 before it completes.
  task automatic longest_message();
    post_item item;
    int id;

    id = id_in_slice(231, 2);
    item = post(id, 254, (1 << 16) + 64, 5);
    void'(send_message(id, (1 << 16) + 64, 5, 64, item));
    wait_quiet(80000);
  endtask

  // POSTS AMONG HEADER RUNS
  // Interface, Ordering: a post reaches its slice's request order 3 cycles after its handshake when the
  // intake holds no earlier post and the slice has a request credit, and the slice serves headers and
  // posts in the order they arrive. Posts go to slice 2 while headers reach it in every cycle, or at its
  // full rate of one every two cycles, and the record of a post of length 0 must leave within a bound
  // counted from the post's handshake. At a busy slice that is the post path (3), twelve requests queued
  // ahead at two cycles each (24) and the header-to-verdict loop (11), about 40 cycles.
  localparam int BUSY_ANSWER_LIMIT   = 64;
  localparam int IDLE_ANSWER_LIMIT   = 24;   // post path, slice stages I to W and the record's way out, about 16
  localparam int QUEUED_ANSWER_LIMIT = 32;   // the same behind a post that waits for a credit of the busy slice

  int early_ids[$];
  int early_records[$];
  int early_leads[$];
  logic [127:0] last_record;

  always @(posedge clk)
    if (rst_n && cpl_tvalid === 1'b1 && cpl_tready)
      last_record <= cpl_tdata;

  task automatic posts_among_header_runs();
    string names[4];
    int targets[4];
    int limits[4];
    rx_packet first;
    post_item zero;
    int earlier;

    names = '{"post in a message run", "post to an idle slice", "post to a busy slice",
              "post to an idle slice behind one to a busy slice"};
    targets[0] = id_in_slice(209, 2);
    targets[1] = id_in_slice(211, 0);
    targets[2] = id_in_slice(210, 2);
    targets[3] = targets[1];
    limits = '{BUSY_ANSWER_LIMIT, IDLE_ANSWER_LIMIT, BUSY_ANSWER_LIMIT, QUEUED_ANSWER_LIMIT};
    set_up_table(0, 64, 0);

    // A same-message run takes a post of length 0, and a busy slice's run takes one to the idle slice 0,
    // one to slice 2, and one to slice 0 right behind another to slice 2. A run of each kind then takes
    // new messages posted ahead of their first beat.
    for (int run = 0; run < 4; run++) begin
      if (run % 2 == 0)
        first = message_run(id_in_slice(208 + 3 * run, 2), 40 + run / 2, 1 + run);
      else
        busy_slice_run(1 + run, first);
      wait_done(first);
      wait_cycles(100);
      if (run < 2) begin
        for (int c = run == 0 ? 0 : 1; c < (run == 0 ? 1 : 4); c++) begin
          wait_cycles(20);
          if (c == 3)
            void'(post(id_in_slice(212, 2), 60, 0, 9));
          earlier = model.completions[targets[c]];
          zero = post(targets[c], 60, 0, 5 + c);
          answered_within(names[c], zero, earlier, limits[c]);
        end
      end else begin
        for (int k = run == 2 ? 0 : 8; k < (run == 2 ? 8 : 12); k++)
          post_ahead_of_first_beat(id_in_slice(216 + k, 2), 42 + k, 20 + k, 3 + k % 8);
      end
      wait_sent();
    end
    check_early_posts();
    check_counters();
  endtask

  // One-line packets to one message of slice 2, offered in every cycle.
  function automatic rx_packet message_run(int id, int handle, int generation);
    post_item item;
    rx_packet first;

    item = post(id, handle, 800, generation);
    first = send(id, 0, 1, generation, item);
    for (int offset = 1; offset < 800; offset++)
      void'(send(id, offset, 1, generation, item));
    return first;
  endfunction

  // Thirty-two messages of slice 2 take one-line packets in turn, offered in every cycle, so that the
  // slice runs at one header every two cycles and its request queue stays full. The posts are all made
  // before the first packet.
  task automatic busy_slice_run(int generation, output rx_packet first);
    rx_packet packet;
    int ids[$];

    while (ids.size() < 32)
      ids.push_back(id_in_slice(ids.size(), 2));
    foreach (ids[i])
      void'(post(ids[i], i, 16, generation));
    wait_sent();
    wait_cycles(POST_MARGIN);
    for (int line = 0; line < 16; line++)
      foreach (ids[i]) begin
        packet = send(ids[i], line, 1, generation, null);
        if (line == 0 && i == 0)
          first = packet;
      end
  endtask

  task automatic answered_within(string name, post_item item, int earlier, int limit);
    int id;

    id = int'(item.data[9:0]);
    while (!item.accepted)
      @(negedge clk);
    while (model.completions[id] == earlier && cycle - item.accept_cycle < limit)
      @(negedge clk);
    if (model.completions[id] == earlier)
      bench_error($sformatf("%s: no record for the post to message %0d of slice %0d within %0d cycles of its handshake at cycle %0d",
                            name, id, slice_of(id), limit, item.accept_cycle));
    else
      $display("%s: record %0d cycles after the post", name, model.completion_cycle[id] - item.accept_cycle);
  endtask

  // A two-line message is posted alone in the intake, and its first one-line packet is put at the head
  // of the MAC's queue so that it is taken lead cycles after the post, with a counter read right behind
  // it. The packet must be merged into the new message and written, so the read counts no idle drop.
  // A stall of rx_tready can take the packet later, which the rule allows as well.
  task automatic post_ahead_of_first_beat(int id, int handle, int generation, int lead);
    post_item item;
    rx_packet packet;
    rx_packet counters;
    int seen;
    int responses;
    int idle_drops;

    wait_cycles(40);
    early_ids.push_back(id);
    early_records.push_back(model.completions[id]);
    item = post(id, handle, 2, generation);
    while (!item.accepted)
      @(negedge clk);

    // a packet put at the head of the queue is offered in the next cycle and taken in the one after
    while (cycle < item.accept_cycle + lead - 2)
      @(negedge clk);
    counters = make_packet(config_header(COMMAND_READ_COUNTERS, next_tag, 0, 0, 0, 1'b0), 1, traffic.new_key());
    next_tag++;
    packet = make_packet(data_header(id, 0, 1, generation), 1, traffic.new_key());
    responses = model.config_responses;
    mac.queue.push_front(counters);
    mac.queue.push_front(packet);
    wait_done(packet);
    seen = int'(packet.done_cycle - item.accept_cycle);
    early_leads.push_back(seen);
    $display("post ahead of first beat: message %0d posted at cycle %0d, its first beat taken %0d cycles later",
             id, item.accept_cycle, seen);
    if (seen < 3)
      bench_error($sformatf("post ahead of first beat: message %0d's first beat taken %0d cycles after its post", id, seen));
    void'(send(id, 1, 1, generation, null));

    // the read's response, against the model's idle count at that point of the stream
    wait_done(counters);
    idle_drops = model.counter[REASON_IDLE - 1];
    while (model.config_responses == responses && cycle < counters.done_cycle + 200)
      @(negedge clk);
    if (model.config_responses == responses)
      bench_error($sformatf("post ahead of first beat: no response to the counter read behind message %0d", id));
    else if (int'(last_record[63:48]) != idle_drops)
      bench_error($sformatf("post ahead of first beat: the counter read behind message %0d's first packet, taken %0d cycles after its post, counts %0d idle drops, %0d expected",
                            id, seen, int'(last_record[63:48]), idle_drops));
  endtask

  task automatic check_early_posts();
    int waited;

    waited = 0;
    while (waited < 2000 && (mac.busy() || model.pending_records() > 0)) begin
      @(negedge clk);
      waited++;
    end
    foreach (early_ids[k])
      if (model.completions[early_ids[k]] != early_records[k] + 1)
        bench_error($sformatf("post ahead of first beat: message %0d, posted %0d cycles ahead of its first beat, has %0d records",
                              early_ids[k], early_leads[k], model.completions[early_ids[k]] - early_records[k]));
    early_ids.delete();
    early_records.delete();
    early_leads.delete();
  endtask

  task automatic test_random();
    bit misaligned;

    wait_ready();
    foreach (moved[h])
      moved[h] = 0;
    misaligned = random.chance(50);
    set_up_table(0, 48, misaligned);
    mac.bubble_percent = random.range(0, 20);
    bridge.aw_ready_percent = random.range(50, 100);
    bridge.w_ready_percent = random.range(50, 100);
    bridge.b_valid_percent = random.range(50, 100);
    bridge.b_delay_max = random.range(1, 30);
    bridge.exokay_percent = random.range(0, 20);
    sink.ready_percent = random.range(50, 100);
    traffic.use_ids(4'b1111, 8);
    traffic.use_handles(0, 48);
    traffic.length_min = 1;
    traffic.length_max = random.range(16, 300);
    traffic.duplicate_percent = random.range(0, 15);
    traffic.malformed_percent = random.range(0, 15);
    traffic.idle_percent = random.range(0, 5);
    traffic.reorder_percent = random.range(0, 40);
    traffic.live_limit = random.range(4, 32);
    traffic.messages_left = 60;
    $display("random: misaligned %0d bubbles %0d aw %0d w %0d b %0d/%0d sink %0d length up to %0d dup %0d bad %0d idle %0d reorder %0d live %0d",
             misaligned, mac.bubble_percent, bridge.aw_ready_percent, bridge.w_ready_percent, bridge.b_valid_percent,
             bridge.b_delay_max, sink.ready_percent, traffic.length_max, traffic.duplicate_percent,
             traffic.malformed_percent, traffic.idle_percent, traffic.reorder_percent, traffic.live_limit);
    while (traffic.busy()) begin
      int handle;
      wait_cycles(random.range(200, 1200));
      handle = random.range(0, 47);
      case (random.range(0, 9))
        0: command(COMMAND_READ_COUNTERS);
        1: command(random.range(3, 15));
        2, 3: begin
          moved[handle] = !moved[handle];
          configure(handle, home(handle, misaligned), (1 << 18) - 1, 1'b1);
        end
        4: begin
          sink.hold_from = cycle;
          sink.hold_until = cycle + random.range(50, 400);
        end
        5: begin
          start_reset(random.range(16, 24), random.chance(50));
          set_up_table(0, 48, misaligned);
          traffic.use_handles(0, 48);
          wait_ready();
        end
        default: ;
      endcase
    end
    wait_quiet(20000);
    check_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_value = longint'(seed) * 1000 + longint'(test_name.len());
    random = new(seed_value);
    model = new;
    bridge = new(random, model);
    mac = new(random);
    poster = new;
    sink = new(random);
    traffic = new(random, model, mac, poster);
    foreach (moved[h])
      moved[h] = 0;
    if (test_name == "reset_traffic" || test_name == "reset_random")
      reset_left = 16;
    if (test_name == "workload")
      cycle_limit = 40000;
    if (test_name == "slice" || test_name == "drops")
      cycle_limit = 150000;

    case (test_name)
      "workload":      test_workload();
      "drops":         test_drops();
      "config":        test_config();
      "backpressure":  test_backpressure();
      "axi":           test_axi();
      "retransmit":    test_retransmit();
      "errors":        test_errors();
      "reset_traffic": test_reset_traffic();
      "reset_random":  test_reset_random();
      "slice":         test_slice();
      "random":        test_random();
      default:         bench_error($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
