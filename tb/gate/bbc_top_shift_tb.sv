// ============================================================================
// bbc_top_shift_tb.sv : scan shift of the top netlist with its partitions
// ============================================================================

`timescale 1ns/1ps

module bbc_top_shift_tb;

  wire        scan_clk;
  wire [23:0] scan_in;
  wire [23:0] scan_out;

  // test_mode selects scan_clk in the clock muxes, so the functional clocks
  // stay low
  bbc_top dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .cfg_clk       (1'b0),
    .cfg_rst_n     (1'b1),
    .adc_clk0      (1'b0),
    .adc_clk1      (1'b0),
    .adc_clk2      (1'b0),
    .adc_clk3      (1'b0),
    .adc_rst_n0    (1'b1),
    .adc_rst_n1    (1'b1),
    .adc_rst_n2    (1'b1),
    .adc_rst_n3    (1'b1),
    .adc_data0     (16'h0000),
    .adc_data1     (16'h0000),
    .adc_data2     (16'h0000),
    .adc_data3     (16'h0000),
    .out_data      (),
    .out_valid     (),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .pps_in        (1'b0),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS (24)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
