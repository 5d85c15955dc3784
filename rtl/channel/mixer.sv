// ============================================================================
// mixer.sv : complex mixer for both sidebands on one NCO
// ============================================================================

module mixer
  import bbc_channel_pkg::*;
(
  input  logic                            clk,
  input  logic signed [SAMPLE_WIDTH-1:0]  delayed_i,
  input  logic signed [HILBERT_WIDTH-1:0] transformed,
  input  logic [MAGNITUDE_WIDTH-1:0]      cosine_magnitude,
  input  logic                            cosine_negative,
  input  logic [MAGNITUDE_WIDTH-1:0]      sine_magnitude,
  input  logic                            sine_negative,
  output logic signed [MIX_WIDTH-1:0]     upper_real,
  output logic signed [MIX_WIDTH-1:0]     upper_imag,
  output logic signed [MIX_WIDTH-1:0]     lower_real,
  output logic signed [MIX_WIDTH-1:0]     lower_imag
);

  localparam int WIDTH         = MIX_SUM_WIDTH;
  localparam int I_DIGITS      = (SAMPLE_WIDTH + 1) / 2;
  localparam int NCO_WIDTH     = MAGNITUDE_WIDTH + 1;
  localparam int H_DIGITS      = (NCO_WIDTH + 1) / 2;
  localparam int I_ROWS        = I_DIGITS + 1;
  localparam int H_ROWS        = H_DIGITS + 1;
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(1) << (MIX_ROUND_SHIFT - 1);

  logic [NCO_WIDTH-1:0]   magnitude [2];
  logic                   negative [2];

  assign magnitude[0] = {1'b0, cosine_magnitude};
  assign magnitude[1] = {1'b0, sine_magnitude};
  assign negative[0]  = cosine_negative;
  assign negative[1]  = sine_negative;

  // ------------------------------------------------------------------------
  // Partial products: 4 I c with I recoded, H c with |c| recoded
  // ------------------------------------------------------------------------

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [WIDTH-1:0] i_digits [I_DIGITS];
    logic [WIDTH-1:0] i_corrections;
    logic [WIDTH-1:0] upper_digits [H_DIGITS];
    logic [WIDTH-1:0] upper_corrections;
    logic [WIDTH-1:0] lower_digits [H_DIGITS];
    logic [WIDTH-1:0] lower_corrections;
    logic [WIDTH-1:0] i_rows [I_ROWS];
    logic [WIDTH-1:0] upper_rows [H_ROWS];
    logic [WIDTH-1:0] lower_rows [H_ROWS];
    logic [WIDTH-1:0] upper_sum;
    logic [WIDTH-1:0] upper_carry;
    logic [WIDTH-1:0] lower_sum;
    logic [WIDTH-1:0] lower_carry;

    booth_rows #(
      .MULTIPLIER_WIDTH   (SAMPLE_WIDTH),
      .MULTIPLICAND_WIDTH (NCO_WIDTH),
      .WIDTH              (WIDTH),
      .SHIFT              (2)
    ) u_i_rows (
      .multiplier   (delayed_i),
      .multiplicand (magnitude[part]),
      .negate       (negative[part]),
      .rows         (i_digits),
      .corrections  (i_corrections)
    );

    booth_rows #(
      .MULTIPLIER_WIDTH   (NCO_WIDTH),
      .MULTIPLICAND_WIDTH (HILBERT_WIDTH),
      .WIDTH              (WIDTH)
    ) u_upper_rows (
      .multiplier   (magnitude[part]),
      .multiplicand (transformed),
      .negate       (negative[part]),
      .rows         (upper_digits),
      .corrections  (upper_corrections)
    );

    booth_rows #(
      .MULTIPLIER_WIDTH   (NCO_WIDTH),
      .MULTIPLICAND_WIDTH (HILBERT_WIDTH),
      .WIDTH              (WIDTH)
    ) u_lower_rows (
      .multiplier   (magnitude[part]),
      .multiplicand (transformed),
      .negate       (~negative[part]),
      .rows         (lower_digits),
      .corrections  (lower_corrections)
    );

    // rounding half rides in a free bit of the correction words
    always_comb begin
      for (int row = 0; row < I_DIGITS; row++) begin
        i_rows[row] = i_digits[row];
      end
      i_rows[I_DIGITS] = i_corrections;
      for (int row = 0; row < H_DIGITS; row++) begin
        upper_rows[row] = upper_digits[row];
        lower_rows[row] = lower_digits[row];
      end
      upper_rows[H_DIGITS] = upper_corrections | ROUNDING;
      lower_rows[H_DIGITS] = lower_corrections | ROUNDING;
    end

    sideband #(
      .I_ROWS (I_ROWS),
      .H_ROWS (H_ROWS)
    ) u_sideband (
      .clk         (clk),
      .i_rows      (i_rows),
      .upper_rows  (upper_rows),
      .lower_rows  (lower_rows),
      .upper_sum   (upper_sum),
      .upper_carry (upper_carry),
      .lower_sum   (lower_sum),
      .lower_carry (lower_carry)
    );
  end

  // ------------------------------------------------------------------------
  // Carry-propagate and round
  // ------------------------------------------------------------------------

  logic [WIDTH-1:0] upper_real_sum;
  logic [WIDTH-1:0] upper_imag_sum;
  logic [WIDTH-1:0] lower_real_sum;
  logic [WIDTH-1:0] lower_imag_sum;

  assign upper_real_sum = g_part[0].upper_sum + g_part[0].upper_carry;
  assign upper_imag_sum = g_part[1].upper_sum + g_part[1].upper_carry;
  assign lower_real_sum = g_part[0].lower_sum + g_part[0].lower_carry;
  assign lower_imag_sum = g_part[1].lower_sum + g_part[1].lower_carry;

  always_ff @(posedge clk) begin
    upper_real <= upper_real_sum[WIDTH-1:MIX_ROUND_SHIFT];
    upper_imag <= upper_imag_sum[WIDTH-1:MIX_ROUND_SHIFT];
    lower_real <= lower_real_sum[WIDTH-1:MIX_ROUND_SHIFT];
    lower_imag <= lower_imag_sum[WIDTH-1:MIX_ROUND_SHIFT];
  end

endmodule
