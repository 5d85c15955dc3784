// ============================================================================
// pps_frame.sv : PPS edge, frame counter and integration control
// ============================================================================

module pps_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps_in,
  input  logic [7:0]  integration_length,
  input  logic        clear_phase_error,
  output logic [1:0]  frame_phase,
  output logic [1:0]  beat_slot,
  output logic        frame_sync,
  output logic        frame_aligned,
  output logic        capture,
  output logic        swap,
  output logic [15:0] sequence_count,
  output logic        integration_done,
  output logic        phase_error
);

  // --------------------------------------------------------------------------
  // Port register and edge
  // --------------------------------------------------------------------------

  // Both stages reset high so that a strobe already high at reset release
  // is not taken as an edge.
  logic pps_sample;
  logic pps_previous;
  logic pps_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pps_sample   <= 1'b1;
      pps_previous <= 1'b1;
    end else begin
      pps_sample   <= pps_in;
      pps_previous <= pps_sample;
    end
  end

  assign pps_edge = pps_sample & ~pps_previous;

  // --------------------------------------------------------------------------
  // Frame phase and alignment
  // --------------------------------------------------------------------------

  // The channels load smp_data at the edge that enters frame phase 1, so the
  // capture strobe is high in phase 1 and the beat is taken one edge later.
  localparam logic [1:0] CAPTURE_PHASE = 2'd1;

  logic       align_now;
  logic [1:0] phase_next;
  logic       aligned_next;
  logic       capture_next;

  assign align_now    = ~frame_aligned & pps_edge;
  assign phase_next   = align_now ? 2'd0 : frame_phase + 2'd1;
  assign aligned_next = frame_aligned | pps_edge;
  assign capture_next = aligned_next & (phase_next == CAPTURE_PHASE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase   <= 2'd0;
      beat_slot     <= 2'd3 - CAPTURE_PHASE;
      frame_aligned <= 1'b0;
      frame_sync    <= 1'b0;
      capture       <= 1'b0;
    end else begin
      frame_phase   <= phase_next;
      beat_slot     <= phase_next - CAPTURE_PHASE - 2'd1;
      frame_aligned <= aligned_next;
      frame_sync    <= align_now;
      capture       <= capture_next;
    end
  end

  // --------------------------------------------------------------------------
  // Integration count and swap
  // --------------------------------------------------------------------------

  logic       aligned_edge;
  logic [7:0] pps_count;
  logic [7:0] target;
  logic       end_request;
  logic       pending;
  logic       pending_next;

  assign aligned_edge = frame_aligned & pps_edge;
  assign target       = (integration_length == 8'd0) ? 8'd1 : integration_length;
  assign end_request  = aligned_edge & ({1'b0, pps_count} + 9'd1 >= {1'b0, target});
  assign pending_next = end_request | (pending & ~swap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pps_count        <= 8'd0;
      pending          <= 1'b0;
      swap             <= 1'b0;
      sequence_count   <= 16'd0;
      integration_done <= 1'b0;
    end else begin
      if (align_now || end_request)
        pps_count <= 8'd0;
      else if (aligned_edge)
        pps_count <= pps_count + 8'd1;
      pending <= pending_next;
      swap    <= capture_next & pending_next;
      if (swap) begin
        sequence_count   <= sequence_count + 16'd1;
        integration_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase error
  // --------------------------------------------------------------------------

  // A PPS edge is on time when frame phase 0 follows it. A new error wins
  // over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_error <= 1'b0;
    else if (aligned_edge && frame_phase != 2'd3)
      phase_error <= 1'b1;
    else if (clear_phase_error)
      phase_error <= 1'b0;
  end

endmodule
