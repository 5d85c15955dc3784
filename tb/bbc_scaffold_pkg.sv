// ============================================================================
// bbc_scaffold_pkg.sv : preload requests of the counter bench
// ============================================================================

`timescale 1ns/1ps

// Test scaffolding, not a function of the design. The counter bench sets
// these requests and the modules that it binds into the SRAM model and into
// power carry them out, so that a short run reaches the high bits of the
// 40-bit counts and of the 64-bit power sums.
package bbc_scaffold_pkg;

  localparam int WORDS = 2;

  // SRAM words written into every histogram bank
  int          sram_request = 0;
  int          sram_done    = 0;
  logic [5:0]  sram_address [WORDS];
  logic [63:0] sram_data [WORDS];

  // 64-bit sums written into both sidebands of every power unit
  int          power_request = 0;
  int          power_done    = 0;
  logic [63:0] power_sum;

endpackage
