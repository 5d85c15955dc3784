// ============================================================================
// hist.sv : one channel's histogram update over two ping-pong banks
// ============================================================================

module hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  beat_slot,
  input  logic        capture,
  input  logic        swap,
  input  logic [31:0] beat_data,
  input  logic        beat_counted,
  input  logic        host_read,
  input  logic [5:0]  host_address,
  output logic [39:0] host_count
);

  // --------------------------------------------------------------------------
  // Bank selection
  // --------------------------------------------------------------------------

  logic active_bank;
  logic beat_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      beat_tag    <= 1'b0;
    end else begin
      if (swap)
        active_bank <= ~active_bank;
      if (capture)
        beat_tag <= active_bank ^ swap;
    end
  end

  // --------------------------------------------------------------------------
  // Byte serializer
  // --------------------------------------------------------------------------

  logic [7:0] byte_value;
  logic [5:0] update_address;
  logic       update_bank0;
  logic       update_bank1;
  logic       host_bank0;
  logic       host_bank1;

  assign byte_value     = beat_data[8*beat_slot +: 8];
  assign update_address = {beat_slot[1], byte_value[7:3]};
  assign update_bank0   = beat_counted & ~beat_tag;
  assign update_bank1   = beat_counted & beat_tag;

  // host reads go to the finished bank
  assign host_bank0 = host_read & active_bank;
  assign host_bank1 = host_read & ~active_bank;

  // --------------------------------------------------------------------------
  // Cycle 0: read address
  // --------------------------------------------------------------------------

  logic       read_valid;
  logic [5:0] read_address;
  logic       read_tag;
  logic       bank0_read_enable;
  logic       bank1_read_enable;
  logic [5:0] bank0_read_address;
  logic [5:0] bank1_read_address;
  logic       host_valid;
  logic       host_tag;
  logic [5:0] host_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid        <= 1'b0;
      bank0_read_enable <= 1'b0;
      bank1_read_enable <= 1'b0;
      host_valid        <= 1'b0;
    end else begin
      read_valid        <= beat_counted;
      bank0_read_enable <= update_bank0 | host_bank0;
      bank1_read_enable <= update_bank1 | host_bank1;
      host_valid        <= host_read;
    end
  end

  always_ff @(posedge clk) begin
    read_address       <= update_address;
    read_tag           <= beat_tag;
    bank0_read_address <= update_bank0 ? update_address : host_address;
    bank1_read_address <= update_bank1 ? update_address : host_address;
    host_tag           <= ~active_bank;
    host_word          <= host_address;
  end

  // --------------------------------------------------------------------------
  // Cycle 1: read data, forward, increment
  // --------------------------------------------------------------------------

  logic        modify_valid;
  logic [5:0]  modify_address;
  logic        modify_tag;
  logic        forward;
  logic        select0;
  logic        select1;
  logic        host_select0;
  logic        host_select1;
  logic [63:0] valid_bits0;
  logic [63:0] valid_bits1;
  logic        word_valid;
  logic        host_word_valid;
  logic        same_bin;

  assign word_valid      = read_tag ? valid_bits1[read_address] : valid_bits0[read_address];
  assign host_word_valid = host_tag ? valid_bits1[host_word] : valid_bits0[host_word];
  assign same_bin        = modify_valid & (modify_address == read_address) & (modify_tag == read_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
      forward      <= 1'b0;
    end else begin
      modify_valid <= read_valid;
      forward      <= read_valid & same_bin;
    end
  end

  // An invalid word selects neither bank, so it reads as zero.
  always_ff @(posedge clk) begin
    modify_address <= read_address;
    modify_tag     <= read_tag;
    select0        <= ~read_tag & word_valid;
    select1        <= read_tag & word_valid;
    host_select0   <= host_valid & ~host_tag & host_word_valid;
    host_select1   <= host_valid & host_tag & host_word_valid;
  end

  logic [39:0] bank0_read_data;
  logic [39:0] bank1_read_data;
  logic [39:0] read_count;
  logic [4:0]  read_ones;
  logic [39:0] read_next;
  logic [4:0]  read_next_ones;
  logic [39:0] write_count;
  logic [4:0]  write_ones;
  logic [39:0] forward_next;
  logic [4:0]  forward_next_ones;

  assign read_count = (bank0_read_data & {40{select0}}) | (bank1_read_data & {40{select1}});

  for (genvar g = 0; g < 5; g++) begin : gen_read_ones
    assign read_ones[g] = &read_count[8*g +: 8];
  end

  hist_increment u_read_increment (
    .count      (read_count),
    .count_ones (read_ones),
    .next_count (read_next),
    .next_ones  (read_next_ones)
  );

  // same-bin forward from the write register, with its flags kept beside it
  hist_increment u_forward_increment (
    .count      (write_count),
    .count_ones (write_ones),
    .next_count (forward_next),
    .next_ones  (forward_next_ones)
  );

  assign host_count = (bank0_read_data & {40{host_select0}}) | (bank1_read_data & {40{host_select1}});

  // --------------------------------------------------------------------------
  // Cycle 2: write
  // --------------------------------------------------------------------------

  logic       write_valid;
  logic [5:0] write_address;
  logic       write_tag;
  logic       bank0_write_enable;
  logic       bank1_write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid        <= 1'b0;
      bank0_write_enable <= 1'b0;
      bank1_write_enable <= 1'b0;
    end else begin
      write_valid        <= modify_valid;
      bank0_write_enable <= modify_valid & ~modify_tag;
      bank1_write_enable <= modify_valid & modify_tag;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= modify_address;
    write_tag     <= modify_tag;
    write_count   <= forward ? forward_next : read_next;
    write_ones    <= forward ? forward_next_ones : read_next_ones;
  end

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  // The bank that becomes active is cleared at the swap edge. The tail of the
  // last beat still writes the other bank, so set and clear never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits0 <= '0;
      valid_bits1 <= '0;
    end else begin
      if (swap && active_bank)
        valid_bits0 <= '0;
      else if (write_valid && !write_tag)
        valid_bits0[write_address] <= 1'b1;

      if (swap && !active_bank)
        valid_bits1 <= '0;
      else if (write_valid && write_tag)
        valid_bits1[write_address] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  hist_ram u_bank0 (
    .clk           (clk),
    .read_enable   (bank0_read_enable),
    .read_address  (bank0_read_address),
    .read_data     (bank0_read_data),
    .write_enable  (bank0_write_enable),
    .write_address (write_address),
    .write_data    (write_count)
  );

  hist_ram u_bank1 (
    .clk           (clk),
    .read_enable   (bank1_read_enable),
    .read_address  (bank1_read_address),
    .read_data     (bank1_read_data),
    .write_enable  (bank1_write_enable),
    .write_address (write_address),
    .write_data    (write_count)
  );

endmodule
