// ============================================================================
// comp_fir.sv : compensation FIR decimating by 2, time-multiplexed over four streams
// ============================================================================

module comp_fir
  import bbc_channel_pkg::*;
  import bbc_coeffs_pkg::*;
(
  input  logic                               clk,
  input  logic                               select_upper,
  input  logic signed [COMP_INPUT_WIDTH-1:0] upper,
  input  logic signed [COMP_INPUT_WIDTH-1:0] lower,
  output logic signed [COMP_SUM_WIDTH-1:0]   filtered
);

  localparam int CENTRE       = (COMP_TAPS - 1) / 2;
  localparam int LENGTH       = 2 * (COMP_TAPS - 1) + 1;
  localparam int ROWS         = COMP_DIGITS + 1;
  localparam int WIDTH        = COMP_SUM_WIDTH;
  localparam int FIRST_LEVELS = csa_levels(ROWS, 4);
  localparam int MIDDLE_ROWS  = csa_count(ROWS, FIRST_LEVELS);

  logic signed [COMP_INPUT_WIDTH-1:0] upper_line [1:LENGTH-1];
  logic signed [COMP_INPUT_WIDTH-1:0] lower_line [1:LENGTH+1];
  logic signed [COMP_INPUT_WIDTH-1:0] taps [COMP_TAPS];
  logic signed [COMP_PAIR_WIDTH-1:0]  pairs [CENTRE + 1];
  logic [WIDTH-1:0]                   rows [ROWS];
  logic [WIDTH-1:0]                   first_rows [MIDDLE_ROWS];
  logic [WIDTH-1:0]                   middle [MIDDLE_ROWS];
  logic [WIDTH-1:0]                   final_rows [2];

  // ------------------------------------------------------------------------
  // Delay lines at 1 GS/s, real and imaginary interleaved
  // ------------------------------------------------------------------------

  // The lower line is two cycles longer, so that its window for a decimation
  // instant comes two cycles after the upper one and uses the tree then.
  always_ff @(posedge clk) begin
    upper_line[1] <= upper;
    lower_line[1] <= lower;
    for (int position = 2; position < LENGTH; position++) begin
      upper_line[position] <= upper_line[position-1];
    end
    for (int position = 2; position < LENGTH + 2; position++) begin
      lower_line[position] <= lower_line[position-1];
    end
  end

  always_comb begin
    taps[0] = select_upper ? upper : lower_line[2];
    for (int tap = 1; tap < COMP_TAPS; tap++) begin
      taps[tap] = select_upper ? upper_line[2*tap] : lower_line[2*tap+2];
    end
  end

  // ------------------------------------------------------------------------
  // Symmetric pairs
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < CENTRE; pair++) begin
      pairs[pair] <= COMP_PAIR_WIDTH'(taps[pair]) + COMP_PAIR_WIDTH'(taps[COMP_TAPS-1-pair]);
    end
    pairs[CENTRE] <= COMP_PAIR_WIDTH'(taps[CENTRE]);
  end

  // ------------------------------------------------------------------------
  // CSD terms, each floored to COMP_GUARD fraction bits of the output
  // ------------------------------------------------------------------------

  for (genvar digit = 0; digit < COMP_DIGITS; digit++) begin : g_term
    localparam int CODE     = comp_digit(digit);
    localparam int PAIR     = digit_tap(CODE);
    localparam int EXPONENT = digit_exponent(CODE);

    logic signed [WIDTH+COMP_GUARD-1:0] scaled;
    logic signed [WIDTH+COMP_GUARD-1:0] term;

    assign scaled = (WIDTH + COMP_GUARD)'(pairs[PAIR]) <<< COMP_GUARD;
    assign term   = scaled >>> EXPONENT;

    if (digit_negative(CODE)) begin : g_negative
      assign rows[digit] = ~term[WIDTH-1:0];
    end else begin : g_positive
      assign rows[digit] = term[WIDTH-1:0];
    end
  end

  assign rows[COMP_DIGITS] = WIDTH'(COMP_CONSTANT);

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

  always_ff @(posedge clk) begin
    filtered <= final_rows[0] + final_rows[1];
  end

endmodule
