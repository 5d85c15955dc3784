// ============================================================================
// core_access.sv : core side of host writes and histogram reads
// ============================================================================

module core_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,

  input  logic             write_toggle,
  input  logic [1:0]       write_target,
  input  logic [1:0]       write_channel,
  output logic             write_ack,
  output logic [3:0]       load_gain,
  output logic [3:0]       load_phase,
  output logic             clear_phase_error,

  input  logic             read_toggle,
  input  logic [1:0]       read_channel,
  input  logic [5:0]       read_word,
  input  logic [15:0]      read_sequence,
  output logic             read_ack,
  output logic [39:0]      read_result,
  output logic             read_error,

  input  logic [15:0]      sequence_count,
  input  logic             swap,
  output logic [3:0]       host_read,
  output logic [5:0]       host_address,
  input  logic [3:0][39:0] host_count
);

  localparam logic [1:0] TARGET_GAIN  = 2'd0;
  localparam logic [1:0] TARGET_PHASE = 2'd1;
  localparam logic [1:0] TARGET_CLEAR = 2'd2;

  // Requests are toggles against the acks. A cfg reset zeroes both toggles and
  // stops the core side, so no request starts because of it. A core reset
  // makes each ack follow its request, so nothing is pending at release.
  logic serving;

  assign serving = cfg_rst_n & rst_n;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic write_pending;

  assign write_pending = write_toggle ^ write_ack;

  always_ff @(posedge clk) begin
    write_ack         <= cfg_rst_n & write_toggle;
    load_gain         <= '0;
    load_phase        <= '0;
    clear_phase_error <= 1'b0;
    if (serving && write_pending) begin
      load_gain[write_channel]  <= (write_target == TARGET_GAIN);
      load_phase[write_channel] <= (write_target == TARGET_PHASE);
      clear_phase_error         <= (write_target == TARGET_CLEAR);
    end
  end

  // --------------------------------------------------------------------------
  // Histogram reads
  // --------------------------------------------------------------------------

  // The finished bank takes host reads from three cycles after a swap, when
  // the last beat's writes have landed. A read that a swap overtakes fails.
  logic [1:0] since_swap;
  logic       readable;
  logic       read_pending;
  logic       launch;
  logic       refuse;
  logic       fetch;
  logic       collect;
  logic [1:0] fetch_channel;

  assign readable     = (since_swap == 2'd2) & ~swap;
  assign read_pending = serving & (read_toggle ^ read_ack) & ~fetch & ~collect;
  assign refuse       = read_pending & (read_sequence != sequence_count);
  assign launch       = read_pending & ~refuse & readable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      since_swap <= 2'd2;
    else if (swap)
      since_swap <= 2'd0;
    else if (since_swap != 2'd2)
      since_swap <= since_swap + 2'd1;
  end

  always_comb begin
    host_read = '0;
    host_read[read_channel] = launch;
  end

  assign host_address = read_word;

  always_ff @(posedge clk) begin
    if (!serving) begin
      read_ack <= cfg_rst_n & read_toggle;
      fetch    <= 1'b0;
      collect  <= 1'b0;
    end else begin
      fetch   <= launch;
      collect <= fetch;
      if (refuse || collect)
        read_ack <= read_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      fetch_channel <= read_channel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_result <= '0;
      read_error  <= 1'b0;
    end else if (refuse) begin
      read_result <= '0;
      read_error  <= 1'b1;
    end else if (collect) begin
      read_result <= host_count[fetch_channel];
      read_error  <= 1'b0;
    end
  end

endmodule
