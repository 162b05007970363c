// Shared parameters, field positions and codes of the array

package cgra_pkg;

  // Every block imports the whole package and uses only part of it.
  // verilator lint_off UNUSEDPARAM

  // Sizes
  localparam int CONTEXT_DEPTH = 7;
  localparam int MAX_STAGES = 16;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int TILE_COUNT = 8;
  localparam int SCAN_CHAINS = TILE_COUNT * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int PES_PER_TILE = 4;
  localparam int LOOP_LEVELS = 4;
  localparam int DATA_WIDTH = 16;
  localparam int ACC_WIDTH = 32;
  localparam int RF_DEPTH = 8;
  localparam int RF_ADDR_WIDTH = 3;
  localparam int SLOT_WIDTH = 4;
  localparam int STAGE_WIDTH = 4;
  localparam int SHIFT_WIDTH = 4;

  // Context word
  localparam int CONTEXT_WIDTH = 57;
  localparam int CTX_OPCODE_LSB = 0;
  localparam int CTX_OPCODE_WIDTH = 4;
  localparam int CTX_SRC_A_LSB = 4;
  localparam int CTX_SRC_B_LSB = 8;
  localparam int CTX_SRC_WIDTH = 4;
  localparam int CTX_RA_LSB = 12;
  localparam int CTX_RB_LSB = 15;
  localparam int CTX_RF_WE = 18;
  localparam int CTX_RF_WA_LSB = 19;
  localparam int CTX_ADDEND_LSB = 22;
  localparam int CTX_ADDEND_WIDTH = 3;
  localparam int CTX_CLEAR_LSB = 25;
  localparam int CTX_CLEAR_WIDTH = 3;
  localparam int CTX_SHIFT_LSB = 28;
  localparam int CTX_OUT = 32;
  localparam int CTX_STAGE_LSB = 33;
  localparam int CTX_PRED_LEVEL_LSB = 37;
  localparam int CTX_PRED_MODE_LSB = 39;
  localparam int CTX_IMM_LSB = 41;

  // Operations
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_SUB = 4'd2;
  localparam logic [3:0] OP_AND = 4'd3;
  localparam logic [3:0] OP_OR = 4'd4;
  localparam logic [3:0] OP_XOR = 4'd5;
  localparam logic [3:0] OP_SHL = 4'd6;
  localparam logic [3:0] OP_SHR = 4'd7;
  localparam logic [3:0] OP_SRA = 4'd8;
  localparam logic [3:0] OP_MIN = 4'd9;
  localparam logic [3:0] OP_MAX = 4'd10;
  localparam logic [3:0] OP_LT = 4'd11;
  localparam logic [3:0] OP_EQ = 4'd12;
  localparam logic [3:0] OP_PASS = 4'd13;
  localparam logic [3:0] OP_MAC = 4'd14;
  localparam logic [3:0] OP_MUL = 4'd15;

  // Operand sources
  localparam logic [3:0] SRC_NORTH_RESULT = 4'd0;
  localparam logic [3:0] SRC_EAST_RESULT = 4'd1;
  localparam logic [3:0] SRC_SOUTH_RESULT = 4'd2;
  localparam logic [3:0] SRC_WEST_RESULT = 4'd3;
  localparam logic [3:0] SRC_NORTH_FORWARD = 4'd4;
  localparam logic [3:0] SRC_EAST_FORWARD = 4'd5;
  localparam logic [3:0] SRC_SOUTH_FORWARD = 4'd6;
  localparam logic [3:0] SRC_WEST_FORWARD = 4'd7;
  localparam logic [3:0] SRC_REGISTER = 4'd8;
  localparam logic [3:0] SRC_IMMEDIATE = 4'd9;
  localparam logic [3:0] SRC_OWN_RESULT = 4'd10;
  localparam logic [3:0] SRC_OWN_ACCUMULATOR = 4'd11;

  // Accumulator addends
  localparam logic [2:0] ADDEND_ZERO = 3'd0;
  localparam logic [2:0] ADDEND_OWN = 3'd1;
  localparam logic [2:0] ADDEND_NORTH = 3'd2;
  localparam logic [2:0] ADDEND_EAST = 3'd3;
  localparam logic [2:0] ADDEND_SOUTH = 3'd4;
  localparam logic [2:0] ADDEND_WEST = 3'd5;

  // Predicate modes
  localparam logic [1:0] PRED_ALWAYS = 2'd0;
  localparam logic [1:0] PRED_FIRST = 2'd1;
  localparam logic [1:0] PRED_LAST = 2'd2;
  localparam logic [1:0] PRED_NOT_LAST = 2'd3;

  // Controller word
  localparam int CTRL_WIDTH = 30;
  localparam int CTRL_ADVANCE = 0;
  localparam int CTRL_ISSUE = 1;
  localparam int CTRL_SLOT_LSB = 2;
  localparam int CTRL_STAGE_VALID_LSB = 6;
  localparam int CTRL_FIRST_LSB = 22;
  localparam int CTRL_LAST_LSB = 26;

  // Loop flags as kept in the flag history, first in the low half
  localparam int FLAGS_WIDTH = 2 * LOOP_LEVELS;

  // Tile configuration bus
  localparam int CFG_ADDR_WIDTH = 6;
  localparam int CFG_SLOT_LSB = 0;
  localparam int CFG_PE_LSB = 4;
  localparam int CFG_PE_WIDTH = 2;

  // Mesh links, two per tile side
  localparam int LINK_WIDTH = 34;
  localparam int LINK_RESULT_LSB = 0;
  localparam int LINK_RESULT_VALID = 16;
  localparam int LINK_FORWARD_LSB = 17;
  localparam int LINK_FORWARD_VALID = 33;
  localparam int MESH_SIDE_WIDTH = 2 * LINK_WIDTH;

  // verilator lint_on UNUSEDPARAM

endpackage
