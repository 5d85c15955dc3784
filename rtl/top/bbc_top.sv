// ============================================================================
// bbc_top.sv : Plankton-BBC top with four channel partitions
// ============================================================================

module bbc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         adc_clk0,
  input  logic         adc_clk1,
  input  logic         adc_clk2,
  input  logic         adc_clk3,
  input  logic         adc_rst_n0,
  input  logic         adc_rst_n1,
  input  logic         adc_rst_n2,
  input  logic         adc_rst_n3,
  input  logic [15:0]  adc_data0,
  input  logic [15:0]  adc_data1,
  input  logic [15:0]  adc_data2,
  input  logic [15:0]  adc_data3,

  output logic [127:0] out_data,
  output logic         out_valid,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         pps_in,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clock muxes
  // --------------------------------------------------------------------------

  logic       core_clock;
  logic       cfg_clock;
  logic [3:0] adc_clock;

  clock_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_cfg_clk_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clock)
  );

  // one mux beside each channel's south pin group
  clock_mux u_adc_clk_mux0 (
    .clk0    (adc_clk0),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (adc_clock[0])
  );

  clock_mux u_adc_clk_mux1 (
    .clk0    (adc_clk1),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (adc_clock[1])
  );

  clock_mux u_adc_clk_mux2 (
    .clk0    (adc_clk2),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (adc_clock[2])
  );

  clock_mux u_adc_clk_mux3 (
    .clk0    (adc_clk3),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (adc_clock[3])
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_sync_n;
  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  // one registered copy serves the top and all partitions
  always_ff @(posedge core_clock) begin
    core_reset_n <= core_reset_sync_n;
  end

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Frame and integration
  // --------------------------------------------------------------------------

  logic [1:0]  frame_phase;
  logic [1:0]  beat_slot;
  logic        frame_sync;
  logic        frame_aligned;
  logic        capture;
  logic        swap;
  logic [15:0] sequence_count;
  logic        integration_done;
  logic        phase_error;
  logic        clear_phase_error;
  logic [7:0]  integration_length;

  pps_frame u_pps_frame (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .pps_in             (pps_in),
    .integration_length (integration_length),
    .clear_phase_error  (clear_phase_error),
    .frame_phase        (frame_phase),
    .beat_slot          (beat_slot),
    .frame_sync         (frame_sync),
    .frame_aligned      (frame_aligned),
    .capture            (capture),
    .swap               (swap),
    .sequence_count     (sequence_count),
    .integration_done   (integration_done),
    .phase_error        (phase_error)
  );

  // --------------------------------------------------------------------------
  // Channel partitions
  // --------------------------------------------------------------------------

  logic [3:0]        adc_reset_n;
  logic [3:0][15:0]  adc_sample;
  logic [3:0][15:0]  gain;
  logic [3:0][15:0]  phase;
  logic [3:0][31:0]  nco_freq;
  logic [127:0]      sample_data;
  logic [3:0]        sample_valid;
  logic [3:0]        channel_hold;
  logic [3:0][4:0]   channel_fill;

  assign adc_reset_n = {adc_rst_n3, adc_rst_n2, adc_rst_n1, adc_rst_n0};
  assign adc_sample  = {adc_data3, adc_data2, adc_data1, adc_data0};

  bbc_channel u_channel0 (
    .adc_clk      (adc_clock[0]),
    .adc_rst_n    (adc_reset_n[0]),
    .adc_data     (adc_sample[0]),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .ctl_gain     (gain[0]),
    .ctl_phase    (phase[0]),
    .ctl_nco_freq (nco_freq[0]),
    .ctl_frame    (frame_phase),
    .ctl_sync     (frame_sync),
    .smp_data     (sample_data[31:0]),
    .smp_valid    (sample_valid[0]),
    .sts_hold     (channel_hold[0]),
    .sts_fill     (channel_fill[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[4:0]),
    .scan_out     (scan_out[4:0])
  );

  bbc_channel u_channel1 (
    .adc_clk      (adc_clock[1]),
    .adc_rst_n    (adc_reset_n[1]),
    .adc_data     (adc_sample[1]),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .ctl_gain     (gain[1]),
    .ctl_phase    (phase[1]),
    .ctl_nco_freq (nco_freq[1]),
    .ctl_frame    (frame_phase),
    .ctl_sync     (frame_sync),
    .smp_data     (sample_data[63:32]),
    .smp_valid    (sample_valid[1]),
    .sts_hold     (channel_hold[1]),
    .sts_fill     (channel_fill[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9:5]),
    .scan_out     (scan_out[9:5])
  );

  bbc_channel u_channel2 (
    .adc_clk      (adc_clock[2]),
    .adc_rst_n    (adc_reset_n[2]),
    .adc_data     (adc_sample[2]),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .ctl_gain     (gain[2]),
    .ctl_phase    (phase[2]),
    .ctl_nco_freq (nco_freq[2]),
    .ctl_frame    (frame_phase),
    .ctl_sync     (frame_sync),
    .smp_data     (sample_data[95:64]),
    .smp_valid    (sample_valid[2]),
    .sts_hold     (channel_hold[2]),
    .sts_fill     (channel_fill[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[14:10]),
    .scan_out     (scan_out[14:10])
  );

  bbc_channel u_channel3 (
    .adc_clk      (adc_clock[3]),
    .adc_rst_n    (adc_reset_n[3]),
    .adc_data     (adc_sample[3]),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .ctl_gain     (gain[3]),
    .ctl_phase    (phase[3]),
    .ctl_nco_freq (nco_freq[3]),
    .ctl_frame    (frame_phase),
    .ctl_sync     (frame_sync),
    .smp_data     (sample_data[127:96]),
    .smp_valid    (sample_valid[3]),
    .sts_hold     (channel_hold[3]),
    .sts_fill     (channel_fill[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:15]),
    .scan_out     (scan_out[19:15])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[23:20] = 4'd0;

  // --------------------------------------------------------------------------
  // Capture and output
  // --------------------------------------------------------------------------

  logic [127:0] beat_data;
  logic [3:0]   beat_counted;
  logic         beat_new;

  packer u_packer (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .capture      (capture),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .beat_data    (beat_data),
    .beat_counted (beat_counted),
    .beat_new     (beat_new),
    .out_data     (out_data),
    .out_valid    (out_valid)
  );

  // --------------------------------------------------------------------------
  // Per-channel statistics and loop
  // --------------------------------------------------------------------------

  logic [3:0]        loop_freeze;
  logic [4:0]        block_log2;
  logic [3:0]        step_shift;
  logic [3:0]        load_gain;
  logic [3:0]        load_phase;
  logic [15:0]       load_value;
  logic [3:0]        host_read;
  logic [5:0]        host_address;
  logic [3:0][39:0]  host_count;
  logic [3:0][63:0]  usb_power;
  logic [3:0][63:0]  lsb_power;

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    hist u_hist (
      .clk          (core_clock),
      .rst_n        (core_reset_n),
      .beat_slot    (beat_slot),
      .capture      (capture),
      .swap         (swap),
      .beat_data    (beat_data[32*c +: 32]),
      .beat_counted (beat_counted[c]),
      .host_read    (host_read[c]),
      .host_address (host_address),
      .host_count   (host_count[c])
    );

    power u_power (
      .clk          (core_clock),
      .rst_n        (core_reset_n),
      .capture      (capture),
      .beat_new     (beat_new),
      .sample_data  (sample_data[32*c +: 32]),
      .beat_data    (beat_data[32*c +: 32]),
      .beat_counted (beat_counted[c]),
      .swap         (swap),
      .usb_power    (usb_power[c]),
      .lsb_power    (lsb_power[c])
    );

    irr_loop u_irr_loop (
      .clk          (core_clock),
      .rst_n        (core_reset_n),
      .beat_slot    (beat_slot),
      .beat_new     (beat_new),
      .sample_data  (sample_data[32*c +: 32]),
      .beat_data    (beat_data[32*c +: 32]),
      .beat_counted (beat_counted[c]),
      .freeze       (loop_freeze[c]),
      .block_log2   (block_log2),
      .step_shift   (step_shift),
      .load_gain    (load_gain[c]),
      .load_phase   (load_phase[c]),
      .load_value   (load_value),
      .gain         (gain[c]),
      .phase        (phase[c])
    );
  end

  // --------------------------------------------------------------------------
  // Host access
  // --------------------------------------------------------------------------

  logic        write_toggle;
  logic [1:0]  write_target;
  logic [1:0]  write_channel;
  logic        write_ack;
  logic        read_toggle;
  logic [1:0]  read_channel;
  logic [5:0]  read_word;
  logic [15:0] read_sequence;
  logic        read_ack;
  logic [39:0] read_result;
  logic        read_error;

  axi_regs u_axi_regs (
    .clk                (cfg_clock),
    .rst_n              (cfg_reset_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .core_rst_n         (core_reset_n),
    .frame_aligned      (frame_aligned),
    .phase_error        (phase_error),
    .channel_hold       (channel_hold),
    .channel_fill       (channel_fill),
    .sequence_count     (sequence_count),
    .integration_done   (integration_done),
    .gain               (gain),
    .phase              (phase),
    .usb_power          (usb_power),
    .lsb_power          (lsb_power),
    .write_toggle       (write_toggle),
    .write_target       (write_target),
    .write_channel      (write_channel),
    .write_value        (load_value),
    .write_ack          (write_ack),
    .read_toggle        (read_toggle),
    .read_channel       (read_channel),
    .read_word          (read_word),
    .read_sequence      (read_sequence),
    .read_ack           (read_ack),
    .read_result        (read_result),
    .read_error         (read_error),
    .loop_freeze        (loop_freeze),
    .integration_length (integration_length),
    .block_log2         (block_log2),
    .step_shift         (step_shift),
    .nco_freq           (nco_freq)
  );

  core_access u_core_access (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .cfg_rst_n         (cfg_reset_n),
    .write_toggle      (write_toggle),
    .write_target      (write_target),
    .write_channel     (write_channel),
    .write_ack         (write_ack),
    .load_gain         (load_gain),
    .load_phase        (load_phase),
    .clear_phase_error (clear_phase_error),
    .read_toggle       (read_toggle),
    .read_channel      (read_channel),
    .read_word         (read_word),
    .read_sequence     (read_sequence),
    .read_ack          (read_ack),
    .read_result       (read_result),
    .read_error        (read_error),
    .sequence_count    (sequence_count),
    .swap              (swap),
    .host_read         (host_read),
    .host_address      (host_address),
    .host_count        (host_count)
  );

endmodule
