// Stages S, R, M and W of the slice: forwarding, the merge loop and the verdict.
module rxr_slice_pipeline
  import rxr_pkg::*;
#(
  parameter int ENTRIES = 5,
  parameter int WORD    = CTX_COUNT_LO + EXTENTS + SET_BITS
)(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // issue from stage A
  input  logic                      issue,
  input  logic                      issue_read,
  input  logic [ENTRIES-1:0]        issue_entry,
  input  logic                      issue_post,
  input  logic [INDEX_BITS-1:0]     issue_index,
  input  logic [LINE_BITS-1:0]      issue_offset,
  input  logic [PKT_LINES_BITS-1:0] issue_lines,
  input  logic [GEN_BITS-1:0]       issue_generation,
  input  logic [HANDLE_BITS-1:0]    issue_handle,

  // memory and write-back buffer
  input  logic [CTX_COUNT_LO+4:0]   memory_context,   // read context below its spare bit
  input  logic [SET_BITS-1:0]       memory_set,
  output logic [ENTRIES-1:0]        buffer_entry,
  input  logic [WORD-1:0]           buffer_word,
  output logic [ENTRIES-1:0]        busy,
  output logic                      land,
  output logic [ENTRIES-1:0]        land_entry,
  output logic                      land_changed,
  output logic [WORD-1:0]           land_word,

  // verdict, straight from the result register
  output logic                      vd_valid,
  output logic [2:0]                vd_reason,
  output logic [HANDLE_BITS-1:0]    vd_handle,
  output logic                      vd_last,

  // completion record
  output logic                      record_push,
  output logic                      record_release,   // the slot reserved at issue is not needed
  output logic [INDEX_BITS-1:0]     record_index,
  output logic [GEN_BITS-1:0]       record_generation,
  output logic [LINE_BITS-1:0]      record_length,
  output logic [HANDLE_BITS-1:0]    record_handle,
  output logic [1:0]                record_status
);

  // STAGE S
  logic                      s_valid;
  logic                      s_read;
  logic [ENTRIES-1:0]        s_entry;
  logic                      s_post;
  logic [INDEX_BITS-1:0]     s_index;
  logic [LINE_BITS-1:0]      s_offset;
  logic [PKT_LINES_BITS-1:0] s_lines;
  logic [GEN_BITS-1:0]       s_generation;
  logic [HANDLE_BITS-1:0]    s_handle;

  always_ff @(posedge clk) begin
    if (reset) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s_read       <= issue_read;
    s_entry      <= issue_entry;
    s_post       <= issue_post;
    s_index      <= issue_index;
    s_offset     <= issue_offset;
    s_lines      <= issue_lines;
    s_generation <= issue_generation;
    s_handle     <= issue_handle;
  end

  // STAGE R
  logic                      r_valid;
  logic                      r_read;
  logic [ENTRIES-1:0]        r_entry;
  logic                      r_post;
  logic [INDEX_BITS-1:0]     r_index;
  logic [LINE_BITS-1:0]      r_offset;
  logic [PKT_LINES_BITS-1:0] r_lines;
  logic [GEN_BITS-1:0]       r_generation;
  logic [HANDLE_BITS-1:0]    r_handle;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_read       <= s_read;
    r_entry      <= s_entry;
    r_post       <= s_post;
    r_index      <= s_index;
    r_offset     <= s_offset;
    r_lines      <= s_lines;
    r_generation <= s_generation;
    r_handle     <= s_handle;
  end

  // FORWARDING SOURCE
  // A request that shares its entry with the one in M takes M's own result as
  // its operand. Otherwise the newest copy is in W, in the buffer or, for a
  // request that read, in the memory.
  logic                 m_valid;
  logic [ENTRIES-1:0]   m_entry;
  logic                 w_valid;
  logic [ENTRIES-1:0]   w_entry;
  logic [WORD-1:0]      w_word;
  logic                 own_next;
  logic                 from_result;
  logic                 from_buffer;

  assign own_next    = m_valid & (|(m_entry & r_entry));
  assign from_result = ~r_read & ~own_next & w_valid & (|(w_entry & r_entry));
  assign from_buffer = ~r_read & ~own_next & ~from_result;

  assign buffer_entry = r_entry;

  // MEMORY WORD
  logic [4:0]         memory_count;
  logic [EXTENTS-1:0] memory_valid;
  logic [WORD-1:0]    memory_operand;

  assign memory_count = memory_context[CTX_COUNT_LO +: 5];

  always_comb begin
    for (int i = 0; i < EXTENTS; i++) begin
      memory_valid[i] = (memory_count > 5'(i));
    end
  end

  assign memory_operand = {memory_set, memory_valid, memory_context[CTX_COUNT_LO-1:0]};

  // STAGE M
  logic                      m_post;
  logic [INDEX_BITS-1:0]     m_index;
  logic [LINE_BITS-1:0]      m_start;
  logic [LINE_BITS:0]        m_stop;
  logic [PKT_LINES_BITS-1:0] m_lines;
  logic [GEN_BITS-1:0]       m_generation;   // a header's generation reaches the merge unseen
  logic [HANDLE_BITS-1:0]    m_handle;
  logic [WORD-1:0]           m_operand;
  logic                      operand_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_entry      <= r_entry;
    m_post       <= r_post;
    m_index      <= r_index;
    m_start      <= r_offset;
    m_stop       <= {1'b0, r_offset} + {{(LINE_BITS-PKT_LINES_BITS+1){1'b0}}, r_lines};
    m_lines      <= r_lines;
    m_generation <= r_generation;
    m_handle     <= r_handle;
  end

  rxr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (operand_clk)
  );

  // MERGE LOOP
  // The own result enters the operand register at the end of M, so the loop
  // carries one early-selected AND-OR and no select tree.
  logic [WORD-1:0]         merged;
  logic [CTX_COUNT_LO-1:0] context_out;
  logic [EXTENTS-1:0]      valid_out;
  logic [SET_BITS-1:0]     set_out;
  logic                    changed;
  logic [2:0]              reason;
  logic                    last;
  logic                    record;
  logic [1:0]              status;

  always_ff @(posedge operand_clk) begin
    m_operand <= ({WORD{own_next}} & merged)
               | ({WORD{r_read}} & memory_operand)
               | ({WORD{from_result}} & w_word)
               | ({WORD{from_buffer}} & buffer_word);
  end

  rxr_slice_merge u_merge (
    .post        (m_post),
    .start       (m_start),
    .stop        (m_stop),
    .lines       (m_lines),
    .generation  (m_generation),
    .handle      (m_handle),
    .context_in  (m_operand[CTX_COUNT_LO-1:0]),
    .valid_in    (m_operand[CTX_COUNT_LO +: EXTENTS]),
    .set_in      (m_operand[WORD-1 -: SET_BITS]),
    .context_out (context_out),
    .valid_out   (valid_out),
    .set_out     (set_out),
    .changed     (changed),
    .reason      (reason),
    .last        (last),
    .record      (record),
    .status      (status)
  );

  assign merged = {set_out, valid_out, context_out};

  // STAGE W
  logic result_clk;
  logic w_changed;
  logic w_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid  <= 1'b0;
      vd_valid <= 1'b0;
    end else begin
      w_valid  <= m_valid;
      vd_valid <= m_valid & ~m_post;
    end
  end

  always_ff @(posedge clk) begin
    w_entry           <= m_entry;
    w_changed         <= changed;
    w_record          <= record;
    vd_reason         <= reason;
    vd_handle         <= m_operand[CTX_HANDLE_LO +: HANDLE_BITS];
    vd_last           <= last;
    record_index      <= m_index;
    record_generation <= m_post ? m_generation : m_operand[CTX_GEN_LO +: GEN_BITS];
    record_length     <= m_post ? m_start : m_operand[CTX_LENGTH_LO +: LINE_BITS];
    record_handle     <= m_post ? m_handle : m_operand[CTX_HANDLE_LO +: HANDLE_BITS];
    record_status     <= status;
  end

  rxr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (m_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    w_word <= merged;
  end

  // BUFFER AND COMPLETION
  assign busy           = ({ENTRIES{s_valid}} & s_entry)
                        | ({ENTRIES{r_valid}} & r_entry)
                        | ({ENTRIES{m_valid}} & m_entry)
                        | ({ENTRIES{w_valid}} & w_entry);
  assign land           = w_valid;
  assign land_entry     = w_entry;
  assign land_changed   = w_changed;
  assign land_word      = w_word;
  assign record_push    = w_valid & w_record;
  assign record_release = w_valid & ~w_record;

  // CHECKS
  // A request that read the memory has no older request of its message in flight.
  read_alone : assert property (@(posedge clk) disable iff (reset) (r_valid && r_read) |-> !(own_next || (w_valid && (w_entry & r_entry) != '0)));
  one_source : assert property (@(posedge clk) disable iff (reset) r_valid |-> ((4'(own_next) + 4'(r_read) + 4'(from_result) + 4'(from_buffer)) == 4'd1));
  one_entry  : assert property (@(posedge clk) disable iff (reset) s_valid |-> (s_entry != '0 && (s_entry & (s_entry - 1'b1)) == '0));

endmodule
