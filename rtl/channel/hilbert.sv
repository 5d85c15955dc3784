// ============================================================================
// hilbert.sv : type III Hilbert filter on Q', I delayed to match
// ============================================================================

module hilbert
  import bbc_channel_pkg::*;
  import bbc_coeffs_pkg::*;
#(
  parameter int NTAPS = 31
) (
  input  logic                              clk,
  input  logic signed [CORRECTED_WIDTH-1:0] corrected,
  input  logic signed [SAMPLE_WIDTH-1:0]    sample_i,
  output logic signed [HILBERT_WIDTH-1:0]   transformed,
  output logic signed [SAMPLE_WIDTH-1:0]    delayed_i
);

  localparam int CENTRE       = (NTAPS - 1) / 2;
  localparam int PAIRS        = (CENTRE + 1) / 2;
  localparam int DIGITS       = hilbert_digits(NTAPS);
  localparam int ROWS         = DIGITS + 1;
  localparam int WIDTH        = HILBERT_SUM_WIDTH;
  localparam int FIRST_LEVELS = csa_levels(ROWS, 4);
  localparam int MIDDLE_ROWS  = csa_count(ROWS, FIRST_LEVELS);
  localparam int I_DELAY      = CENTRE + 5;

  // length check at elaboration
  if (NTAPS < 23 || NTAPS > 47 || NTAPS % 4 != 3) begin : g_ntaps_check
    hilbert_ntaps_must_be_4m_plus_3_from_23_to_47 u_ntaps_check ();
  end

  logic signed [CORRECTED_WIDTH-1:0]  history [1:NTAPS-1];
  logic signed [CORRECTED_WIDTH-1:0]  window [NTAPS];
  logic signed [DIFFERENCE_WIDTH-1:0] difference [PAIRS];
  logic [WIDTH-1:0]                   rows [ROWS];
  logic [WIDTH-1:0]                   first_rows [MIDDLE_ROWS];
  logic [WIDTH-1:0]                   middle [MIDDLE_ROWS];
  logic [WIDTH-1:0]                   final_rows [2];
  logic [WIDTH-1:0]                   total;
  logic signed [SAMPLE_WIDTH-1:0]     i_history [I_DELAY];

  // ------------------------------------------------------------------------
  // Delay lines
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    history[1] <= corrected;
    for (int tap = 2; tap < NTAPS; tap++) begin
      history[tap] <= history[tap-1];
    end
  end

  always_comb begin
    window[0] = corrected;
    for (int tap = 1; tap < NTAPS; tap++) begin
      window[tap] = history[tap];
    end
  end

  always_ff @(posedge clk) begin
    i_history[0] <= sample_i;
    for (int tap = 1; tap < I_DELAY; tap++) begin
      i_history[tap] <= i_history[tap-1];
    end
  end

  assign delayed_i = i_history[I_DELAY-1];

  // ------------------------------------------------------------------------
  // Pre-subtraction, newer minus older about the centre
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      difference[pair] <= DIFFERENCE_WIDTH'(window[CENTRE - 2*pair - 1])
                        - DIFFERENCE_WIDTH'(window[CENTRE + 2*pair + 1]);
    end
  end

  // ------------------------------------------------------------------------
  // CSD terms, each floored to HILBERT_GUARD fraction bits
  // ------------------------------------------------------------------------

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_term
    localparam int CODE     = hilbert_digit(NTAPS, digit);
    localparam int PAIR     = digit_tap(CODE);
    localparam int EXPONENT = digit_exponent(CODE);

    logic signed [WIDTH+HILBERT_GUARD-1:0] scaled;
    logic signed [WIDTH+HILBERT_GUARD-1:0] term;

    assign scaled = (WIDTH + HILBERT_GUARD)'(difference[PAIR]) <<< HILBERT_GUARD;
    assign term   = scaled >>> EXPONENT;

    if (digit_negative(CODE)) begin : g_negative
      assign rows[digit] = ~term[WIDTH-1:0];
    end else begin : g_positive
      assign rows[digit] = term[WIDTH-1:0];
    end
  end

  assign rows[DIGITS] = WIDTH'(hilbert_constant(NTAPS));

  // ------------------------------------------------------------------------
  // Adder tree over two stages
  // ------------------------------------------------------------------------

  csa_tree #(
    .ROWS   (ROWS),
    .LEVELS (FIRST_LEVELS),
    .WIDTH  (WIDTH)
  ) u_first (
    .rows_in  (rows),
    .rows_out (first_rows)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < MIDDLE_ROWS; row++) begin
      middle[row] <= first_rows[row];
    end
  end

  csa_tree #(
    .ROWS   (MIDDLE_ROWS),
    .LEVELS (csa_levels(MIDDLE_ROWS, 2)),
    .WIDTH  (WIDTH)
  ) u_second (
    .rows_in  (middle),
    .rows_out (final_rows)
  );

  assign total = final_rows[0] + final_rows[1];

  always_ff @(posedge clk) begin
    transformed <= total[WIDTH-1:HILBERT_GUARD];
  end

endmodule
