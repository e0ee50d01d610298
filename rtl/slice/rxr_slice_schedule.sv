// Stage A of the slice: one memory operation a cycle and the write-back entry tags.
module rxr_slice_schedule
  import rxr_pkg::*;
#(
  parameter int ENTRIES = 5
)(
  input  logic                  clk,
  input  logic                  reset,

  // queue head
  input  logic                  head_valid,
  input  logic [INDEX_BITS-1:0] head_index,
  input  logic                  slot_free,      // completion queue slot can be reserved

  // pipeline
  input  logic [ENTRIES-1:0]    busy,           // entries named by requests in S, R, M and W
  input  logic                  land,
  input  logic [ENTRIES-1:0]    land_entry,
  input  logic                  land_changed,

  output logic                  init_done,
  output logic                  issue,
  output logic                  issue_read,
  output logic [ENTRIES-1:0]    issue_entry,
  output logic [ENTRIES-1:0]    write_choice,   // entry whose word goes to the memory register

  // memory operation, registered beside the macros
  output logic                  memory_enable,
  output logic                  memory_write,
  output logic [INDEX_BITS-1:0] memory_address
);

  // ENTRY STATE
  logic [ENTRIES-1:0]    in_use;    // holds a tag
  logic [ENTRIES-1:0]    dirty;
  logic [INDEX_BITS-1:0] tag [ENTRIES];

  // INIT WALK
  logic [INDEX_BITS-1:0] walk_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_index <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      walk_index <= walk_index + 1'b1;

      if (walk_index == '1) begin
        init_done <= 1'b1;
      end
    end
  end

  // LOOKUP
  // An entry keeps its tag after its write-back and serves hits until a read
  // takes it over, so a clean idle entry is both a hit and a victim.
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] write_entry;   // zero when no write-back

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      hit[k]       = in_use[k] & (tag[k] == head_index);
      victim[k]    = ~in_use[k] | (~dirty[k] & ~busy[k]);
      candidate[k] = dirty[k] & ~busy[k];
    end
  end

  // LOWEST VICTIM AND CANDIDATE
  // The write choice depends on registers only, so the write word is selected
  // while the issue is still being decided.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      allocate[k]     = victim[k];
      write_choice[k] = candidate[k];

      for (int j = 0; j < k; j++) begin
        allocate[k]     = allocate[k] & ~victim[j];
        write_choice[k] = write_choice[k] & ~candidate[j];
      end
    end
  end

  // ISSUE
  // Reads go ahead of write-backs. A write-back waits until its entry has no
  // request in flight, so the word that it writes is final.
  logic ready;

  assign ready       = init_done & head_valid & slot_free;
  assign issue       = ready & ((|hit) | (|victim));
  assign issue_read  = issue & ~(|hit);
  assign issue_entry = (|hit) ? hit : allocate;
  assign write_entry = (init_done & ~issue_read) ? write_choice : '0;

  // TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
      dirty  <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (issue_read && allocate[k]) begin
          in_use[k] <= 1'b1;
        end

        dirty[k] <= (dirty[k] & ~write_entry[k]) | (land & land_entry[k] & land_changed);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (issue_read && allocate[k]) begin
        tag[k] <= head_index;
      end
    end
  end

  // MEMORY OPERATION
  logic [INDEX_BITS-1:0] write_address;

  always_comb begin
    write_address = '0;

    for (int k = 0; k < ENTRIES; k++) begin
      write_address = write_address | ({INDEX_BITS{write_entry[k]}} & tag[k]);
    end
  end

  assign memory_enable = ~init_done | issue_read | (|write_entry);
  assign memory_write  = ~init_done | ~issue_read;

  always_comb begin
    if (!init_done) begin
      memory_address = walk_index;
    end else if (issue_read) begin
      memory_address = head_index;
    end else begin
      memory_address = write_address;
    end
  end

  // CHECKS
  single_hit          : assert property (@(posedge clk) disable iff (reset) (hit & (hit - 1'b1)) == '0);
  read_has_entry      : assert property (@(posedge clk) disable iff (reset) issue_read |-> (allocate != '0));
  landing_in_use      : assert property (@(posedge clk) disable iff (reset) land |-> ((land_entry & in_use) == land_entry));
  landing_not_written : assert property (@(posedge clk) disable iff (reset) land |-> ((land_entry & write_entry) == '0));

endmodule
