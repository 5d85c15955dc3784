// ============================================================================
// bbc_channel.sv : channel partition, ADC pins to decimated sidebands
// ============================================================================

module bbc_channel
  import bbc_channel_pkg::*;
#(
  parameter int NTAPS = 31
) (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [15:0] adc_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] ctl_gain,
  input  logic [15:0] ctl_phase,
  input  logic [31:0] ctl_nco_freq,
  input  logic [1:0]  ctl_frame,
  input  logic        ctl_sync,
  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        sts_hold,
  output logic [4:0]  sts_fill,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic                               adc_reset_n;
  logic [2*SAMPLE_WIDTH-1:0]          captured;
  logic                               core_reset;
  logic signed [SAMPLE_WIDTH-1:0]     sample_i;
  logic signed [SAMPLE_WIDTH-1:0]     sample_q;
  logic                               restarting;
  logic                               read_start;
  logic signed [CONTROL_WIDTH-1:0]    gain;
  logic signed [CONTROL_WIDTH-1:0]    phase;
  logic [PHASE_WIDTH-1:0]             frequency;
  logic                               nco_clear;
  logic                               cic_clear;
  logic                               select_real;
  logic                               select_upper;
  logic                               load;
  logic                               hold;
  logic signed [CORRECTED_WIDTH-1:0]  corrected;
  logic signed [HILBERT_WIDTH-1:0]    transformed;
  logic signed [SAMPLE_WIDTH-1:0]     delayed_i;
  logic [MAGNITUDE_WIDTH-1:0]         cosine_magnitude;
  logic                               cosine_negative;
  logic [MAGNITUDE_WIDTH-1:0]         sine_magnitude;
  logic                               sine_negative;
  logic signed [MIX_WIDTH-1:0]        upper_real;
  logic signed [MIX_WIDTH-1:0]        upper_imag;
  logic signed [MIX_WIDTH-1:0]        lower_real;
  logic signed [MIX_WIDTH-1:0]        lower_imag;
  logic signed [COMP_INPUT_WIDTH-1:0] upper_decimated;
  logic signed [COMP_INPUT_WIDTH-1:0] lower_decimated;
  logic signed [COMP_SUM_WIDTH-1:0]   filtered;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // ADC side and sample FIFO
  // ------------------------------------------------------------------------

  adc_capture u_adc_capture (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .test_mode   (test_mode),
    .adc_data    (adc_data),
    .adc_reset_n (adc_reset_n),
    .captured    (captured)
  );

  sample_fifo u_sample_fifo (
    .adc_clk     (adc_clk),
    .adc_reset_n (adc_reset_n),
    .captured    (captured),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .restarting  (restarting),
    .read_start  (read_start),
    .fill        (sts_fill)
  );

  channel_control #(
    .NTAPS (NTAPS)
  ) u_control (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctl_gain     (ctl_gain),
    .ctl_phase    (ctl_phase),
    .ctl_nco_freq (ctl_nco_freq),
    .ctl_frame    (ctl_frame),
    .ctl_sync     (ctl_sync),
    .restarting   (restarting),
    .read_start   (read_start),
    .core_reset   (core_reset),
    .gain         (gain),
    .phase        (phase),
    .frequency    (frequency),
    .nco_clear    (nco_clear),
    .cic_clear    (cic_clear),
    .select_real  (select_real),
    .select_upper (select_upper),
    .load         (load),
    .hold         (hold),
    .sts_hold     (sts_hold)
  );

  // ------------------------------------------------------------------------
  // Correction, Hilbert filter, NCO and mixer
  // ------------------------------------------------------------------------

  iq_correct u_iq_correct (
    .clk       (core_clk),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .gain      (gain),
    .phase     (phase),
    .corrected (corrected)
  );

  hilbert #(
    .NTAPS (NTAPS)
  ) u_hilbert (
    .clk         (core_clk),
    .corrected   (corrected),
    .sample_i    (sample_i),
    .transformed (transformed),
    .delayed_i   (delayed_i)
  );

  nco u_nco (
    .clk              (core_clk),
    .reset            (core_reset),
    .clear            (nco_clear),
    .frequency        (frequency),
    .cosine_magnitude (cosine_magnitude),
    .cosine_negative  (cosine_negative),
    .sine_magnitude   (sine_magnitude),
    .sine_negative    (sine_negative)
  );

  mixer u_mixer (
    .clk              (core_clk),
    .delayed_i        (delayed_i),
    .transformed      (transformed),
    .cosine_magnitude (cosine_magnitude),
    .cosine_negative  (cosine_negative),
    .sine_magnitude   (sine_magnitude),
    .sine_negative    (sine_negative),
    .upper_real       (upper_real),
    .upper_imag       (upper_imag),
    .lower_real       (lower_real),
    .lower_imag       (lower_imag)
  );

  // ------------------------------------------------------------------------
  // Decimation and output
  // ------------------------------------------------------------------------

  cic u_upper_cic (
    .clk         (core_clk),
    .clear       (cic_clear),
    .select_real (select_real),
    .mixed_real  (upper_real),
    .mixed_imag  (upper_imag),
    .decimated   (upper_decimated)
  );

  cic u_lower_cic (
    .clk         (core_clk),
    .clear       (cic_clear),
    .select_real (select_real),
    .mixed_real  (lower_real),
    .mixed_imag  (lower_imag),
    .decimated   (lower_decimated)
  );

  comp_fir u_comp_fir (
    .clk          (core_clk),
    .select_upper (select_upper),
    .upper        (upper_decimated),
    .lower        (lower_decimated),
    .filtered     (filtered)
  );

  requant u_requant (
    .clk       (core_clk),
    .reset     (core_reset),
    .filtered  (filtered),
    .load      (load),
    .hold      (hold),
    .smp_data  (smp_data),
    .smp_valid (smp_valid)
  );

endmodule
