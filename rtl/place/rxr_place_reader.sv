// Staging read scheduler that turns packet jobs into pairs of beat slots.
module rxr_place_reader (
  input  logic            clk,
  input  logic            reset,
  input  logic            rst_n,  // partition reset pin, read by the checks only
  input  logic            scan_en,
  input  logic            read_cycle,

  // jobs from the burst engine
  input  logic            job_push,
  input  logic            job_skip,
  input  logic [6:0]      job_lines,
  input  logic [5:0]      job_rotation,
  input  logic [6:0]      job_beats,
  input  logic [6:0]      job_first_burst,
  output logic [3:0]      job_count,

  // staging reads
  output logic [1:0]      read_enable,
  output logic [1:0][5:0] read_address,
  output logic [6:0]      ring_freed,

  // slots to the rotator, A first
  output logic            slot_a_valid,
  output logic            slot_a_flush,
  output logic            slot_a_first,
  output logic            slot_a_last,
  output logic            slot_a_bank,
  output logic [5:0]      slot_a_rotation,
  output logic            slot_b_valid,
  output logic            slot_b_flush,
  output logic            slot_b_first,
  output logic            slot_b_last,
  output logic            slot_b_bank,
  output logic [5:0]      slot_b_rotation,
  input  logic            beat_sent
);

  localparam int OUTPUT_DEPTH = 8;
  localparam int JOB_BITS     = 28;

  // JOB QUEUE
  logic                job_pop;
  logic                head_valid;
  logic [JOB_BITS-1:0] head;
  logic                head_skip;
  logic [6:0]          head_lines;
  logic [5:0]          head_rotation;
  logic [6:0]          head_beats;
  logic [6:0]          head_first_burst;
  logic                head_read;
  logic                head_drop;

  rxr_place_fifo #(
    .WIDTH        (JOB_BITS),
    .POINTER_BITS (3)
  ) u_job_queue (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (job_push),
    .push_data ({job_skip, job_lines, job_rotation, job_beats, job_first_burst}),
    .pop       (job_pop),
    .head_data (head),
    .not_empty (head_valid),
    .count     (job_count)
  );

  assign {head_skip, head_lines, head_rotation, head_beats, head_first_burst} = head;
  assign head_read = head_valid & ~head_skip;
  assign head_drop = head_valid & head_skip;

  // CURRENT JOB
  // The job in progress keeps its remaining counts, so that slot A needs no arithmetic.
  logic       current_valid;
  logic       current_fresh;      // no slot issued yet
  logic [6:0] current_left;       // slots still to issue
  logic [6:0] current_reads;      // staged beats still to read, zero at the flush slot
  logic [6:0] current_to_split;   // slots up to the end of the first burst
  logic [5:0] current_rotation;
  logic [6:0] read_index;         // next beat to read, less passed_lines
  logic [3:0] slots_owed;         // issued slots whose beat has not left the output queue

  // SLOT A
  logic a_end;
  logic a_flush;
  logic a_last;
  logic a_read;

  assign a_end = current_left == 7'd1;
  assign a_flush = current_reads == 7'd0;
  assign a_last = current_to_split == 7'd1 || a_end;
  assign a_read = current_valid & ~a_flush;

  // SLOT B
  // Slot B continues A's job, or starts the head job when A ends the current one or has none.
  logic       b_same;
  logic       b_from_head;
  logic       b_valid;
  logic       b_end;
  logic       b_flush;
  logic       b_first;
  logic       b_last;
  logic       b_read;
  logic [5:0] b_rotation;

  assign b_same = current_valid & ~a_end;
  assign b_from_head = ~b_same & head_read;
  assign b_valid = b_same | b_from_head;
  assign b_end = b_same ? current_left == 7'd2 : head_beats == 7'd1;
  assign b_flush = b_same & (current_reads == 7'd1);
  assign b_first = ~b_same;
  assign b_last = b_same ? (current_to_split == 7'd2 || b_end) : (head_first_burst == 7'd1 || b_end);
  assign b_read = b_valid & ~b_flush;
  assign b_rotation = b_same ? current_rotation : head_rotation;

  // ISSUE, OPEN AND PASS
  // Pairs are issued on even cycles for the odd read, and odd cycles open the head job. Slot B
  // alone starts the head job when none is in progress. A dropped packet's beats are passed over
  // in any cycle without a job, or beside a pair that ends one, so a drop never costs a read.
  // The passed beats reach the read index a cycle later, and the reads of a pair beside a pass
  // are freed after it, which keeps the queue head out of both sums.
  logic       issue;
  logic       open_cycle;
  logic       open;
  logic       pass;
  logic [6:0] passed_lines;     // beats passed over last cycle
  logic [1:0] deferred_reads;   // reads beside a pass, not yet freed
  logic [6:0] next_index;
  logic [6:0] index_a;
  logic [6:0] index_b;
  logic [3:0] slots_issued;

  assign issue = ~read_cycle & (slots_owed <= 4'(OUTPUT_DEPTH - 2));
  assign open_cycle = read_cycle & ~current_valid;
  assign open = open_cycle & head_read;
  assign pass = head_drop & (~current_valid | (issue & (current_left <= 7'd2)));
  assign job_pop = (issue & b_from_head) | open | pass;
  assign next_index = read_index + passed_lines;
  assign index_a = next_index;
  assign index_b = next_index + {6'd0, a_read};
  assign slots_issued = issue ? {3'd0, current_valid} + {3'd0, b_valid} : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid  <= 1'b0;
      read_index     <= '0;
      passed_lines   <= '0;
      deferred_reads <= '0;
      ring_freed     <= '0;
      slots_owed     <= '0;
    end else begin
      slots_owed     <= slots_owed + slots_issued - {3'd0, beat_sent};
      read_index     <= next_index + {6'd0, issue & a_read} + {6'd0, issue & b_read};
      passed_lines   <= pass ? head_lines : 7'd0;
      deferred_reads <= pass ? deferred_reads + {1'b0, issue & a_read} + {1'b0, issue & b_read} : 2'd0;
      ring_freed     <= pass ? head_lines : {5'd0, deferred_reads} + {6'd0, issue & a_read} + {6'd0, issue & b_read};
      if (issue) begin
        current_valid <= b_valid & ~b_end;
      end else if (open) begin
        current_valid <= 1'b1;
      end
    end
  end

  // An odd cycle without a job loads the head whatever it holds, which keeps the select off the
  // queue head. current_valid stays low for a drop.
  always_ff @(posedge clk) begin
    if (issue && b_same) begin
      current_fresh    <= 1'b0;
      current_left     <= current_left - 7'd2;
      current_reads    <= current_reads - {6'd0, a_read} - {6'd0, b_read};
      current_to_split <= current_to_split - 7'd2;
    end else if (issue) begin
      current_fresh    <= 1'b0;
      current_left     <= head_beats - 7'd1;
      current_reads    <= head_lines - 7'd1;
      current_to_split <= head_first_burst - 7'd1;
      current_rotation <= head_rotation;
    end else if (open_cycle) begin
      current_fresh    <= 1'b1;
      current_left     <= head_beats;
      current_reads    <= head_lines;
      current_to_split <= head_first_burst;
      current_rotation <= head_rotation;
    end
  end

  // READ PORTS AND SLOT TAGS
  // These hold from the issue through the read and the cycle that sees the read data.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable  <= '0;
      slot_a_valid <= 1'b0;
      slot_b_valid <= 1'b0;
    end else if (!read_cycle) begin
      read_enable[0] <= issue & ((a_read & ~index_a[0]) | (b_read & ~index_b[0]));
      read_enable[1] <= issue & ((a_read & index_a[0]) | (b_read & index_b[0]));
      slot_a_valid   <= issue & current_valid;
      slot_b_valid   <= issue & b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_cycle) begin
      read_address[0] <= (a_read & ~index_a[0]) ? index_a[6:1] : index_b[6:1];
      read_address[1] <= (a_read & index_a[0]) ? index_a[6:1] : index_b[6:1];
      slot_a_flush    <= a_flush;
      slot_a_first    <= current_fresh;
      slot_a_last     <= a_last;
      slot_a_bank     <= index_a[0];
      slot_a_rotation <= current_rotation;
      slot_b_flush    <= b_flush;
      slot_b_first    <= b_first;
      slot_b_last     <= b_last;
      slot_b_bank     <= index_b[0];
      slot_b_rotation <= b_rotation;
    end
  end

  // CHECKS
  owed_bound : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) slots_owed <= 4'(OUTPUT_DEPTH));
  banks_apart : assert property (@(posedge clk) disable iff (!rst_n || reset !== 1'b0) issue && a_read && b_read |-> index_a[0] != index_b[0]);

endmodule
