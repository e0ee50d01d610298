--- a/rtl/slice/rxr_slice_merge.sv
+++ b/rtl/slice/rxr_slice_merge.sv
@@ -6,7 +6,7 @@
   input  logic [LINE_BITS-1:0]      start,        // header offset, post message length
   input  logic [LINE_BITS:0]        stop,         // header offset plus lines, exclusive
   input  logic [PKT_LINES_BITS-1:0] lines,
-  input  logic [GEN_BITS-1:0]       generation,   // used by posts, carried for headers
+  input  logic [GEN_BITS-1:0]       generation,   // written by posts, compared for headers
   input  logic [HANDLE_BITS-1:0]    handle,
   input  logic [CTX_COUNT_LO-1:0]   context_in,   // context word below its count field
   input  logic [EXTENTS-1:0]        valid_in,     // extent count as a thermometer
@@ -95,6 +95,7 @@
   // VERDICT
   logic                 idle;
   logic                 active;
+  logic                 stale;       // the header's generation is not the context's
   logic                 in_range;
   logic                 header_ok;
   logic [LINE_BITS-1:0] addend;
@@ -104,8 +105,9 @@
 
   assign idle         = (state == STATE_IDLE);
   assign active       = (state == STATE_ACTIVE);
+  assign stale        = (generation != context_in[CTX_GEN_LO +: GEN_BITS]);
   assign in_range     = (stop <= {1'b0, length});
-  assign header_ok    = ~post & active & in_range & ~duplicate & ~overflow;
+  assign header_ok    = ~post & active & ~stale & in_range & ~duplicate & ~overflow;
   assign addend       = {{(LINE_BITS-PKT_LINES_BITS){1'b0}}, lines};
   assign received_sum = received + addend;
 
@@ -120,9 +122,13 @@
 
   assign complete = ((received ^ addend ^ length) == carry[LINE_BITS-1:0]) & ~carry[LINE_BITS];
 
+  // A stale header belongs to an earlier message of the context and is dropped
+  // like a duplicate, ahead of the checks that judge it against this message.
   always_comb begin
     if (!active) begin
       reason = REASON_IDLE;
+    end else if (stale) begin
+      reason = REASON_DUPLICATE;
     end else if (!in_range) begin
       reason = REASON_RANGE;
     end else if (duplicate) begin
--- a/rtl/slice/rxr_slice_pipeline.sv
+++ b/rtl/slice/rxr_slice_pipeline.sv
@@ -147,7 +147,7 @@
   logic [LINE_BITS-1:0]      m_start;
   logic [LINE_BITS:0]        m_stop;
   logic [PKT_LINES_BITS-1:0] m_lines;
-  logic [GEN_BITS-1:0]       m_generation;   // a header's generation reaches the merge unseen
+  logic [GEN_BITS-1:0]       m_generation;   // compared with the operand's generation in the merge
   logic [HANDLE_BITS-1:0]    m_handle;
   logic [WORD-1:0]           m_operand;
   logic                      operand_clk;
