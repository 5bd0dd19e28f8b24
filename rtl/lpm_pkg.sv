// Shared widths, field positions and register addresses of the walker.
package lpm_pkg;

  // SIZES
  localparam int NODE_INDEX_BITS = 28;
  localparam int RESULT_BITS     = 28;
  localparam int TAG_BITS        = 16;
  localparam int CONTEXTS        = 128;
  localparam int CONTEXT_BITS    = 7;
  localparam int ENGINE_BITS     = 2;
  localparam int CHANNELS        = 4;
  localparam int KEY_BITS        = 50;
  localparam int STRIDE          = 7;
  localparam int ROOT_INDEX_BITS = 11;
  localparam int ROOT_WIDTH      = 39;

  // NODE FIELDS IN chN_rsp_data
  localparam int NODE_INTERNAL_LSB = 0;     // 127 bits
  localparam int NODE_EXTERNAL_LSB = 128;   // 128 bits
  localparam int NODE_CHILD_LSB    = 256;   // 28 bits
  localparam int NODE_RESULT_LSB   = 288;   // 28 bits

  // steered node word: {result base, child base, external, internal}
  localparam int STEERED_BITS = 127 + 128 + 28 + 28;

  // ROOT ENTRY
  localparam int ROOT_VALID = 31;
  localparam int ROOT_NODE  = 30;

  // TAG
  localparam int TAG_CONTEXT_LSB = 0;
  localparam int TAG_ENGINE_LSB  = 7;
  localparam int TAG_EPOCH_BIT   = 9;

  // STATE ROW
  localparam int STATE_STEP_LSB       = 0;    // 3 bits
  localparam int STATE_FAMILY         = 3;
  localparam int STATE_BEST_VALID     = 4;
  localparam int STATE_BEST_LSB       = 5;    // 28 bits
  localparam int STATE_TAG_LSB        = 33;   // 16 bits
  localparam int STATE_CHILD_HIGH_LSB = 49;   // node index [27:14]

  // KEY ROW
  localparam int KEY_LSB             = 0;     // 50 bits, next stride at the top
  localparam int KEY_CHILD_LOW_LSB   = 50;    // node index [13:0]

  // REGISTERS (word addresses)
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_INTERLEAVE = 16'h0001;
  localparam logic [15:0] REG_DEFAULT_V4 = 16'h0002;
  localparam logic [15:0] REG_DEFAULT_V6 = 16'h0003;
  localparam logic [15:0] REG_REVISION   = 16'h0004;
  localparam logic [15:0] REG_LOOKUPS    = 16'h0010;
  localparam logic [15:0] REG_RESULTS    = 16'h0011;
  localparam logic [15:0] REG_STEPS      = 16'h0012;
  localparam logic [15:0] REG_DROPPED    = 16'h0013;
  localparam logic [15:0] REG_PARKED     = 16'h0014;
  localparam logic [15:0] ROOT_V4_BASE   = 16'h1000;
  localparam logic [15:0] ROOT_V6_BASE   = 16'h1800;

  localparam logic [4:0]  INTERLEAVE_RESET = 5'd26;
  localparam int          DRAIN_CYCLES     = 256;

  // IDENTIFIER
  localparam logic [31:0] ID_BASE = 32'h4C504D00;   // plus ENGINES
  localparam logic [7:0]  REVISION = 8'h16;          // major and minor release, a nibble each

endpackage
