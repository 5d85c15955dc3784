// ============================================================================
// scan_shift_check.sv : shifts a random pattern through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_check #(
  parameter CHAINS      = 5,
  parameter MAX_PATTERN = 1024,
  parameter MAX_CYCLES  = 8192
) (
  output reg              scan_clk,
  output reg [CHAINS-1:0] scan_in,
  input      [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;

  // ------------------------------------------------------------------------
  // Chain table
  // ------------------------------------------------------------------------

  integer length   [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer pattern_bits;
  integer cycles;
  reg     usable;

  reg [MAX_PATTERN-1:0] stimulus [0:CHAINS-1];
  reg [MAX_CYCLES-1:0]  observed [0:CHAINS-1];

  task automatic read_table;
    reg [1023:0] path;
    integer file;
    integer items;
    integer bit_index;
    integer bit_length;
    integer bit_inverted;
    integer c;
    begin
      usable = 1'b1;
      for (c = 0; c < CHAINS; c = c + 1)
        length[c] = -1;
      file = 0;
      if ($value$plusargs("chains=%s", path))
        file = $fopen(path, "r");
      if (file == 0) begin
        $display("FAIL  no chain table given with +chains=");
        usable = 1'b0;
      end else begin
        items = $fscanf(file, "%d %d %d\n", bit_index, bit_length, bit_inverted);
        while (items == 3) begin
          if (bit_index >= 0 && bit_index < CHAINS) begin
            length[bit_index]   = bit_length;
            inverted[bit_index] = bit_inverted;
          end
          items = $fscanf(file, "%d %d %d\n", bit_index, bit_length, bit_inverted);
        end
        $fclose(file);
      end
      for (c = 0; c < CHAINS; c = c + 1) begin
        if (usable && length[c] < 1) begin
          $display("FAIL  chain %0d is missing from the chain table", c);
          usable = 1'b0;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------------------

  // One xorshift generator per chain, seeded by the chain number, so that
  // neighbouring chains never carry the same bits.
  task automatic make_stimulus;
    reg [31:0] state;
    integer c;
    integer t;
    begin
      for (c = 0; c < CHAINS; c = c + 1) begin
        state = 32'h9E37_79B9 ^ (c * 32'h0100_0193 + 1);
        stimulus[c] = {MAX_PATTERN{1'b0}};
        for (t = 0; t < pattern_bits; t = t + 1) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          stimulus[c][t] = state[31];
        end
      end
    end
  endtask

  function automatic expected_bit(input integer c, input integer t);
    integer k;
    begin
      k = t - length[c] + 1;
      if (k >= 0 && k < pattern_bits)
        expected_bit = stimulus[c][k] ^ inverted[c][0];
      else
        expected_bit = inverted[c][0];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  // scan_in changes with the falling edge and scan_out is sampled just
  // before the next rising edge, so sample t holds the bit that entered
  // length - 1 cycles earlier.
  task automatic shift;
    integer c;
    integer t;
    begin
      scan_clk = 1'b0;
      scan_in  = {CHAINS{1'b0}};
      #(PERIOD);
      for (t = 0; t < cycles; t = t + 1) begin
        for (c = 0; c < CHAINS; c = c + 1)
          scan_in[c] = (t < pattern_bits) ? stimulus[c][t] : 1'b0;
        #(PERIOD / 2);
        scan_clk = 1'b1;
        #(PERIOD / 2 - 0.1);
        for (c = 0; c < CHAINS; c = c + 1)
          observed[c][t] = scan_out[c];
        #0.1;
        scan_clk = 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  // Chain whose whole pattern appears at this output, with its lag and
  // polarity; lag 0 if none does
  task automatic find_pattern(input integer c, output integer source, output integer lag,
                              output integer flipped);
    integer from;
    integer trial;
    integer k;
    integer polarity;
    reg     match;
    begin
      source  = c;
      lag     = 0;
      flipped = 0;
      for (from = 0; from < CHAINS && lag == 0; from = from + 1) begin
        for (trial = 1; trial + pattern_bits - 1 <= cycles && lag == 0; trial = trial + 1) begin
          for (polarity = 0; polarity < 2 && lag == 0; polarity = polarity + 1) begin
            match = 1'b1;
            for (k = 0; k < pattern_bits && match; k = k + 1)
              if (observed[c][trial - 1 + k] !== (stimulus[from][k] ^ polarity[0]))
                match = 1'b0;
            if (match) begin
              source  = from;
              lag     = trial;
              flipped = polarity;
            end
          end
        end
      end
    end
  endtask

  task automatic compare;
    integer c;
    integer t;
    integer first;
    integer passed;
    integer source;
    integer lag;
    integer flipped;
    reg     want;
    begin
      passed = 0;
      $display("chain  length  polarity  result  first mismatch");
      for (c = 0; c < CHAINS; c = c + 1) begin
        first = -1;
        for (t = length[c] - 1; t < cycles && first < 0; t = t + 1)
          if (observed[c][t] !== expected_bit(c, t))
            first = t;
        if (first < 0) begin
          passed = passed + 1;
          $display("%5d  %6d  %-8s  pass    none", c, length[c], inverted[c] ? "inverted" : "true");
        end else begin
          want = expected_bit(c, first);
          find_pattern(c, source, lag, flipped);
          if (lag > 0)
            $display("%5d  %6d  %-8s  FAIL    shift %0d: %b, expected %b; the pattern of chain %0d arrives after %0d shifts, %0s",
                     c, length[c], inverted[c] ? "inverted" : "true", first + 1,
                     observed[c][first], want, source, lag, flipped ? "inverted" : "true");
          else
            $display("%5d  %6d  %-8s  FAIL    shift %0d: %b, expected %b; no chain's pattern arrives within %0d shifts",
                     c, length[c], inverted[c] ? "inverted" : "true", first + 1,
                     observed[c][first], want, cycles);
        end
      end
      $display("scan shift: %0d chains, %0d pass, %0d fail, %0d shifts of a %0d-bit pattern",
               CHAINS, passed, CHAINS - passed, cycles, pattern_bits);
      if (passed == CHAINS)
        $display("SCAN SHIFT PASS");
      else
        $display("SCAN SHIFT FAIL");
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  integer c;
  integer longest;

  initial begin
    scan_clk = 1'b0;
    scan_in  = {CHAINS{1'b0}};
    read_table;
    if (!$value$plusargs("pattern=%d", pattern_bits))
      pattern_bits = 192;
    if (usable && (pattern_bits < 16 || pattern_bits > MAX_PATTERN)) begin
      $display("FAIL  pattern of %0d bits, allowed 16 to %0d", pattern_bits, MAX_PATTERN);
      usable = 1'b0;
    end
    longest = 0;
    for (c = 0; c < CHAINS; c = c + 1)
      if (length[c] > longest)
        longest = length[c];
    cycles = longest + pattern_bits + 8;
    if (usable && cycles > MAX_CYCLES) begin
      $display("FAIL  %0d shifts needed, the bench holds %0d", cycles, MAX_CYCLES);
      usable = 1'b0;
    end
    if (usable) begin
      make_stimulus;
      shift;
      compare;
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
