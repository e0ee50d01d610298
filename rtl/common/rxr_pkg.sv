// Shared sizes, field positions and codes of the reassembler.
package rxr_pkg;

  // SIZES
  localparam int EXTENTS        = 16;   // extents per message, the sizing parameter
  localparam int EXTENT_BITS    = 40;
  localparam int SET_BITS       = 640;  // five 128-bit macros
  localparam int LINE_BITS      = 20;
  localparam int INDEX_BITS     = 8;
  localparam int HANDLE_BITS    = 8;
  localparam int GEN_BITS       = 8;
  localparam int PKT_LINES_BITS = 7;
  localparam int SCAN_CHAINS    = 8;

  // CREDITS AND QUEUE DEPTHS
  localparam int SLICE_REQ_DEPTH   = 12;
  localparam int SLICE_CPL_DEPTH   = 14;   // completions wait here for their tokens
  localparam int TOP_HDR_DEPTH     = 4;
  localparam int TOP_VERDICT_DEPTH = 24;
  localparam int TOP_ORDER_DEPTH   = 64;
  localparam int TOP_RECORD_DEPTH  = 4;
  localparam int TOP_TOKEN_DEPTH   = 20;
  localparam int TOP_AW_DEPTH      = 4;
  localparam int TOP_W_DEPTH       = 8;
  localparam int PLACE_VERDICT_DEPTH = 8;

  // RX_TUSER HEADER
  localparam int TU_SOP       = 0;
  localparam int TU_OPCODE_LO = 1;   // 3 bits
  localparam int TU_ID_LO     = 4;   // 10 bits
  localparam int TU_OFFSET_LO = 14;  // 20 bits
  localparam int TU_LINES_LO  = 34;  // 7 bits
  localparam int TU_GEN_LO    = 41;  // 8 bits
  localparam int TU_CMD_LO    = 4;   // 4 bits
  localparam int TU_TAG_LO    = 8;   // 8 bits
  localparam int TU_INDEX_LO  = 16;  // 8 bits
  localparam int TU_ADDR_LO   = 24;  // 64 bits
  localparam int TU_SIZE_LO   = 88;  // 20 bits
  localparam int TU_VALID     = 108;

  localparam logic [2:0] OPCODE_DATA   = 3'd0;
  localparam logic [2:0] OPCODE_CONFIG = 3'd1;

  localparam logic [3:0] CMD_TABLE_WRITE    = 4'd0;
  localparam logic [3:0] CMD_READ_COUNTERS  = 4'd1;
  localparam logic [3:0] CMD_CLEAR_COUNTERS = 4'd2;

  // HEADER KINDS
  localparam logic [1:0] KIND_DATA      = 2'd0;
  localparam logic [1:0] KIND_CONFIG    = 2'd1;
  localparam logic [1:0] KIND_MALFORMED = 2'd2;

  // VERDICT REASONS
  localparam logic [2:0] REASON_ACCEPT      = 3'd0;
  localparam logic [2:0] REASON_DUPLICATE   = 3'd1;
  localparam logic [2:0] REASON_OVERFLOW    = 3'd2;
  localparam logic [2:0] REASON_IDLE        = 3'd3;
  localparam logic [2:0] REASON_RANGE       = 3'd4;
  localparam logic [2:0] REASON_MALFORMED   = 3'd5;
  localparam logic [2:0] REASON_TRANSLATION = 3'd6;

  // COMPLETION STATUS
  localparam logic [2:0] STATUS_OK           = 3'd0;
  localparam logic [2:0] STATUS_DATA_ERROR   = 3'd1;
  localparam logic [2:0] STATUS_POST_ACTIVE  = 3'd2;
  localparam logic [2:0] STATUS_POST_LENGTH  = 3'd3;
  localparam logic [2:0] STATUS_BAD_COMMAND  = 3'd1;

  // CONTEXT WORD
  localparam int CTX_STATE_LO    = 0;   // 2 bits
  localparam int CTX_HANDLE_LO   = 2;   // 8 bits
  localparam int CTX_LENGTH_LO   = 10;  // 20 bits
  localparam int CTX_RECEIVED_LO = 30;  // 20 bits
  localparam int CTX_GEN_LO      = 50;  // 8 bits
  localparam int CTX_COUNT_LO    = 58;  // 5 bits

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;

endpackage
