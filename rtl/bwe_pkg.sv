// Indigirka-BWE shared constants
package bwe_pkg;

  // sizing
  localparam int TAIL_BANKS = 3;
  localparam int BANK_WORDS = 64;
  localparam int HUB_COUNT = 64;
  localparam int TILE_VERTICES = (256 * TAIL_BANKS < 1024) ? 256 * TAIL_BANKS : 1024;
  localparam int SLICE_MACROS = TAIL_BANKS + 1;
  localparam int MACRO_COUNT = 4 * SLICE_MACROS + 8;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int SCAN_CHAINS = 4 * SLICE_CHAINS;

  // dispatch commands
  localparam logic [1:0] CMD_NONE = 2'd0;
  localparam logic [1:0] CMD_DRAIN = 2'd1;
  localparam logic [1:0] CMD_MERGE = 2'd2;
  localparam logic [1:0] CMD_CLEAR = 2'd3;

  // pipeline distances between the top and the slices
  localparam int SLICE_READ_LATENCY = 5;
  localparam int CLEAR_WAIT = 72;
  localparam int DSP_HOPS_0 = 1;
  localparam int DSP_HOPS_1 = 1;
  localparam int DSP_HOPS_2 = 2;
  localparam int DSP_HOPS_3 = 3;
  localparam int RDO_HOPS_0 = 1;
  localparam int RDO_HOPS_1 = 1;
  localparam int RDO_HOPS_2 = 3;
  localparam int RDO_HOPS_3 = 5;

  // number formats
  localparam logic [31:0] FP32_CANONICAL_NAN = 32'h7FC0_0000;

endpackage
