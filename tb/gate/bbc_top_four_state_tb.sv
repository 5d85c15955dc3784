// ============================================================================
// bbc_top_four_state_tb.sv : top control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module bbc_top_four_state_tb;

  // Reset lengths are the specification's minimum. The window opens after
  // the synchronizers, the FIFO start fill, the alignment by the first PPS
  // and the channel hold of 108 cycles that follows it.
  localparam CORE_RESET_CYCLES = 64;
  localparam CFG_RESET_CYCLES  = 4;
  localparam ADC_RESET_CYCLES  = 8;
  localparam PPS_CYCLE         = 16;
  localparam SETTLE_CYCLES     = 144;
  localparam WINDOW_CYCLES     = 256;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // cfg_clk rises with every other core_clk edge; the ADC clocks run at the
  // core frequency with arbitrary phases.
  reg       core_clk = 1'b0;
  reg       cfg_clk  = 1'b0;
  reg [3:0] adc_clk  = 4'b0000;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      cfg_clk = ~cfg_clk;
      #1.0;
    end
  end

  initial begin
    #0.13;
    forever #0.5 adc_clk[0] = ~adc_clk[0];
  end

  initial begin
    #0.38;
    forever #0.5 adc_clk[1] = ~adc_clk[1];
  end

  initial begin
    #0.62;
    forever #0.5 adc_clk[2] = ~adc_clk[2];
  end

  initial begin
    #0.87;
    forever #0.5 adc_clk[3] = ~adc_clk[3];
  end

  // --------------------------------------------------------------------------
  // Top
  // --------------------------------------------------------------------------

  reg          core_rst_n = 1'b0;
  reg          cfg_rst_n  = 1'b0;
  reg  [3:0]   adc_rst_n  = 4'b0000;
  reg  [15:0]  adc_data [0:3];
  reg          pps_in     = 1'b0;
  wire [127:0] out_data;
  wire         out_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  wire [23:0]  scan_out;

  bbc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .adc_clk0      (adc_clk[0]),
    .adc_clk1      (adc_clk[1]),
    .adc_clk2      (adc_clk[2]),
    .adc_clk3      (adc_clk[3]),
    .adc_rst_n0    (adc_rst_n[0]),
    .adc_rst_n1    (adc_rst_n[1]),
    .adc_rst_n2    (adc_rst_n[2]),
    .adc_rst_n3    (adc_rst_n[3]),
    .adc_data0     (adc_data[0]),
    .adc_data1     (adc_data[1]),
    .adc_data2     (adc_data[2]),
    .adc_data3     (adc_data[3]),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .pps_in        (pps_in),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'h00_0000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  reg checked = 1'b0;

  unknown_watch #(.NAME("out_valid"),     .WIDTH(1)) watch_out_valid     (core_clk, checked, out_valid);
  unknown_watch #(.NAME("s_axi_awready"), .WIDTH(1)) watch_s_axi_awready (core_clk, checked, s_axi_awready);
  unknown_watch #(.NAME("s_axi_wready"),  .WIDTH(1)) watch_s_axi_wready  (core_clk, checked, s_axi_wready);
  unknown_watch #(.NAME("s_axi_bvalid"),  .WIDTH(1)) watch_s_axi_bvalid  (core_clk, checked, s_axi_bvalid);
  unknown_watch #(.NAME("s_axi_bresp"),   .WIDTH(2)) watch_s_axi_bresp   (core_clk, checked, s_axi_bresp);
  unknown_watch #(.NAME("s_axi_arready"), .WIDTH(1)) watch_s_axi_arready (core_clk, checked, s_axi_arready);
  unknown_watch #(.NAME("s_axi_rvalid"),  .WIDTH(1)) watch_s_axi_rvalid  (core_clk, checked, s_axi_rvalid);
  unknown_watch #(.NAME("s_axi_rresp"),   .WIDTH(2)) watch_s_axi_rresp   (core_clk, checked, s_axi_rresp);

  // --------------------------------------------------------------------------
  // ADC side
  // --------------------------------------------------------------------------

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_adc
      initial
        adc_data[k] = {4'd0, 4'(k), 4'd0, 4'(k)};

      // Samples change half a cycle after the capturing edge
      always @(negedge adc_clk[k])
        adc_data[k] <= {adc_data[k][15:8] + 8'd5, adc_data[k][7:0] + 8'd3};

      initial begin
        repeat (ADC_RESET_CYCLES) @(posedge adc_clk[k]);
        #0.2;
        adc_rst_n[k] = 1'b1;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Resets and PPS
  // --------------------------------------------------------------------------

  real release_time;
  real window_start;

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    release_time = $realtime;
    repeat (PPS_CYCLE) @(negedge core_clk);
    pps_in = 1'b1;
    repeat (4) @(negedge core_clk);
    pps_in = 1'b0;
  end

  initial begin
    wait (core_rst_n);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checked      = 1'b1;
    window_start = $realtime;
    repeat (WINDOW_CYCLES) @(posedge core_clk);
    #0.6;
    checked = 1'b0;
    report;
    $finish;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task report;
    integer unknown;
    begin
      $display("output          width  known from  first X   last X    unknown     changes  last    result");
      watch_out_valid.report;
      watch_s_axi_awready.report;
      watch_s_axi_wready.report;
      watch_s_axi_bvalid.report;
      watch_s_axi_bresp.report;
      watch_s_axi_arready.report;
      watch_s_axi_rvalid.report;
      watch_s_axi_rresp.report;
      unknown = watch_out_valid.failed + watch_s_axi_awready.failed + watch_s_axi_wready.failed
              + watch_s_axi_bvalid.failed + watch_s_axi_bresp.failed + watch_s_axi_arready.failed
              + watch_s_axi_rvalid.failed + watch_s_axi_rresp.failed;
      $display("four state: 8 control outputs, %0d unknown in the window from %0.1f to %0.1f ns, core reset released at %0.1f ns",
               unknown, window_start, $realtime, release_time);
      if (unknown == 0)
        $display("FOUR STATE PASS");
      else
        $display("FOUR STATE FAIL");
    end
  endtask

endmodule
