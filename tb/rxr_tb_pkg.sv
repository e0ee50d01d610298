`timescale 1ns/1ps
package rxr_tb_pkg;

  // FIELD POSITIONS AND CODES
  localparam int EXTENT_LIMIT   = 16;
  localparam int MESSAGE_IDS    = 1024;
  localparam int HANDLES        = 256;
  localparam int POST_MARGIN    = 32;   // cycles between a post and its message's first beat
  localparam int HEADER_PATH    = 5;    // cycles from a header's last beat to its slice's request register
  localparam int POST_PATH      = 3;    // cycles from a post to its slice's request register
  localparam int RESET_ACTED    = 9;    // samples of rst_n low before outputs are judged: the state after the eighth edge
  localparam int READY_LIMIT    = 300;  // cycles after rst_n rises until both readies

  localparam int REASON_ACCEPT      = 0;
  localparam int REASON_DUPLICATE   = 1;
  localparam int REASON_OVERFLOW    = 2;
  localparam int REASON_IDLE        = 3;
  localparam int REASON_RANGE       = 4;
  localparam int REASON_MALFORMED   = 5;
  localparam int REASON_TRANSLATION = 6;

  localparam int STATUS_OK          = 0;
  localparam int STATUS_DATA_ERROR  = 1;
  localparam int STATUS_POST_ACTIVE = 2;
  localparam int STATUS_POST_LENGTH = 3;

  localparam int COMMAND_TABLE_WRITE    = 0;
  localparam int COMMAND_READ_COUNTERS  = 1;
  localparam int COMMAND_CLEAR_COUNTERS = 2;

  // RUN STATE
  longint cycle = 0;
  int unsigned error_count = 0;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int slice_of(int id);
    logic [9:0] bits;
    bits = id[9:0];
    return int'(bits[1:0] ^ bits[3:2] ^ bits[5:4] ^ bits[7:6] ^ bits[9:8]);
  endfunction

  // Four ids of slice s sharing index bits id[9:2]
  function automatic int id_in_slice(int index, int s);
    logic [9:0] bits;
    logic [1:0] low;
    bits = {index[7:0], 2'b00};
    low = s[1:0] ^ bits[3:2] ^ bits[5:4] ^ bits[7:6] ^ bits[9:8];
    return int'({index[7:0], low});
  endfunction

  function automatic logic [511:0] payload(longint unsigned key, int beat);
    logic [511:0] data;
    longint unsigned x;
    for (int q = 0; q < 8; q++) begin
      x = key * 64'h9E3779B97F4A7C15 + longint'(beat * 8 + q) * 64'hBF58476D1CE4E5B9;
      x = x ^ (x >> 31);
      x = x * 64'h94D049BB133111EB;
      x = x ^ (x >> 29);
      data[q*64 +: 64] = x;
    end
    return data;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] lanes);
    logic [511:0] mask;
    for (int b = 0; b < 64; b++)
      mask[b*8 +: 8] = {8{lanes[b]}};
    return mask;
  endfunction

  // DESCRIPTOR ENCODERS
  function automatic logic [127:0] data_header(int id, int offset, int lines, int generation);
    logic [127:0] user;
    user = '0;
    user[0] = 1'b1;
    user[3:1] = 3'd0;
    user[13:4] = id[9:0];
    user[33:14] = offset[19:0];
    user[40:34] = lines[6:0];
    user[48:41] = generation[7:0];
    return user;
  endfunction

  function automatic logic [127:0] config_header(int command, int tag, int index,
                                                 longint unsigned address, int size, bit valid);
    logic [127:0] user;
    user = '0;
    user[0] = 1'b1;
    user[3:1] = 3'd1;
    user[7:4] = command[3:0];
    user[15:8] = tag[7:0];
    user[23:16] = index[7:0];
    user[87:24] = address;
    user[107:88] = size[19:0];
    user[108] = valid;
    return user;
  endfunction

  function automatic logic [127:0] post_descriptor(int id, int handle, int length, int generation);
    logic [127:0] data;
    data = '0;
    data[9:0] = id[9:0];
    data[17:10] = handle[7:0];
    data[37:18] = length[19:0];
    data[45:38] = generation[7:0];
    return data;
  endfunction

  // PRNG
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // STIMULUS ITEMS
  class post_item;
    logic [127:0] data;
    int gap;
    bit accepted;
    longint accept_cycle;

    function new();
      data = '0;
      gap = 0;
      accepted = 0;
      accept_cycle = 0;
    endfunction
  endclass

  class rx_packet;
    logic [127:0] header;
    int beats;
    bit tlast_at_end;
    longint unsigned key;
    post_item post;
    int gap;
    bit done;
    longint done_cycle;

    function new();
      header = '0;
      beats = 1;
      tlast_at_end = 1;
      key = 0;
      post = null;
      gap = 0;
      done = 0;
      done_cycle = 0;
    endfunction
  endclass

  // Items are made here because one simulator passes a function's result to a constructor as zero.
  function automatic post_item make_post(logic [127:0] descriptor);
    post_item item;
    item = new;
    item.data = descriptor;
    return item;
  endfunction

  function automatic rx_packet make_packet(logic [127:0] header, int beats, longint unsigned key);
    rx_packet packet;
    packet = new;
    packet.header = header;
    packet.beats = beats;
    packet.key = key;
    return packet;
  endfunction

  // MODEL RECORDS
  class message_info;
    int serial;
    int id;
    int handle;
    int generation;
    int length;
    longint expected_bytes;
    longint written_bytes;
    int outstanding;
    bit error;
    bit completed;
  endclass

  class record_expect;
    int id;
    int generation;
    int length;
    int handle;
    int status;
    int serial;  // message whose data must be home first, else -1
  endclass

  class config_expect;
    int tag;
    int status;
    int command;
    bit counters;
    int value[6];
    int error_low;    // the error-token counter may take any value in this range
    int error_high;
  endclass

  class host_line;
    logic [511:0] data;
    logic [63:0] mask;
    logic [63:0] written;
    int owner;
  endclass

  class host_span;
    longint unsigned next;
    longint unsigned stop;
  endclass

  // REFERENCE MODEL
  class rxr_model;
    // message contexts
    bit active[MESSAGE_IDS];
    int context_handle[MESSAGE_IDS];
    int context_length[MESSAGE_IDS];
    int context_received[MESSAGE_IDS];
    int context_generation[MESSAGE_IDS];
    int context_serial[MESSAGE_IDS];
    int extent_start[MESSAGE_IDS][$];
    int extent_end[MESSAGE_IDS][$];

    // buffer table
    bit table_valid[HANDLES];
    longint unsigned table_base[HANDLES];
    int table_size[HANDLES];

    // drop counters, index = reason - 1
    int counter[6];
    int error_records;       // status 1 records seen since the last clear
    int pending_at_clear;

    // parser
    bit synced;
    bit in_packet;
    logic [127:0] header;
    logic [511:0] beat_data[$];

    // expectations
    record_expect records[MESSAGE_IDS][$];
    config_expect configs[$];
    message_info messages[int];
    host_line lines[longint unsigned];
    host_span write_order[$];   // host lines of accepted packets in stream order
    int next_serial;

    // statistics
    longint rx_beats;
    int verdicts[8];
    int completions[MESSAGE_IDS];
    longint completion_cycle[MESSAGE_IDS];
    int config_responses;

    function new();
      next_serial = 0;
      rx_beats = 0;
      config_responses = 0;
      foreach (verdicts[r])
        verdicts[r] = 0;
      for (int id = 0; id < MESSAGE_IDS; id++) begin
        completions[id] = 0;
        completion_cycle[id] = 0;
      end
      flush();
    endfunction

    // Everything behind the ports is lost in a reset, so is every expectation.
    function void flush();
      for (int id = 0; id < MESSAGE_IDS; id++) begin
        active[id] = 0;
        context_handle[id] = 0;
        context_length[id] = 0;
        context_received[id] = 0;
        context_generation[id] = 0;
        context_serial[id] = -1;
        extent_start[id].delete();
        extent_end[id].delete();
        records[id].delete();
      end
      for (int h = 0; h < HANDLES; h++) begin
        table_valid[h] = 0;
        table_base[h] = 0;
        table_size[h] = 0;
      end
      foreach (counter[i])
        counter[i] = 0;
      error_records = 0;
      pending_at_clear = 0;
      synced = 0;
      in_packet = 0;
      header = '0;
      beat_data.delete();
      configs.delete();
      messages.delete();
      lines.delete();
      write_order.delete();
    endfunction

    // The sixth counter counts error tokens, not translation verdicts.
    function void count_drop(int reason);
      verdicts[reason]++;
      if (reason != REASON_ACCEPT && reason != REASON_TRANSLATION && counter[reason - 1] < 65535)
        counter[reason - 1]++;
    endfunction

    function int pending_records();
      int total;
      total = 0;
      for (int id = 0; id < MESSAGE_IDS; id++)
        total += records[id].size();
      return total;
    endfunction

    function int pending_completions();
      int total;
      total = 0;
      for (int id = 0; id < MESSAGE_IDS; id++)
        foreach (records[id][i])
          if (records[id][i].serial >= 0)
            total++;
      return total;
    endfunction

    // RECEIVE STREAM
    function void rx_beat(logic [511:0] data, logic [127:0] user, bit last);
      rx_beats++;
      if (!synced) begin
        if (!user[0])
          return;
        synced = 1;
      end
      if (user[0]) begin
        if (in_packet)
          count_drop(REASON_MALFORMED);
        in_packet = 1;
        header = user;
        beat_data.delete();
      end else if (!in_packet) begin
        bench_error("stimulus sent a beat without sop between packets");
        return;
      end
      beat_data.push_back(data);
      if (last) begin
        in_packet = 0;
        finish_packet();
      end
    endfunction

    function void finish_packet();
      int opcode;
      int lines_field;
      opcode = int'(header[3:1]);
      lines_field = int'(header[40:34]);
      if (opcode == 0 && lines_field >= 1 && lines_field <= 64 && beat_data.size() == lines_field)
        data_packet(int'(header[13:4]), int'(header[33:14]), lines_field);
      else if (opcode == 1 && beat_data.size() == 1)
        config_packet();
      else
        count_drop(REASON_MALFORMED);
    endfunction

    function int merge_verdict(int id, int offset, int count, output int new_start[$], output int new_end[$]);
      int first;
      int last;
      bit placed;
      first = offset;
      last = offset + count;
      new_start.delete();
      new_end.delete();
      if (!active[id])
        return REASON_IDLE;
      if (last > context_length[id])
        return REASON_RANGE;
      foreach (extent_start[id][i])
        if (offset < extent_end[id][i] && extent_start[id][i] < offset + count)
          return REASON_DUPLICATE;

      // coalesce with touching neighbours
      foreach (extent_start[id][i]) begin
        if (extent_end[id][i] == offset)
          first = extent_start[id][i];
        else if (extent_start[id][i] == offset + count)
          last = extent_end[id][i];
      end

      // sorted set without the neighbours
      placed = 0;
      foreach (extent_start[id][i]) begin
        if (extent_end[id][i] == offset || extent_start[id][i] == offset + count)
          continue;
        if (!placed && extent_start[id][i] > first) begin
          new_start.push_back(first);
          new_end.push_back(last);
          placed = 1;
        end
        new_start.push_back(extent_start[id][i]);
        new_end.push_back(extent_end[id][i]);
      end
      if (!placed) begin
        new_start.push_back(first);
        new_end.push_back(last);
      end
      if (new_start.size() > EXTENT_LIMIT)
        return REASON_OVERFLOW;
      return REASON_ACCEPT;
    endfunction

    function void data_packet(int id, int offset, int count);
      int reason;
      int new_start[$];
      int new_end[$];
      int handle;
      message_info message;
      record_expect record;

      reason = merge_verdict(id, offset, count, new_start, new_end);
      count_drop(reason);
      if (reason != REASON_ACCEPT)
        return;

      extent_start[id] = new_start;
      extent_end[id] = new_end;
      context_received[id] += count;
      handle = context_handle[id];
      message = messages[context_serial[id]];

      // translation at the placement side
      if (!table_valid[handle] || longint'(offset) + count > longint'(table_size[handle])) begin
        count_drop(REASON_TRANSLATION);
        message.error = 1;
      end else begin
        expect_writes(message, table_base[handle] + longint'(offset) * 64, count);
      end

      if (context_received[id] == context_length[id]) begin
        record = new;
        record.id = id;
        record.generation = context_generation[id];
        record.length = context_length[id];
        record.handle = handle;
        record.status = -1;
        record.serial = message.serial;
        records[id].push_back(record);
        active[id] = 0;
        extent_start[id].delete();
        extent_end[id].delete();
      end
    endfunction

    function void merge_line(longint unsigned line, logic [511:0] data, logic [63:0] mask, int owner);
      host_line entry;
      logic [511:0] bytes;
      if (!lines.exists(line)) begin
        entry = new;
        entry.data = '0;
        entry.mask = '0;
        entry.written = '0;
        entry.owner = owner;
        lines[line] = entry;
      end
      entry = lines[line];
      if ((entry.mask & mask) != 0)
        bench_error($sformatf("stimulus: two pending writes to host line %h", line));
      if (entry.owner != owner)
        bench_error($sformatf("stimulus: host line %h shared by two messages", line));
      bytes = byte_mask(mask);
      entry.data = (entry.data & ~bytes) | (data & bytes);
      entry.mask = entry.mask | mask;
    endfunction

    function void expect_writes(message_info message, longint unsigned address, int count);
      int shift;
      longint unsigned line;
      host_span span;
      shift = int'(address[5:0]);
      line = address >> 6;
      span = new;
      span.next = line;
      span.stop = line + longint'(count) + (shift != 0 ? 1 : 0);
      write_order.push_back(span);
      for (int i = 0; i < count; i++) begin
        merge_line(line + i, beat_data[i] << (shift * 8), ~64'd0 << shift, message.serial);
        if (shift != 0)
          merge_line(line + i + 1, beat_data[i] >> ((64 - shift) * 8), ~(~64'd0 << shift), message.serial);
      end
      message.expected_bytes += longint'(count) * 64;
    endfunction

    function void config_packet();
      int command;
      int index;
      config_expect response;
      command = int'(header[7:4]);
      index = int'(header[23:16]);
      response = new;
      response.tag = int'(header[15:8]);
      response.command = command & 7;
      response.status = 0;
      response.counters = 0;
      foreach (response.value[i])
        response.value[i] = 0;
      response.error_low = 0;
      response.error_high = 0;
      case (command)
        COMMAND_TABLE_WRITE: begin
          table_base[index] = header[87:24];
          table_size[index] = int'(header[107:88]);
          table_valid[index] = header[108];
        end
        COMMAND_READ_COUNTERS: begin
          response.counters = 1;
          foreach (counter[i])
            response.value[i] = counter[i];
          response.error_low = error_records > pending_at_clear ? error_records - pending_at_clear : 0;
          response.error_high = error_records + pending_completions();
        end
        COMMAND_CLEAR_COUNTERS: begin
          foreach (counter[i])
            counter[i] = 0;
          error_records = 0;
          pending_at_clear = pending_completions();
        end
        default:
          response.status = 1;
      endcase
      configs.push_back(response);
    endfunction

    // MESSAGE POSTS
    function void post(logic [127:0] data);
      int id;
      int handle;
      int length;
      int generation;
      record_expect record;
      message_info message;
      id = int'(data[9:0]);
      handle = int'(data[17:10]);
      length = int'(data[37:18]);
      generation = int'(data[45:38]);
      if (length == 0 || active[id]) begin
        record = new;
        record.id = id;
        record.generation = generation;
        record.length = length;
        record.handle = handle;
        record.status = length == 0 ? STATUS_POST_LENGTH : STATUS_POST_ACTIVE;
        record.serial = -1;
        records[id].push_back(record);
        return;
      end
      active[id] = 1;
      context_handle[id] = handle;
      context_length[id] = length;
      context_received[id] = 0;
      context_generation[id] = generation;
      context_serial[id] = next_serial;
      extent_start[id].delete();
      extent_end[id].delete();
      message = new;
      message.serial = next_serial;
      message.id = id;
      message.handle = handle;
      message.generation = generation;
      message.length = length;
      message.expected_bytes = 0;
      message.written_bytes = 0;
      message.outstanding = 0;
      message.error = 0;
      message.completed = 0;
      messages[next_serial] = message;
      next_serial++;
    endfunction

    // HOST WRITES
    function int owner_of(longint unsigned address);
      longint unsigned line;
      line = address >> 6;
      if (!lines.exists(line)) begin
        bench_error($sformatf("write burst to %h, where no data is due", address));
        return -1;
      end
      return lines[line].owner;
    endfunction

    function void host_beat(longint unsigned line, logic [511:0] data, logic [63:0] strobe);
      host_line entry;
      logic [511:0] bytes;
      int owner;
      if (strobe == 0)
        return;
      if (!lines.exists(line)) begin
        bench_error($sformatf("host write to line %h (strobe %h), where no data is due", line, strobe));
        return;
      end
      entry = lines[line];
      if ((strobe & ~entry.mask) != 0)
        bench_error($sformatf("host write to line %h strobes %h outside the due bytes %h", line, strobe, entry.mask));
      if ((strobe & entry.written) != 0)
        bench_error($sformatf("host line %h bytes %h written twice", line, strobe & entry.written));
      bytes = byte_mask(strobe & entry.mask);
      if ((data & bytes) != (entry.data & bytes))
        bench_error($sformatf("host line %h data mismatch, strobe %h\n  seen     %h\n  expected %h",
                              line, strobe, data & bytes, entry.data & bytes));
      entry.written = entry.written | (strobe & entry.mask);
      owner = entry.owner;
      if (messages.exists(owner))
        messages[owner].written_bytes += $countones(strobe & entry.mask);
      if (entry.written == entry.mask)
        lines.delete(line);
    endfunction

    // Bursts must follow the stream order of their packets.
    function void burst_in_order(longint unsigned address, int beats);
      longint unsigned line;
      line = address >> 6;
      if (write_order.size() == 0) begin
        bench_error($sformatf("write burst at %h with no accepted packet waiting", address));
        return;
      end
      if (line != write_order[0].next || line + longint'(beats) > write_order[0].stop) begin
        bench_error($sformatf("write burst at line %h of %0d beats out of stream order, next due line %h to %h",
                              line, beats, write_order[0].next, write_order[0].stop));
        return;
      end
      write_order[0].next += longint'(beats);
      if (write_order[0].next == write_order[0].stop)
        void'(write_order.pop_front());
    endfunction

    function void burst_issued(int owner);
      if (messages.exists(owner))
        messages[owner].outstanding++;
    endfunction

    function void burst_answered(int owner, int response);
      if (!messages.exists(owner))
        return;
      messages[owner].outstanding--;
      if (response >= 2)
        messages[owner].error = 1;
    endfunction

    // COMPLETION STREAM
    function int take_record(logic [127:0] data);
      int kind;
      int id;
      record_expect record;
      config_expect response;
      message_info message;
      int status;
      kind = int'(data[1:0]);
      if (kind == 1) begin
        config_responses++;
        if (configs.size() == 0) begin
          bench_error($sformatf("configuration response with no configuration packet: %h", data));
          return -1;
        end
        response = configs.pop_front();
        check_field("response tag", int'(data[9:2]), response.tag);
        check_field("response status", int'(data[12:10]), response.status);
        check_field("response command", int'(data[15:13]), response.command);
        if (response.counters) begin
          check_field("duplicate counter", int'(data[31:16]), response.value[0]);
          check_field("overflow counter", int'(data[47:32]), response.value[1]);
          check_field("idle counter", int'(data[63:48]), response.value[2]);
          check_field("range counter", int'(data[79:64]), response.value[3]);
          check_field("malformed counter", int'(data[95:80]), response.value[4]);
          if (int'(data[111:96]) < response.error_low || int'(data[111:96]) > response.error_high)
            bench_error($sformatf("translation drop counter %0d, expected %0d to %0d", int'(data[111:96]),
                                  response.error_low, response.error_high));
          if (data[127:112] != 0)
            bench_error($sformatf("configuration response upper bits not zero: %h", data));
        end else if (data[127:16] != 0) begin
          bench_error($sformatf("configuration response payload not zero: %h", data));
        end
        return -1;
      end
      if (kind != 0) begin
        bench_error($sformatf("completion record of kind %0d: %h", kind, data));
        return -1;
      end
      id = int'(data[11:2]);
      if (records[id].size() == 0) begin
        bench_error($sformatf("completion for message %0d that is not due: %h", id, data));
        return -1;
      end
      record = records[id].pop_front();
      status = record.status;
      if (record.serial >= 0) begin
        message = messages[record.serial];
        status = message.error ? STATUS_DATA_ERROR : STATUS_OK;
        if (message.outstanding != 0)
          bench_error($sformatf("completion for message %0d with %0d write bursts still unanswered",
                                id, message.outstanding));
        if (message.written_bytes != message.expected_bytes)
          bench_error($sformatf("completion for message %0d with %0d of %0d bytes written", id,
                                message.written_bytes, message.expected_bytes));
        if (!message.error && message.expected_bytes != longint'(message.length) * 64)
          bench_error($sformatf("message %0d completed ok with %0d bytes due", id, message.expected_bytes));
        message.completed = 1;
      end
      check_field($sformatf("message %0d status", id), int'(data[50:48]), status);
      check_field($sformatf("message %0d generation", id), int'(data[19:12]), record.generation);
      check_field($sformatf("message %0d length", id), int'(data[39:20]), record.length);
      check_field($sformatf("message %0d handle", id), int'(data[47:40]), record.handle);
      if (status == STATUS_DATA_ERROR)
        error_records++;
      if (data[127:51] != 0)
        bench_error($sformatf("completion upper bits not zero: %h", data));
      completions[id]++;
      completion_cycle[id] = cycle;
      return id;
    endfunction

    function void check_field(string name, int seen, int expected);
      if (seen != expected)
        bench_error($sformatf("%s is %0d, expected %0d", name, seen, expected));
    endfunction
  endclass

  // HOST BRIDGE
  class write_burst;
    longint unsigned address;
    int length;
    int beat;
    int owner;
    int response;
    longint ready_cycle;
  endclass

  class host_bridge;
    prng random;
    rxr_model model;
    int aw_ready_percent;
    int w_ready_percent;
    int b_valid_percent;
    int b_delay_min;
    int b_delay_max;
    int exokay_percent;
    int failing_bursts[int];  // by message id: how many bursts get an error response

    write_burst address_queue[$];
    write_burst response_queue[$];
    logic [511:0] w_data[$];
    logic [63:0] w_strobe[$];
    bit w_last[$];

    bit awready;
    bit wready;
    bit bvalid;
    logic [1:0] bresp;
    longint bursts;
    longint beats;

    function new(prng generator, rxr_model reference);
      random = generator;
      model = reference;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      b_valid_percent = 100;
      b_delay_min = 1;
      b_delay_max = 3;
      exokay_percent = 0;
      bursts = 0;
      beats = 0;
      flush();
    endfunction

    // The bridge is reset with the block and forgets open bursts and owed responses.
    function void flush();
      address_queue.delete();
      response_queue.delete();
      w_data.delete();
      w_strobe.delete();
      w_last.delete();
      awready = 0;
      wready = 0;
      bvalid = 0;
      bresp = 0;
    endfunction

    function void take_address(logic [63:0] address, logic [7:0] length);
      write_burst burst;
      longint unsigned first;
      longint unsigned final_byte;
      burst = new;
      burst.address = address;
      burst.length = int'(length) + 1;
      burst.beat = 0;
      burst.response = 0;
      burst.ready_cycle = 0;
      if (address[5:0] != 0)
        bench_error($sformatf("write burst address %h is not line aligned", address));
      first = {address[63:6], 6'd0};
      final_byte = first + longint'(burst.length) * 64 - 1;
      if ((first >> 12) != (final_byte >> 12))
        bench_error($sformatf("write burst at %h of %0d beats crosses a 4 KB boundary", address, burst.length));
      burst.owner = model.owner_of(address);
      model.burst_in_order(address, burst.length);
      model.burst_issued(burst.owner);
      address_queue.push_back(burst);
      bursts++;
    endfunction

    function void take_data(logic [511:0] data, logic [63:0] strobe, bit last);
      w_data.push_back(data);
      w_strobe.push_back(strobe);
      w_last.push_back(last);
      beats++;
    endfunction

    function void match();
      write_burst burst;
      logic [63:0] strobe;
      bit last;
      while (address_queue.size() > 0 && w_data.size() > 0) begin
        burst = address_queue[0];
        strobe = w_strobe.pop_front();
        last = w_last.pop_front();
        if (burst.beat == 0 && (strobe & ~(~64'd0 << burst.address[5:0])) != 0)
          bench_error($sformatf("first beat of burst at %h strobes %h below its address", burst.address, strobe));
        model.host_beat((burst.address >> 6) + longint'(burst.beat), w_data.pop_front(), strobe);
        burst.beat++;
        if (last != (burst.beat == burst.length))
          bench_error($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %h", last, burst.beat,
                                burst.length, burst.address));
        if (last || burst.beat == burst.length) begin
          void'(address_queue.pop_front());
          burst.ready_cycle = cycle + random.range(b_delay_min, b_delay_max);
          burst.response = random.chance(exokay_percent) ? 1 : 0;
          if (model.messages.exists(burst.owner) && failing_bursts.exists(model.messages[burst.owner].id)
              && failing_bursts[model.messages[burst.owner].id] > 0) begin
            failing_bursts[model.messages[burst.owner].id]--;
            burst.response = random.chance(50) ? 2 : 3;
          end
          response_queue.push_back(burst);
        end
      end
    endfunction

    function void take_response();
      write_burst burst;
      burst = response_queue.pop_front();
      model.burst_answered(burst.owner, burst.response);
    endfunction

    function void drive();
      awready = random.chance(aw_ready_percent);
      wready = random.chance(w_ready_percent);
      if (!bvalid && response_queue.size() > 0 && response_queue[0].ready_cycle <= cycle
          && random.chance(b_valid_percent)) begin
        bvalid = 1;
        bresp = response_queue[0].response[1:0];
      end
    endfunction

    function bit busy();
      return address_queue.size() > 0 || response_queue.size() > 0 || w_data.size() > 0;
    endfunction
  endclass

  // RECEIVE STREAM DRIVER
  class mac_driver;
    prng random;
    rx_packet queue[$];
    rx_packet current;
    int beat;
    int wait_cycles;
    int bubble_percent;
    bit valid;
    logic [511:0] data;
    logic [127:0] user;
    bit last;
    longint idle_cycles;

    function new(prng generator);
      random = generator;
      bubble_percent = 0;
      idle_cycles = 0;
      flush(0);
    endfunction

    // A MAC that resumes in mid-packet keeps the beats it still owes.
    function void flush(bit resume);
      queue.delete();
      if (!resume)
        current = null;
      if (current == null)
        beat = 0;
      wait_cycles = 0;
      valid = 0;
      data = '0;
      user = '0;
      last = 0;
    endfunction

    function void accepted();
      beat++;
      if (beat == current.beats) begin
        current.done = 1;
        current.done_cycle = cycle;
        current = null;
        beat = 0;
      end
    endfunction

    function void drive(bit handshake);
      if (valid && !handshake)
        return;
      valid = 0;
      if (current == null && queue.size() > 0) begin
        if (queue[0].gap > 0) begin
          queue[0].gap--;
          return;
        end
        if (queue[0].post != null && (!queue[0].post.accepted || cycle < queue[0].post.accept_cycle + POST_MARGIN))
          return;
        current = queue.pop_front();
        beat = 0;
      end
      if (current == null)
        return;
      if (beat > 0 && random.chance(bubble_percent))
        return;
      valid = 1;
      data = payload(current.key, beat);
      if (beat == 0) begin
        user = current.header;
      end else begin
        user = {payload(current.key ^ 64'h5A5A, beat)[127:1], 1'b0};
      end
      last = current.tlast_at_end && beat == current.beats - 1;
    endfunction

    function bit busy();
      return current != null || queue.size() > 0;
    endfunction
  endclass

  // MESSAGE POST DRIVER
  class message_poster;
    post_item queue[$];
    post_item current;
    bit valid;
    logic [127:0] data;

    function new();
      flush();
    endfunction

    function void flush();
      queue.delete();
      current = null;
      valid = 0;
      data = '0;
    endfunction

    function void accepted();
      current.accepted = 1;
      current.accept_cycle = cycle;
      current = null;
    endfunction

    function void drive(bit handshake);
      if (valid && !handshake)
        return;
      valid = 0;
      if (current == null && queue.size() > 0) begin
        if (queue[0].gap > 0) begin
          queue[0].gap--;
          return;
        end
        current = queue.pop_front();
      end
      if (current == null)
        return;
      valid = 1;
      data = current.data;
    endfunction

    function bit busy();
      return current != null || queue.size() > 0;
    endfunction
  endclass

  // COMPLETION SINK
  class completion_sink;
    prng random;
    int ready_percent;
    longint hold_from;
    longint hold_until;
    bit ready;

    function new(prng generator);
      random = generator;
      ready_percent = 100;
      hold_from = -1;
      hold_until = -1;
      ready = 0;
    endfunction

    function void drive();
      ready = random.chance(ready_percent) && !(cycle >= hold_from && cycle < hold_until);
    endfunction
  endclass

  // RANDOM TRAFFIC
  class message_plan;
    int id;
    int handle;
    int generation;
    int length;
    post_item post;
    rx_packet packets[$];
    rx_packet final_packet;
    int completions_before;
  endclass

  class traffic_engine;
    prng random;
    rxr_model model;
    mac_driver mac;
    message_poster poster;

    // settings
    int messages_left;
    int live_limit;
    int length_min;
    int length_max;
    int packet_max;
    int one_line_percent;
    int reorder_percent;
    int duplicate_percent;
    int malformed_percent;
    int idle_percent;
    int mac_depth;

    int free_ids[$];
    int free_handles[$];
    longint id_free_at[MESSAGE_IDS];
    int idle_ids[$];
    message_plan live[$];
    longint unsigned next_key;
    int messages_done;

    function new(prng generator, rxr_model reference, mac_driver driver, message_poster post_driver);
      random = generator;
      model = reference;
      mac = driver;
      poster = post_driver;
      messages_left = 0;
      live_limit = 16;
      length_min = 1;
      length_max = 128;
      packet_max = 64;
      one_line_percent = 20;
      reorder_percent = 20;
      duplicate_percent = 0;
      malformed_percent = 0;
      idle_percent = 0;
      mac_depth = 2;
      next_key = 64'h1000_0000;
      messages_done = 0;
      for (int id = 0; id < MESSAGE_IDS; id++)
        id_free_at[id] = 0;
    endfunction

    // Ids of the slices in mask, less those kept for idle packets.
    function void use_ids(int slice_mask, int idle_count);
      int candidates[$];
      free_ids.delete();
      idle_ids.delete();
      for (int id = 0; id < MESSAGE_IDS; id++)
        if (slice_mask[slice_of(id)])
          candidates.push_back(id);
      candidates.shuffle();
      foreach (candidates[i]) begin
        if (i < idle_count)
          idle_ids.push_back(candidates[i]);
        else
          free_ids.push_back(candidates[i]);
      end
    endfunction

    function void use_handles(int first, int count);
      bit taken[HANDLES];
      foreach (taken[h])
        taken[h] = 0;
      foreach (live[i])
        taken[live[i].handle] = 1;
      free_handles.delete();
      for (int h = first; h < first + count; h++)
        if (!taken[h])
          free_handles.push_back(h);
    endfunction

    // Ids in a seeded order, the first idle_count of them kept for idle packets, handles in order
    // and keys from key_base. Nothing of the traffic before is left.
    function void restart(int slice_mask, int idle_count, int first_handle, int handle_count,
                          longint unsigned key_base);
      int candidates[$];
      int pick;
      live.delete();
      free_ids.delete();
      idle_ids.delete();
      for (int id = 0; id < MESSAGE_IDS; id++) begin
        id_free_at[id] = 0;
        if (slice_mask[slice_of(id)])
          candidates.push_back(id);
      end
      while (candidates.size() > 0) begin
        pick = random.range(0, candidates.size() - 1);
        if (idle_ids.size() < idle_count)
          idle_ids.push_back(candidates[pick]);
        else
          free_ids.push_back(candidates[pick]);
        candidates.delete(pick);
      end
      use_handles(first_handle, handle_count);
      next_key = key_base;
    endfunction

    function longint unsigned new_key();
      next_key++;
      return next_key;
    endfunction

    function int packet_length(int remaining);
      int lines;
      if (random.chance(one_line_percent))
        lines = 1;
      else if (random.chance(40))
        lines = random.range(2, 8);
      else if (random.chance(50))
        lines = random.range(9, packet_max);
      else
        lines = packet_max;
      return lines < remaining ? lines : remaining;
    endfunction

    // A bad copy ends early, ends late, or is cut by the next packet's sop.
    function rx_packet malformed_copy(rx_packet good);
      rx_packet bad;
      int lines;
      lines = int'(good.header[40:34]);
      bad = make_packet(good.header, lines, new_key());
      bad.post = good.post;
      case (random.range(0, 2))
        0: bad.beats = lines > 1 ? random.range(1, lines - 1) : 2;
        1: bad.beats = lines + random.range(1, 3);
        default: begin
          bad.beats = random.range(1, lines);
          bad.tlast_at_end = 0;
        end
      endcase
      return bad;
    endfunction

    function void start_message();
      message_plan plan;
      rx_packet packet;
      rx_packet copy;
      int offset;
      int lines;
      int spot;
      plan = new;
      plan.id = free_ids.pop_front();
      plan.handle = free_handles.pop_front();
      plan.generation = random.range(0, 255);
      plan.length = random.range(length_min, length_max);
      plan.completions_before = model.completions[plan.id];
      plan.post = make_post(post_descriptor(plan.id, plan.handle, plan.length, plan.generation));
      poster.queue.push_back(plan.post);

      // packets in order, then local reordering
      offset = 0;
      while (offset < plan.length) begin
        lines = packet_length(plan.length - offset);
        packet = make_packet(data_header(plan.id, offset, lines, plan.generation), lines, new_key());
        packet.post = plan.post;
        plan.packets.push_back(packet);
        offset += lines;
      end
      for (int i = 0; i + 1 < plan.packets.size(); i++)
        if (random.chance(reorder_percent)) begin
          packet = plan.packets[i];
          plan.packets[i] = plan.packets[i + 1];
          plan.packets[i + 1] = packet;
        end

      // retransmissions and bad copies
      for (int i = plan.packets.size() - 1; i >= 0; i--) begin
        if (random.chance(duplicate_percent)) begin
          copy = make_packet(plan.packets[i].header, plan.packets[i].beats, new_key());
          copy.post = plan.post;
          spot = i + 1 + random.range(0, 2);
          if (spot > plan.packets.size())
            spot = plan.packets.size();
          plan.packets.insert(spot, copy);
        end
        if (random.chance(malformed_percent))
          plan.packets.insert(i, malformed_copy(plan.packets[i]));
      end
      plan.final_packet = plan.packets[$];
      live.push_back(plan);
    endfunction

    function void queue_idle_packet();
      rx_packet packet;
      int id;
      int lines;
      id = idle_ids[random.range(0, idle_ids.size() - 1)];
      lines = random.range(1, 4);
      packet = make_packet(data_header(id, random.range(0, 100), lines, 0), lines, new_key());
      mac.queue.push_back(packet);
    endfunction

    function void step();
      message_plan plan;
      int ready[$];

      // retire completed messages
      for (int i = live.size() - 1; i >= 0; i--) begin
        plan = live[i];
        if (plan.packets.size() == 0 && plan.final_packet.done && model.completions[plan.id] > plan.completions_before) begin
          id_free_at[plan.id] = cycle + POST_MARGIN;
          free_ids.push_back(plan.id);
          free_handles.push_back(plan.handle);
          live.delete(i);
          messages_done++;
        end
      end

      // post new messages
      if (messages_left > 0 && live.size() < live_limit && poster.queue.size() < 2
          && free_ids.size() > 0 && free_handles.size() > 0 && id_free_at[free_ids[0]] <= cycle) begin
        start_message();
        messages_left--;
      end

      // keep the MAC fed
      if (mac.queue.size() < mac_depth) begin
        if (idle_ids.size() > 0 && random.chance(idle_percent)) begin
          queue_idle_packet();
          return;
        end
        foreach (live[i])
          if (live[i].packets.size() > 0 && live[i].post.accepted && cycle >= live[i].post.accept_cycle + POST_MARGIN)
            ready.push_back(i);
        if (ready.size() > 0) begin
          plan = live[ready[random.range(0, ready.size() - 1)]];
          mac.queue.push_back(plan.packets.pop_front());
        end
      end
    endfunction

    // After a reset every message in flight is lost.
    function void abandon();
      foreach (live[i]) begin
        id_free_at[live[i].id] = cycle + POST_MARGIN;
        free_ids.push_back(live[i].id);
        free_handles.push_back(live[i].handle);
      end
      live.delete();
    endfunction

    function bit busy();
      return live.size() > 0 || messages_left > 0;
    endfunction
  endclass

endpackage
