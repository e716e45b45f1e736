// =============================================================================
// tdec_pkg.sv : sizes, formats and codes of the decoder
// =============================================================================

package tdec_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int ENGINES       = 3;
  localparam int BANKS         = 4;
  localparam int HARTS_PER_ENG = 4;
  localparam int HARTS         = ENGINES * HARTS_PER_ENG;
  localparam int LANES         = 4;
  localparam int QUEUE_DEPTH   = 4;
  localparam int RECORD_DEPTH  = 4;
  localparam int SOURCES       = ENGINES + 1;

  // ---------------------------------------------------------------------------
  // Lane words
  // ---------------------------------------------------------------------------
  localparam logic [1:0] HDR_DATA    = 2'b01;
  localparam logic [1:0] HDR_CONTROL = 2'b10;
  localparam logic [7:0] CTL_IDLE    = 8'h1E;
  localparam logic [7:0] CTL_MARKER  = 8'h78;

  // ---------------------------------------------------------------------------
  // Packet formats
  // ---------------------------------------------------------------------------
  localparam logic [3:0] FMT_PAD     = 4'd0;
  localparam logic [3:0] FMT_SYNC    = 4'd1;
  localparam logic [3:0] FMT_BRANCH  = 4'd2;
  localparam logic [3:0] FMT_ADDRESS = 4'd3;

  // ---------------------------------------------------------------------------
  // Code-map entry end types
  // ---------------------------------------------------------------------------
  localparam logic [2:0] END_NONE     = 3'd0;
  localparam logic [2:0] END_BRANCH   = 3'd1;
  localparam logic [2:0] END_JUMP     = 3'd2;
  localparam logic [2:0] END_CALL     = 3'd3;
  localparam logic [2:0] END_RETURN   = 3'd4;
  localparam logic [2:0] END_INDIRECT = 3'd5;
  localparam logic [2:0] END_ICALL    = 3'd6;

  // ---------------------------------------------------------------------------
  // Record types (first slot, bits 15:13)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] REC_RUN_CONTINUE = 3'd0;
  localparam logic [2:0] REC_RUN_BRANCH   = 3'd1;
  localparam logic [2:0] REC_RUN_JUMP     = 3'd2;
  localparam logic [2:0] REC_RUN_CALL     = 3'd3;
  localparam logic [2:0] REC_RUN_RETURN   = 3'd4;
  localparam logic [2:0] REC_RUN_PACKET   = 3'd5;
  localparam logic [2:0] REC_ADDRESS      = 3'd6;
  localparam logic [2:0] REC_CONTROL      = 3'd7;

  // Control record classes (first slot, bits 8:5)
  localparam logic [3:0] CTL_HART_ERROR   = 4'd0;
  localparam logic [3:0] CTL_LINK_ERROR   = 4'd1;
  localparam logic [3:0] CTL_RESPONSE     = 4'd2;
  localparam logic [3:0] CTL_CONFIG_ERROR = 4'd3;

  // Hart error codes
  localparam logic [4:0] ERR_MISS     = 5'd1;
  localparam logic [4:0] ERR_COUNT    = 5'd2;
  localparam logic [4:0] ERR_MAP      = 5'd3;
  localparam logic [4:0] ERR_STACK    = 5'd4;
  localparam logic [4:0] ERR_INDIRECT = 5'd5;
  localparam logic [4:0] ERR_UNSYNCED = 5'd6;
  localparam logic [4:0] ERR_OVERFLOW = 5'd7;
  localparam logic [4:0] ERR_LOSS     = 5'd8;

  // Link error codes
  localparam logic [4:0] LINK_ALIGN_LOST = 5'd1;
  localparam logic [4:0] LINK_FRAMING    = 5'd2;
  localparam logic [4:0] LINK_BAD_HART   = 5'd3;

  // Configuration error codes
  localparam logic [4:0] CFG_BAD_OPCODE = 5'd1;
  localparam logic [4:0] CFG_BAD_LENGTH = 5'd2;

  // ---------------------------------------------------------------------------
  // Configuration opcodes and registers
  // ---------------------------------------------------------------------------
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;
  localparam logic [7:0] OP_LOAD  = 8'h03;

  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_STATUS  = 8'h02;
  localparam logic [7:0] REG_SYNC    = 8'h03;
  localparam logic [7:0] REG_DROPS   = 8'h04;
  localparam logic [7:0] REG_OFFERED = 8'h05;
  localparam logic [7:0] REG_COLUMNS = 8'h06;
  localparam logic [7:0] REG_BLOCKS  = 8'h08;

  // ---------------------------------------------------------------------------
  // Internal transfers
  // ---------------------------------------------------------------------------

  // A packet as the parser hands it to a hart queue
  typedef struct packed {
    logic [3:0]  hart;
    logic [1:0]  format;
    logic [15:0] count;
    logic [4:0]  branches;
    logic [30:0] map;
    logic [63:0] address;
    logic [1:0]  diff_units;
  } packet_t;

  // A record group: up to six slots that leave in one beat
  typedef struct packed {
    logic [2:0]  length;
    logic [5:0]  first;
    logic [95:0] slots;
  } group_t;

endpackage
