// ============================================================================
// sample_fifo.sv : ADC to core sample FIFO with Gray pointers and restart
// ============================================================================

module sample_fifo
  import bbc_channel_pkg::*;
(
  input  logic                           adc_clk,
  input  logic                           adc_reset_n,
  input  logic [2*SAMPLE_WIDTH-1:0]      captured,
  input  logic                           core_clk,
  input  logic                           core_reset,
  output logic signed [SAMPLE_WIDTH-1:0] sample_i,
  output logic signed [SAMPLE_WIDTH-1:0] sample_q,
  output logic                           restarting,
  output logic                           read_start,
  output logic [FILL_WIDTH-1:0]          fill
);

  typedef enum logic [1:0] {
    RESTART = 2'd0,
    WAIT    = 2'd1,
    RUN     = 2'd2
  } read_state_t;

  logic [2*SAMPLE_WIDTH-1:0] memory [FIFO_DEPTH];
  logic                      write_active;
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [POINTER_WIDTH-1:0]  write_gray;
  logic [POINTER_WIDTH-1:0]  write_next;
  logic [POINTER_WIDTH-1:0]  synced_gray;
  logic [POINTER_WIDTH-1:0]  synced_pointer;
  logic                      synced_active;
  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [POINTER_WIDTH-1:0]  synced_fill;
  read_state_t               state;

  // ------------------------------------------------------------------------
  // Write side on adc_clk
  // ------------------------------------------------------------------------

  // The pointer clears one cycle after write_active falls, so the read side
  // always sees the reset state no later than the pointer's jump to zero.
  always_ff @(posedge adc_clk) begin
    write_active <= adc_reset_n;
  end

  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge adc_clk) begin
    if (!write_active) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge adc_clk) begin
    if (write_active) begin
      memory[write_pointer[ADDRESS_WIDTH-1:0]] <= captured;
    end
  end

  // ------------------------------------------------------------------------
  // Crossing to core_clk
  // ------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
    sync_bit u_sync (
      .clk (core_clk),
      .d   (write_gray[bit_index]),
      .q   (synced_gray[bit_index])
    );
  end

  sync_bit u_active_sync (
    .clk (core_clk),
    .d   (write_active),
    .q   (synced_active)
  );

  always_comb begin
    synced_pointer[POINTER_WIDTH-1] = synced_gray[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      synced_pointer[bit_index] = synced_pointer[bit_index+1] ^ synced_gray[bit_index];
    end
  end

  assign synced_fill = synced_pointer - read_pointer;

  // ------------------------------------------------------------------------
  // Read side on core_clk
  // ------------------------------------------------------------------------

  // Restart takes the read pointer from the synchronized write pointer and
  // waits for START_FILL entries before reading every cycle.
  always_ff @(posedge core_clk) begin
    if (core_reset || !synced_active) begin
      state        <= RESTART;
      read_pointer <= synced_pointer;
      read_start   <= 1'b0;
    end else begin
      read_start <= 1'b0;
      case (state)
        RESTART: begin
          state        <= WAIT;
          read_pointer <= synced_pointer;
        end
        WAIT: begin
          if (synced_fill >= POINTER_WIDTH'(START_FILL)) begin
            state      <= RUN;
            read_start <= 1'b1;
          end
        end
        default: begin
          read_pointer <= read_pointer + 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == RUN) begin
      {sample_q, sample_i} <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
    end else begin
      {sample_q, sample_i} <= '0;
    end
  end

  assign restarting = (state != RUN);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fill <= '0;
    end else begin
      fill <= FILL_WIDTH'(synced_fill);
    end
  end

endmodule
