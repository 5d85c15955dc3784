// ============================================================================
// axi_regs.sv : AXI4-Lite slave and configuration registers
// ============================================================================

module axi_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  input  logic             core_rst_n,
  input  logic             frame_aligned,
  input  logic             phase_error,
  input  logic [3:0]       channel_hold,
  input  logic [3:0][4:0]  channel_fill,
  input  logic [15:0]      sequence_count,
  input  logic             integration_done,
  input  logic [3:0][15:0] gain,
  input  logic [3:0][15:0] phase,
  input  logic [3:0][63:0] usb_power,
  input  logic [3:0][63:0] lsb_power,

  output logic             write_toggle,
  output logic [1:0]       write_target,
  output logic [1:0]       write_channel,
  output logic [15:0]      write_value,
  input  logic             write_ack,
  output logic             read_toggle,
  output logic [1:0]       read_channel,
  output logic [5:0]       read_word,
  output logic [15:0]      read_sequence,
  input  logic             read_ack,
  input  logic [39:0]      read_result,
  input  logic             read_error,

  output logic [3:0]       loop_freeze,
  output logic [7:0]       integration_length,
  output logic [4:0]       block_log2,
  output logic [3:0]       step_shift,
  output logic [3:0][31:0] nco_freq
);

  localparam logic [31:0] ID_VALUE = 32'h4242_4331;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam logic [1:0] TARGET_GAIN  = 2'd0;
  localparam logic [1:0] TARGET_PHASE = 2'd1;
  localparam logic [1:0] TARGET_CLEAR = 2'd2;

  logic core_in_reset;

  assign core_in_reset = ~core_rst_n;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // Channel block at 0x100 + 0x20*c, histogram block at 0x800 + 0x200*c.
  localparam logic [3:0] REG_NONE        = 4'd0;
  localparam logic [3:0] REG_ID          = 4'd1;
  localparam logic [3:0] REG_CONTROL     = 4'd2;
  localparam logic [3:0] REG_STATUS      = 4'd3;
  localparam logic [3:0] REG_INTEGRATION = 4'd4;
  localparam logic [3:0] REG_SEQUENCE    = 4'd5;
  localparam logic [3:0] REG_LOOP        = 4'd6;
  localparam logic [3:0] REG_NCO_FREQ    = 4'd7;
  localparam logic [3:0] REG_GAIN        = 4'd8;
  localparam logic [3:0] REG_PHASE       = 4'd9;
  localparam logic [3:0] REG_CH_STATUS   = 4'd10;
  localparam logic [3:0] REG_POWER_LO    = 4'd11;
  localparam logic [3:0] REG_POWER_HI    = 4'd12;
  localparam logic [3:0] REG_HIST_LO     = 4'd13;
  localparam logic [3:0] REG_HIST_HI     = 4'd14;

  function automatic logic [3:0] decode(input logic [11:0] address);
    if (address[11])
      return address[2] ? REG_HIST_HI : REG_HIST_LO;
    else if (address[11:7] == 5'b00010) begin
      case (address[4:2])
        3'd0:    return REG_NCO_FREQ;
        3'd1:    return REG_GAIN;
        3'd2:    return REG_PHASE;
        3'd3:    return REG_CH_STATUS;
        3'd5,
        3'd7:    return REG_POWER_HI;
        default: return REG_POWER_LO;
      endcase
    end else if (address[11:5] == 7'd0) begin
      case (address[4:2])
        3'd0:    return REG_ID;
        3'd1:    return REG_CONTROL;
        3'd2:    return REG_STATUS;
        3'd3:    return REG_INTEGRATION;
        3'd4:    return REG_SEQUENCE;
        3'd5:    return REG_LOOP;
        default: return REG_NONE;
      endcase
    end else
      return REG_NONE;
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // AW and W are taken together: ready rises for one cycle after both valids
  // are seen, because a ready formed from the valids would be a port-to-port
  // path.
  logic [3:0]  write_register;
  logic [1:0]  write_block;
  logic        write_ready;
  logic        write_busy;
  logic        write_is_gain;
  logic        write_to_core;
  logic        write_load;
  logic [4:0]  loop_k;

  assign write_register   = decode(s_axi_awaddr);
  assign write_block      = s_axi_awaddr[6:5];
  assign write_is_gain    = (write_register == REG_GAIN) | (write_register == REG_PHASE);
  assign write_to_core    = (write_is_gain & (&s_axi_wstrb[1:0]))
                          | ((write_register == REG_STATUS) & s_axi_wstrb[0] & s_axi_wdata[1]);
  assign write_load       = write_is_gain & (&s_axi_wstrb[1:0]);

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  // LOOP.K is clamped to its legal range when written
  always_comb begin
    if (s_axi_wdata[4:0] < 5'd4)
      loop_k = 5'd4;
    else if (s_axi_wdata[4:0] > 5'd20)
      loop_k = 5'd20;
    else
      loop_k = s_axi_wdata[4:0];
  end

  logic        write_load_pending;
  logic [31:0] nco_word [4];
  logic [31:0] nco_written;

  // byte lanes of the addressed NCO_FREQ merged with its strobes
  always_comb begin
    for (int b = 0; b < 4; b++)
      nco_written[8*b +: 8] = s_axi_wstrb[b] ? s_axi_wdata[8*b +: 8] : nco_word[write_block][8*b +: 8];
  end

  for (genvar c = 0; c < 4; c++) begin : gen_nco
    assign nco_freq[c] = nco_word[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready         <= 1'b0;
      write_busy          <= 1'b0;
      write_load_pending  <= 1'b0;
      write_toggle        <= 1'b0;
      s_axi_bvalid        <= 1'b0;
      s_axi_bresp         <= OKAY;
      loop_freeze         <= 4'hF;
      integration_length  <= 8'd1;
      block_log2          <= 5'd10;
      step_shift          <= 4'd4;
      nco_word[0]         <= '0;
      nco_word[1]         <= '0;
      nco_word[2]         <= '0;
      nco_word[3]         <= '0;
    end else if (write_ready) begin
      write_ready <= 1'b0;

      case (write_register)
        REG_CONTROL:
          if (s_axi_wstrb[0])
            loop_freeze <= s_axi_wdata[3:0];
        REG_INTEGRATION:
          if (s_axi_wstrb[0])
            integration_length <= s_axi_wdata[7:0];
        REG_LOOP: begin
          if (s_axi_wstrb[0])
            block_log2 <= loop_k;
          if (s_axi_wstrb[1])
            step_shift <= s_axi_wdata[11:8];
        end
        REG_NCO_FREQ:
          nco_word[write_block] <= nco_written;
        default: ;
      endcase

      if (write_to_core && !core_in_reset) begin
        write_toggle       <= ~write_toggle;
        write_busy         <= 1'b1;
        write_load_pending <= write_load;
      end else begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= (write_load && core_in_reset) ? SLVERR : OKAY;
      end
    end else if (write_busy) begin
      if (core_in_reset) begin
        write_busy   <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_load_pending ? SLVERR : OKAY;
      end else if (write_ack == write_toggle) begin
        write_busy   <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= OKAY;
      end
    end else if (s_axi_bvalid) begin
      if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
    end else if (s_axi_awvalid && s_axi_wvalid) begin
      write_ready <= 1'b1;
    end
  end

  // request held for the core until the next accepted write
  always_ff @(posedge clk) begin
    if (write_ready) begin
      write_channel <= write_block;
      write_value   <= s_axi_wdata[15:0];
      if (write_register == REG_GAIN)
        write_target <= TARGET_GAIN;
      else if (write_register == REG_PHASE)
        write_target <= TARGET_PHASE;
      else
        write_target <= TARGET_CLEAR;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [3:0]  read_register;
  logic [1:0]  read_block;
  logic        read_lsb;
  logic [31:0] read_value;
  logic [31:0] read_high;
  logic [63:0] power_word;
  logic [31:0] high_latch;

  assign read_register = decode(s_axi_araddr);
  assign read_block    = s_axi_araddr[11] ? s_axi_araddr[10:9] : s_axi_araddr[6:5];
  assign read_lsb      = s_axi_araddr[3];
  // The power snapshots have no reset and read as zero until the first swap.
  assign power_word    = (read_lsb ? lsb_power[read_block] : usb_power[read_block]) & {64{integration_done}};
  assign read_high     = power_word[63:32];

  always_comb begin
    case (read_register)
      REG_ID:          read_value = ID_VALUE;
      REG_CONTROL:     read_value = {28'd0, loop_freeze};
      REG_STATUS:      read_value = {23'd0, core_in_reset, channel_hold, 2'd0, phase_error, frame_aligned};
      REG_INTEGRATION: read_value = {24'd0, integration_length};
      REG_SEQUENCE:    read_value = {16'd0, sequence_count};
      REG_LOOP:        read_value = {20'd0, step_shift, 3'd0, block_log2};
      REG_NCO_FREQ:    read_value = nco_word[read_block];
      REG_GAIN:        read_value = {16'd0, gain[read_block]};
      REG_PHASE:       read_value = {16'd0, phase[read_block]};
      REG_CH_STATUS:   read_value = {23'd0, channel_hold[read_block], 3'd0, channel_fill[read_block]};
      REG_POWER_LO:    read_value = power_word[31:0];
      REG_POWER_HI,
      REG_HIST_HI:     read_value = high_latch;
      default:         read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  // Read data is taken at the address handshake, so a write accepted at the
  // same edge is not yet visible to it.
  logic read_busy;
  logic read_accept;

  assign read_accept = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= OKAY;
      s_axi_rdata   <= '0;
      read_busy     <= 1'b0;
      read_toggle   <= 1'b0;
      high_latch    <= '0;
    end else if (read_accept) begin
      s_axi_arready <= 1'b0;
      if (read_register == REG_HIST_LO && core_in_reset) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= SLVERR;
        s_axi_rdata  <= '0;
      end else if (read_register == REG_HIST_LO) begin
        read_busy   <= 1'b1;
        read_toggle <= ~read_toggle;
      end else begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= OKAY;
        s_axi_rdata  <= read_value;
        if (read_register == REG_POWER_LO)
          high_latch <= read_high;
      end
    end else if (read_busy) begin
      if (core_in_reset) begin
        read_busy    <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= SLVERR;
        s_axi_rdata  <= '0;
      end else if (read_ack == read_toggle) begin
        read_busy    <= 1'b0;
        s_axi_rvalid <= 1'b1;
        if (read_error) begin
          s_axi_rresp <= SLVERR;
          s_axi_rdata <= '0;
        end else begin
          s_axi_rresp <= OKAY;
          s_axi_rdata <= read_result[31:0];
          high_latch  <= {read_sequence, 8'd0, read_result[39:32]};
        end
      end
    end else if (s_axi_rvalid) begin
      if (s_axi_rready) begin
        s_axi_rvalid  <= 1'b0;
        s_axi_arready <= 1'b1;
      end
    end else begin
      s_axi_arready <= 1'b1;
    end
  end

  // histogram request held for the core until the next accepted read
  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_channel  <= s_axi_araddr[10:9];
      read_word     <= s_axi_araddr[8:3];
      read_sequence <= sequence_count;
    end
  end

endmodule
