// ============================================================================
// iq_correct.sv : gain and phase correction of Q against I
// ============================================================================

module iq_correct
  import bbc_channel_pkg::*;
(
  input  logic                              clk,
  input  logic signed [SAMPLE_WIDTH-1:0]    sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0]    sample_q,
  input  logic signed [CONTROL_WIDTH-1:0]   gain,
  input  logic signed [CONTROL_WIDTH-1:0]   phase,
  output logic signed [CORRECTED_WIDTH-1:0] corrected
);

  localparam int WIDTH  = CORRECT_SUM_WIDTH;
  localparam int DIGITS = (SAMPLE_WIDTH + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 2;
  localparam int SHIFT  = CONTROL_WIDTH - 1 - 2;

  logic [CONTROL_WIDTH:0] unity_plus_gain;
  logic [WIDTH-1:0]       gain_rows [DIGITS];
  logic [WIDTH-1:0]       phase_rows [DIGITS];
  logic [WIDTH-1:0]       gain_corrections;
  logic [WIDTH-1:0]       phase_corrections;
  logic [WIDTH-1:0]       rows [ROWS];
  logic [WIDTH-1:0]       reduced [2];
  logic [WIDTH-1:0]       partial_sum;
  logic [WIDTH-1:0]       partial_carry;
  logic [WIDTH-1:0]       total;

  // Q' = floor(((1 + g) Q + p I + 2^12) / 2^13), with 1 + g as an unsigned word
  assign unity_plus_gain = {1'b0, ~gain[CONTROL_WIDTH-1], gain[CONTROL_WIDTH-2:0]};

  booth_rows #(
    .MULTIPLIER_WIDTH   (SAMPLE_WIDTH),
    .MULTIPLICAND_WIDTH (CONTROL_WIDTH + 1),
    .WIDTH              (WIDTH)
  ) u_gain_rows (
    .multiplier   (sample_q),
    .multiplicand (unity_plus_gain),
    .negate       (1'b0),
    .rows         (gain_rows),
    .corrections  (gain_corrections)
  );

  booth_rows #(
    .MULTIPLIER_WIDTH   (SAMPLE_WIDTH),
    .MULTIPLICAND_WIDTH (CONTROL_WIDTH),
    .WIDTH              (WIDTH)
  ) u_phase_rows (
    .multiplier   (sample_i),
    .multiplicand (phase),
    .negate       (1'b0),
    .rows         (phase_rows),
    .corrections  (phase_corrections)
  );

  // rounding half rides in a free bit of the correction word
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit]          = gain_rows[digit];
      rows[DIGITS + digit] = phase_rows[digit];
    end
    rows[2*DIGITS]     = gain_corrections | (WIDTH'(1) << (SHIFT - 1));
    rows[2*DIGITS + 1] = phase_corrections;
  end

  csa_tree #(
    .ROWS   (ROWS),
    .LEVELS (csa_levels(ROWS, 2)),
    .WIDTH  (WIDTH)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  // stage 1: carry-save, stage 2: carry-propagate
  always_ff @(posedge clk) begin
    partial_sum   <= reduced[0];
    partial_carry <= reduced[1];
  end

  assign total = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    corrected <= total[WIDTH-1:SHIFT];
  end

endmodule
