// ============================================================================
// dsa_pkg.sv: shared sizes and context word map
// ============================================================================

package dsa_pkg;

  // Configuration bundle
  // [31:0] window base, [95:32] level sizes ({height, width} per level),
  // then m[c][r][k] at 96 + 16 * (12c + 4r + k).
`ifdef DSA_PARITY
  localparam int CFG_BITS      = 32 + 64 + 72 * 16 + 4;
`else
  localparam int CFG_BITS      = 32 + 64 + 72 * 16;
`endif
  localparam int CFG_BASE_LSB  = 0;
  localparam int CFG_LEVEL_LSB = 32;
  localparam int CFG_M_LSB     = 96;
`ifdef DSA_PARITY
  // Parity injection mask after the matrices
  localparam int CFG_INJECT_LSB = 96 + 72 * 16;
`endif

  // Context word map
  localparam int CTX_HEADER    = 0;
  localparam int CTX_OFFSET    = 4;
  localparam int CTX_LOGIT     = 68;
  localparam int CTX_WEIGHT    = 84;
  localparam int CTX_ANCHOR    = 100;
  localparam int CTX_HITS      = 112;
  localparam int CTX_LEVELS    = 113;

  // Query format
  localparam int QUERY_BEATS   = 21;
  localparam logic [7:0] START_CODE = 8'hA7;

  // Projection
  localparam int W_THRESHOLD   = 4096;

endpackage
