// ============================================================================
// bbc_tb_pkg.sv : register map and failure accounting of the bench
// ============================================================================

`timescale 1ns/1ps

package bbc_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_INTEGRATION  = 12'h00C;
  localparam logic [11:0] REG_SEQUENCE     = 12'h010;
  localparam logic [11:0] REG_LOOP         = 12'h014;

  localparam int          CH_NCO_FREQ      = 'h00;
  localparam int          CH_GAIN          = 'h04;
  localparam int          CH_PHASE         = 'h08;
  localparam int          CH_STATUS        = 'h0C;
  localparam int          CH_USB_POWER_LO  = 'h10;
  localparam int          CH_USB_POWER_HI  = 'h14;
  localparam int          CH_LSB_POWER_LO  = 'h18;
  localparam int          CH_LSB_POWER_HI  = 'h1C;

  localparam logic [31:0] ID_VALUE         = 32'h4242_4331;
  localparam logic [31:0] CONTROL_RESET    = 32'h0000_000F;
  localparam logic [31:0] STATUS_RESET     = 32'h0000_01F0;
  localparam logic [31:0] INTEGRATION_RESET = 32'h0000_0001;
  localparam logic [31:0] LOOP_RESET       = 32'h0000_040A;
  localparam logic [31:0] CH_STATUS_RESET  = 32'h0000_0100;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  function automatic logic [11:0] channel_reg(int channel, int offset);
    return 12'(32'h100 + 32 * channel + offset);
  endfunction

  function automatic logic [11:0] hist_reg(int channel, int sideband, int bin);
    return 12'(32'h800 + 512 * channel + 256 * sideband + 8 * bin);
  endfunction

  // --------------------------------------------------------------------------
  // Output lanes
  // --------------------------------------------------------------------------

  function automatic int lane_value(logic [31:0] lanes, int index);
    return int'($signed(lanes[8 * index +: 8]));
  endfunction

  function automatic int lane_bin(logic [31:0] lanes, int index);
    return int'(lanes[8 * index + 3 +: 5]);
  endfunction

  // --------------------------------------------------------------------------
  // Failure accounting
  // --------------------------------------------------------------------------

  localparam int FAIL_LIMIT = 12;

  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("bench: %s", text);
  endfunction

endpackage
