// ============================================================================
// irr_loop.sv : adaptive image-rejection loop of one channel
// ============================================================================

module irr_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  beat_slot,
  input  logic        beat_new,
  input  logic [31:0] sample_data,
  input  logic [31:0] beat_data,
  input  logic        beat_counted,
  input  logic        freeze,
  input  logic [4:0]  block_log2,
  input  logic [3:0]  step_shift,
  input  logic        load_gain,
  input  logic        load_phase,
  input  logic [15:0] load_value,
  output logic [15:0] gain,
  output logic [15:0] phase
);

  // --------------------------------------------------------------------------
  // USB times conj(LSB), one product a cycle
  // --------------------------------------------------------------------------

  // Slots 0 and 1 form the real part. Slots 2 and 3 form the imaginary part
  // negated, because with the channel's Hilbert sign a positive phase error
  // shows as a negative imaginary part, so both coefficients step by their sum.
  // The factors are registered a cycle ahead, the first pair from the
  // channel's output at the capture edge, so no mux sits before the multiplier.
  logic signed [7:0]  usb_i;
  logic signed [7:0]  usb_q;
  logic signed [7:0]  lsb_i;
  logic signed [7:0]  lsb_q;
  logic signed [8:0]  usb_factor;
  logic signed [7:0]  lsb_factor;
  logic signed [12:0] partial_high;
  logic signed [12:0] partial_low;

  assign usb_i = beat_data[7:0];
  assign usb_q = beat_data[15:8];
  assign lsb_i = beat_data[23:16];
  assign lsb_q = beat_data[31:24];

  always_ff @(posedge clk) begin
    case (beat_slot)
      2'd3: begin
        usb_factor <= 9'(signed'(sample_data[7:0]));
        lsb_factor <= sample_data[23:16];
      end
      2'd0: begin
        usb_factor <= 9'(usb_q);
        lsb_factor <= lsb_q;
      end
      2'd1: begin
        usb_factor <= 9'(usb_i);
        lsb_factor <= lsb_q;
      end
      default: begin
        usb_factor <= -9'(usb_q);
        lsb_factor <= lsb_i;
      end
    endcase
  end

  // The product is formed in two cycles, from the LSB factor's two nibbles.
  assign partial_high = usb_factor * signed'(lsb_factor[7:4]);
  assign partial_low  = usb_factor * signed'({1'b0, lsb_factor[3:0]});

  // --------------------------------------------------------------------------
  // Beat acceptance and block count
  // --------------------------------------------------------------------------

  // A beat is taken whole or not at all, as decided in its first cycle.
  logic        take;
  logic        beat_taken;
  logic        beat_last;
  logic [19:0] block_count;
  logic [19:0] block_end;
  logic        block_last;

  assign take      = beat_new & beat_counted & ~freeze;
  assign block_end = 20'((21'd1 << block_log2) - 21'd1);

  // The count moves once a frame, so its compare is registered.
  always_ff @(posedge clk) begin
    block_last <= (block_count >= block_end);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || freeze) begin
      block_count <= '0;
      beat_taken  <= 1'b0;
      beat_last   <= 1'b0;
    end else if (beat_new) begin
      beat_taken <= take;
      beat_last  <= take & block_last;
      if (take)
        block_count <= block_last ? 20'd0 : block_count + 20'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Partial products, then the product
  // --------------------------------------------------------------------------

  logic               partial_valid;
  logic               partial_imag;
  logic               partial_end;
  logic signed [12:0] high_term;
  logic signed [12:0] low_term;
  logic               product_valid;
  logic               product_imag;
  logic               product_end;
  logic signed [16:0] product_term;

  always_ff @(posedge clk) begin
    if (!rst_n || freeze) begin
      partial_valid <= 1'b0;
      partial_end   <= 1'b0;
      product_valid <= 1'b0;
      product_end   <= 1'b0;
    end else begin
      partial_valid <= beat_new ? take : beat_taken;
      partial_end   <= ~beat_new & beat_last & beat_slot[0];
      product_valid <= partial_valid;
      product_end   <= partial_end;
    end
  end

  always_ff @(posedge clk) begin
    partial_imag <= beat_slot[1];
    high_term    <= partial_high;
    low_term     <= partial_low;
    product_imag <= partial_imag;
    product_term <= 17'(high_term) * 17'sd16 + 17'(low_term);
  end

  // --------------------------------------------------------------------------
  // Correlation accumulators, 37 bits in two halves
  // --------------------------------------------------------------------------

  // The low 20 bits add in the cycle after the product and the high 17 bits
  // one cycle later, taking the carry and the term's sign. The real sum is
  // complete two cycles before the imaginary one and is handed over first.
  logic [19:0] real_low;
  logic [16:0] real_high;
  logic [19:0] imag_low;
  logic [16:0] imag_high;
  logic [20:0] low_sum;
  logic        carry;
  logic        sign;
  logic        high_update;
  logic        high_imag;
  logic        high_end;
  logic        real_done;
  logic        imag_done;

  assign low_sum = {1'b0, product_imag ? imag_low : real_low} + {1'b0, 20'(product_term)};

  always_ff @(posedge clk) begin
    if (!rst_n || freeze) begin
      high_update <= 1'b0;
      high_end    <= 1'b0;
      real_done   <= 1'b0;
      imag_done   <= 1'b0;
    end else begin
      high_update <= product_valid;
      high_end    <= product_valid & product_end;
      real_done   <= high_update & high_end & ~high_imag;
      imag_done   <= high_update & high_end & high_imag;
    end
  end

  always_ff @(posedge clk) begin
    high_imag <= product_imag;
    carry     <= low_sum[20];
    sign      <= product_term[16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || freeze || real_done) begin
      real_low  <= '0;
      real_high <= '0;
    end else begin
      if (product_valid && !product_imag)
        real_low <= low_sum[19:0];
      if (high_update && !high_imag)
        real_high <= real_high + {17{sign}} + {16'd0, carry};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || freeze || imag_done) begin
      imag_low  <= '0;
      imag_high <= '0;
    end else begin
      if (product_valid && product_imag)
        imag_low <= low_sum[19:0];
      if (high_update && high_imag)
        imag_high <= imag_high + {17{sign}} + {16'd0, carry};
    end
  end

  // --------------------------------------------------------------------------
  // Rounding shift, one bit a cycle
  // --------------------------------------------------------------------------

  // The step is round(sum / 2^(K + shift - 4)), half up. The shift runs
  // serially because a block lasts at least 64 cycles.
  logic               busy;
  logic [4:0]         remaining;
  logic signed [36:0] real_sum;
  logic signed [36:0] imag_sum;
  logic [5:0]         shift_total;
  logic               shifting;

  assign shift_total = {1'b0, block_log2} + {2'b0, step_shift} - 6'd4;
  assign shifting    = busy & (remaining >= 5'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || freeze) begin
      busy      <= 1'b0;
      remaining <= '0;
    end else if (imag_done) begin
      busy      <= 1'b1;
      remaining <= shift_total[4:0];
    end else if (busy) begin
      if (shifting)
        remaining <= remaining - 5'd1;
      else
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (real_done)
      real_sum <= {real_high, real_low};
    else if (shifting)
      real_sum <= real_sum >>> 1;
  end

  always_ff @(posedge clk) begin
    if (imag_done)
      imag_sum <= {imag_high, imag_low};
    else if (shifting)
      imag_sum <= imag_sum >>> 1;
  end

  // --------------------------------------------------------------------------
  // Step and load
  // --------------------------------------------------------------------------

  // The shifted sum is clamped to 19 bits and its last bit rounds half up. The
  // step is registered, and the coefficients add it one cycle later. A step
  // beyond 17 bits saturates a coefficient either way, so the register keeps
  // 17 bits and the adder stays short.
  logic               prepare;
  logic               apply;
  logic signed [18:0] real_clamped;
  logic signed [18:0] imag_clamped;
  logic signed [18:0] real_half;
  logic signed [18:0] imag_half;
  logic signed [18:0] real_rounded;
  logic signed [18:0] imag_rounded;
  logic signed [16:0] real_step;
  logic signed [16:0] imag_step;
  logic signed [17:0] gain_sum;
  logic signed [17:0] phase_sum;
  logic [15:0]        gain_next;
  logic [15:0]        phase_next;

  assign prepare = busy & ~shifting;

  function automatic logic signed [18:0] clamp19(input logic signed [36:0] value);
    if (&value[36:18] || ~|value[36:18])
      return value[18:0];
    else
      return value[36] ? 19'h40000 : 19'h3FFFF;
  endfunction

  function automatic logic signed [16:0] clamp17(input logic signed [18:0] value);
    if (&value[18:16] || ~|value[18:16])
      return value[16:0];
    else
      return value[18] ? 17'h10000 : 17'h0FFFF;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (&value[17:15] || ~|value[17:15])
      return value[15:0];
    else
      return value[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  assign real_clamped = clamp19(real_sum);
  assign imag_clamped = clamp19(imag_sum);
  assign real_half    = real_clamped >>> 1;
  assign imag_half    = imag_clamped >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n || freeze)
      apply <= 1'b0;
    else
      apply <= prepare;
  end

  assign real_rounded = (remaining == 5'd0) ? real_clamped : real_half + 19'(real_clamped[0]);
  assign imag_rounded = (remaining == 5'd0) ? imag_clamped : imag_half + 19'(imag_clamped[0]);

  always_ff @(posedge clk) begin
    real_step <= clamp17(real_rounded);
    imag_step <= clamp17(imag_rounded);
  end

  assign gain_sum   = 18'(signed'(gain)) + 18'(real_step);
  assign phase_sum  = 18'(signed'(phase)) + 18'(imag_step);
  assign gain_next  = saturate16(gain_sum);
  assign phase_next = saturate16(phase_sum);

  // A load from the host wins over a step in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain  <= '0;
      phase <= '0;
    end else begin
      if (load_gain)
        gain <= load_value;
      else if (apply)
        gain <= gain_next;
      if (load_phase)
        phase <= load_value;
      else if (apply)
        phase <= phase_next;
    end
  end

endmodule
