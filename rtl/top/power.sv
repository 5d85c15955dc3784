// ============================================================================
// power.sv : per-sideband total power over one integration
// ============================================================================

module power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic        beat_new,
  input  logic [31:0] sample_data,
  input  logic [31:0] beat_data,
  input  logic        beat_counted,
  input  logic        swap,
  output logic [63:0] usb_power,
  output logic [63:0] lsb_power
);

  // --------------------------------------------------------------------------
  // I^2 + Q^2, USB in a beat's first cycle and LSB in its second
  // --------------------------------------------------------------------------

  // Two squarers serve both sidebands, because a beat holds for four cycles.
  // Their operands are registered a cycle ahead, the USB lanes from the
  // channel's output at the capture edge, so no mux sits before a squarer.
  logic signed [7:0]  lane_i;
  logic signed [7:0]  lane_q;
  logic signed [15:0] i_square;
  logic signed [15:0] q_square;

  always_ff @(posedge clk) begin
    if (capture) begin
      lane_i <= sample_data[7:0];
      lane_q <= sample_data[15:8];
    end else begin
      lane_i <= beat_data[23:16];
      lane_q <= beat_data[31:24];
    end
  end

  assign i_square = lane_i * lane_i;
  assign q_square = lane_q * lane_q;

  logic        usb_valid;
  logic        lsb_valid;
  logic [14:0] i_term;
  logic [14:0] q_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      usb_valid <= 1'b0;
      lsb_valid <= 1'b0;
    end else begin
      usb_valid <= beat_new & beat_counted;
      lsb_valid <= usb_valid;
    end
  end

  // A square of an 8-bit value is at most 2^14, so 15 bits hold it.
  always_ff @(posedge clk) begin
    i_term <= i_square[14:0];
    q_term <= q_square[14:0];
  end

  // --------------------------------------------------------------------------
  // Accumulators, low half then high half
  // --------------------------------------------------------------------------

  // The 64-bit sums add both squares into their low 32 bits in one cycle and
  // the carry into the high 32 bits in the next. The LSB carry of a beat lands
  // on the next capture edge, so the snapshot takes the high half's next value.
  logic [31:0] usb_low;
  logic [31:0] usb_high;
  logic [31:0] lsb_low;
  logic [31:0] lsb_high;
  logic        usb_carry;
  logic        lsb_carry;
  logic        usb_high_update;
  logic        lsb_high_update;
  logic [31:0] usb_high_next;
  logic [31:0] lsb_high_next;
  logic [32:0] usb_low_sum;
  logic [32:0] lsb_low_sum;

  assign usb_low_sum = {1'b0, usb_low} + {18'd0, i_term} + {18'd0, q_term};
  assign lsb_low_sum = {1'b0, lsb_low} + {18'd0, i_term} + {18'd0, q_term};

  assign usb_high_next = usb_high + {31'd0, usb_high_update & usb_carry};
  assign lsb_high_next = lsb_high + {31'd0, lsb_high_update & lsb_carry};

  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      usb_low         <= '0;
      usb_high        <= '0;
      lsb_low         <= '0;
      lsb_high        <= '0;
      usb_carry       <= 1'b0;
      lsb_carry       <= 1'b0;
      usb_high_update <= 1'b0;
      lsb_high_update <= 1'b0;
    end else begin
      usb_high_update <= usb_valid;
      lsb_high_update <= lsb_valid;
      usb_high        <= usb_high_next;
      lsb_high        <= lsb_high_next;
      if (usb_valid)
        {usb_carry, usb_low} <= usb_low_sum;
      if (lsb_valid)
        {lsb_carry, lsb_low} <= lsb_low_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot at the swap
  // --------------------------------------------------------------------------

  // The snapshots have no reset, because axi_regs reads them as zero until the
  // first swap.
  always_ff @(posedge clk) begin
    if (swap) begin
      usb_power <= {usb_high, usb_low};
      lsb_power <= {lsb_high_next, lsb_low};
    end
  end

endmodule
