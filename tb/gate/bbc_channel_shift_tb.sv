// ============================================================================
// bbc_channel_shift_tb.sv : scan shift of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module bbc_channel_shift_tb;

  wire       scan_clk;
  wire [4:0] scan_in;
  wire [4:0] scan_out;

  // In shift the top feeds scan_clk to both clock ports
  bbc_channel dut (
    .adc_clk      (scan_clk),
    .adc_rst_n    (1'b1),
    .adc_data     (16'h0000),
    .core_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .ctl_gain     (16'h0000),
    .ctl_phase    (16'h0000),
    .ctl_nco_freq (32'h0000_0000),
    .ctl_frame    (2'b00),
    .ctl_sync     (1'b0),
    .smp_data     (),
    .smp_valid    (),
    .sts_hold     (),
    .sts_fill     (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check #(
    .CHAINS (5)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
