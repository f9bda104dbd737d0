// Forsterite-EQU constants
package equ_pkg;

  // command opcodes
  localparam logic [2:0] CMD_CFG   = 3'd1;
  localparam logic [2:0] CMD_APPLY = 3'd2;
  localparam logic [2:0] CMD_MODEL = 3'd3;
  localparam logic [2:0] CMD_TAG   = 3'd4;

  // lane registers
  localparam logic [3:0] REG_MU_SHIFT     = 4'h0;
  localparam logic [3:0] REG_BETA_SHIFT   = 4'h1;
  localparam logic [3:0] REG_PILOT_BLOCKS = 4'h2;
  localparam logic [3:0] REG_SEED_A       = 4'h3;
  localparam logic [3:0] REG_SEED_B       = 4'h4;
  localparam logic [3:0] REG_GAIN         = 4'h5;
  localparam logic [3:0] REG_DET_FLOOR    = 4'h6;
  localparam logic [3:0] REG_ERR_LIMIT    = 4'h7;

  // lane register reset values
  localparam logic [3:0]  RST_MU_SHIFT     = 4'd8;
  localparam logic [3:0]  RST_BETA_SHIFT   = 4'd2;
  localparam logic [7:0]  RST_PILOT_BLOCKS = 8'd4;
  localparam logic [15:0] RST_SEED_A       = 16'hACE1;
  localparam logic [15:0] RST_SEED_B       = 16'h1D87;
  localparam logic [15:0] RST_GAIN         = 16'h0100;
  localparam logic [15:0] RST_DET_FLOOR    = 16'd16;
  localparam logic [17:0] RST_ERR_LIMIT    = 18'h3FFFF;

  // top registers
  localparam logic [7:0] REG_ALPHA_SHIFT  = 8'h80;
  localparam logic [7:0] REG_POOL_TIMEOUT = 8'h81;
  localparam logic [2:0] RST_ALPHA_SHIFT  = 3'd2;
  localparam logic [7:0] RST_POOL_TIMEOUT = 8'd80;
  // Largest POOL_TIMEOUT: the sweep on the timeout and the rest of the loop
  // (about 165 cycles) stay within the loop latency of 256 cycles.
  localparam logic [7:0] MAX_POOL_TIMEOUT = 8'd80;

  // control packets
  localparam logic [7:0] PKT_CONFIG = 8'hC5;
  localparam int         PKT_MAX_WRITES = 8;

  // lane size: two gradient multipliers take one bin every second cycle
  localparam int LANE_GRAD_MULTS = 2;

  // pipeline
  localparam int TAP_LATENCY    = (LANE_GRAD_MULTS == 2) ? 9 : 8;
  localparam int DRAIN_CYCLES   = 12;
  localparam int RESEED_LATENCY = 96;
  localparam int LANE_RESET_CYCLES = 16;

endpackage
