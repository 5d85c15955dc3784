// ============================================================================
// booth_rows.sv : radix-4 Booth partial product rows
// ============================================================================

module booth_rows #(
  parameter int MULTIPLIER_WIDTH   = 8,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int WIDTH              = 25,
  parameter int SHIFT              = 0
) (
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic                          negate,
  output logic [WIDTH-1:0]              rows [(MULTIPLIER_WIDTH + 1) / 2],
  output logic [WIDTH-1:0]              corrections
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;

  logic [2*DIGITS:0]  window_bits;
  logic [WIDTH-1:0]   single;
  logic [WIDTH-1:0]   double;
  logic [DIGITS-1:0]  flip;

  // multiplier with a zero below and its sign above
  if (2 * DIGITS > MULTIPLIER_WIDTH) begin : g_odd
    assign window_bits = {multiplier[MULTIPLIER_WIDTH-1], multiplier, 1'b0};
  end else begin : g_even
    assign window_bits = {multiplier, 1'b0};
  end

  assign single = {{(WIDTH - MULTIPLICAND_WIDTH){multiplicand[MULTIPLICAND_WIDTH-1]}}, multiplicand};
  assign double = {single[WIDTH-2:0], 1'b0};

  // A negative row is the inverted multiple plus one at the row's LSB,
  // collected in the corrections word.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       window;
    logic             one;
    logic             two;
    logic             negative;
    logic [WIDTH-1:0] magnitude;

    assign window      = window_bits[2*digit+2:2*digit];
    assign one         = window[1] ^ window[0];
    assign two         = (window == 3'b100) | (window == 3'b011);
    assign negative    = window[2] & ~(window[1] & window[0]);
    assign flip[digit] = (one | two) & (negative ^ negate);
    assign magnitude   = one ? single : (two ? double : '0);
    assign rows[digit] = (flip[digit] ? ~magnitude : magnitude) << (2 * digit + SHIFT);
  end

  always_comb begin
    corrections = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      corrections[2*digit+SHIFT] = flip[digit];
    end
  end

endmodule
