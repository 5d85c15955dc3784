// ============================================================================
// bbc_channel_four_state_tb.sv : partition outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module bbc_channel_four_state_tb;

  // Reset lengths are the specification's minimum. The window opens after
  // the synchronizers, the FIFO start fill and the channel hold of 108 cycles
  // that the ctl_sync pulse restarts.
  localparam CORE_RESET_CYCLES = 64;
  localparam ADC_RESET_CYCLES  = 8;
  localparam SYNC_CYCLE        = 16;
  localparam SETTLE_CYCLES     = 144;
  localparam WINDOW_CYCLES     = 256;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  reg core_clk = 1'b0;
  reg adc_clk  = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #0.5 adc_clk = ~adc_clk;
  end

  // --------------------------------------------------------------------------
  // Partition
  // --------------------------------------------------------------------------

  reg         adc_rst_n    = 1'b0;
  reg  [15:0] adc_data     = 16'h0000;
  reg         core_rst_n   = 1'b0;
  reg  [1:0]  ctl_frame    = 2'd0;
  reg         ctl_sync     = 1'b0;
  wire [31:0] smp_data;
  wire        smp_valid;
  wire        sts_hold;
  wire [4:0]  sts_fill;
  wire [4:0]  scan_out;

  bbc_channel dut (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .adc_data     (adc_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctl_gain     (16'h0000),
    .ctl_phase    (16'h0000),
    .ctl_nco_freq (32'h0400_0000),
    .ctl_frame    (ctl_frame),
    .ctl_sync     (ctl_sync),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .sts_hold     (sts_hold),
    .sts_fill     (sts_fill),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (5'b00000),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  reg checked = 1'b0;

  unknown_watch #(.NAME("smp_valid"), .WIDTH(1)) watch_smp_valid (core_clk, checked, smp_valid);
  unknown_watch #(.NAME("sts_hold"),  .WIDTH(1)) watch_sts_hold  (core_clk, checked, sts_hold);
  unknown_watch #(.NAME("sts_fill"),  .WIDTH(5)) watch_sts_fill  (core_clk, checked, sts_fill);

  // --------------------------------------------------------------------------
  // ADC side
  // --------------------------------------------------------------------------

  // Samples change half a cycle after the capturing edge
  always @(negedge adc_clk)
    adc_data <= {adc_data[15:8] + 8'd5, adc_data[7:0] + 8'd3};

  initial begin
    repeat (ADC_RESET_CYCLES) @(posedge adc_clk);
    #0.2;
    adc_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // The frame counter runs as the top's does, and the alignment pulse falls
  // in a cycle with frame phase 0.
  always @(negedge core_clk)
    ctl_frame <= ctl_frame + 2'd1;

  real release_time;
  real window_start;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    release_time = $realtime;
    repeat (SYNC_CYCLE) @(negedge core_clk);
    while (ctl_frame != 2'd3)
      @(negedge core_clk);
    ctl_sync <= 1'b1;
    @(negedge core_clk);
    ctl_sync <= 1'b0;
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
      watch_smp_valid.report;
      watch_sts_hold.report;
      watch_sts_fill.report;
      unknown = watch_smp_valid.failed + watch_sts_hold.failed + watch_sts_fill.failed;
      $display("four state: 3 control outputs, %0d unknown in the window from %0.1f to %0.1f ns, core reset released at %0.1f ns",
               unknown, window_start, $realtime, release_time);
      if (unknown == 0)
        $display("FOUR STATE PASS");
      else
        $display("FOUR STATE FAIL");
    end
  endtask

endmodule
