// ============================================================================
// bbc_counter_tb.sv : directed bench for the counters' high bits
// ============================================================================

`timescale 1ns/1ps

module bbc_counter_tb;

  import bbc_tb_pkg::*;
  import bbc_tb_clock_pkg::*;

  // ==========================================================================
  // Figures
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam int ADC_RESET_CYCLES  = 8;
  localparam int PERIOD_SAMPLES    = 1024;
  localparam int TABLE_BEATS       = 4 * 256;
  localparam int WATCHDOG_CYCLES   = 12000;

  // Beats counted before a preload, which set the bins' valid bits, beats
  // counted after it, and zero beats that show every channel at rest.
  localparam int FIRST_BEATS = 4;
  localparam int COUNT_BEATS = 32;
  localparam int QUIET_BEATS = 8;

  localparam int          INTEGRATIONS = 3;
  localparam logic [39:0] COUNT_MAX    = 40'hFF_FFFF_FFFF;

  // Start values per integration. After a preload, increment i of a bin sees
  // start + i, and the I byte (even i) goes through the read incrementer, the
  // Q byte of the same bin (odd i) through the forward one. So start
  // 0x7F_FFFF_FFF0 carries out of bit 38 on the forward path, 0x7F_FFFF_FFF1
  // on the read path, 0x3F_FFFF_FFF0 and 0x3F_FFFF_FFF1 carry into bit 38 on
  // the forward and read paths, and the 2^40 - 21 and 2^40 - 22 starts
  // saturate with increments on both paths after it. Each power sum starts a
  // few beats below a carry into its high word.
  localparam logic [39:0] USB_START [INTEGRATIONS] = '{40'hFF_FFFF_FFEB, 40'h3F_FFFF_FFF0, 40'h3F_FFFF_FFF1};
  localparam logic [39:0] LSB_START [INTEGRATIONS] = '{40'h7F_FFFF_FFF0, 40'h7F_FFFF_FFF1, 40'hFF_FFFF_FFEA};
  localparam logic [63:0] POWER_START [INTEGRATIONS] = '{64'h0000_0000_FFFF_FF35, 64'h0000_FFFF_FFFF_FFE7,
                                                         64'h0007_FFFF_FFFF_FDFF};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk;
  logic         cfg_clk;
  logic         adc_clk [4];
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         adc_rst_n [4];
  logic [15:0]  adc_data [4];
  logic         pps_in;
  logic [127:0] out_data;
  logic         out_valid;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  bbc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .adc_clk0      (adc_clk[0]),
    .adc_clk1      (adc_clk[1]),
    .adc_clk2      (adc_clk[2]),
    .adc_clk3      (adc_clk[3]),
    .adc_rst_n0    (adc_rst_n[0]),
    .adc_rst_n1    (adc_rst_n[1]),
    .adc_rst_n2    (adc_rst_n[2]),
    .adc_rst_n3    (adc_rst_n[3]),
    .adc_data0     (adc_data[0]),
    .adc_data1     (adc_data[1]),
    .adc_data2     (adc_data[2]),
    .adc_data3     (adc_data[3]),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .pps_in        (pps_in),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Test scaffolding, not a function of the design: backdoor writes into the
  // SRAM model's array and deposits into the power sums, carried out by
  // these bound modules on the requests of bbc_scaffold_pkg.
  bind fakeregfile_64x64 sram_preload u_sram_preload ();
  bind power power_deposit u_power_deposit ();

  // ==========================================================================
  // AXI master
  // ==========================================================================

  longint cycle;
  logic   axi_abort;

  axi_lite_master u_axi (
    .cfg_clk       (cfg_clk),
    .core_cycle    (cycle),
    .abort         (axi_abort),
    .settling      (1'b0),
    .expect_idle   (1'b0),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  real period;
  int  cfg_phase;

  initial begin
    failures = 0;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    cfg_phase = 0;
    void'($value$plusargs("cfg_phase=%d", cfg_phase));
  end

  // clock generation: begin
  // Every edge stands at an absolute time on the grid of the core period,
  // rounded once to the 1 ps precision (bbc_tb_clock_pkg), so that rounding
  // never accumulates at any period.

  // scan_clk runs at its shift rate (100 MHz) while test_mode is low, as in bbc_tb
  initial begin
    longint number;
    scan_clk = 1'b0;
    number   = 1;
    forever begin
      wait_until_ps(scan_edge_ps(period, number));
      scan_clk = number[0];
      number++;
    end
  end

  // core edges at whole multiples of the period, counted from 1; cfg_clk
  // rises on every other core edge, the odd ones with +cfg_phase=1, in the
  // same step as its core edge
  initial begin
    longint half;
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    half     = 2;
    forever begin
      wait_until_ps(grid_ps(period, 0.5 * real'(half)));
      if (half[0])
        core_clk = 1'b0;
      else begin
        core_clk = 1'b1;
        if (half / 2 >= (cfg_phase != 0 ? 1 : 2))
          cfg_clk = ~cfg_clk;
      end
      half++;
    end
  end
  // clock generation: end

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end
  end

  // The case hist0 of tests/cases drives a constant, whose output beat puts
  // the I and Q lanes of each sideband into one bin.
  logic [15:0] stimulus [0:PERIOD_SAMPLES - 1];
  logic [31:0] model_beats [0:TABLE_BEATS - 1];
  logic [31:0] model_beat;
  int          usb_bin;
  int          lsb_bin;

  task automatic load_case();
    int handle;
    handle = $fopen("tests/cases/hist0.beats.hex", "r");
    if (handle == 0) begin
      fail("case hist0 missing in tests/cases");
      finish_run();
    end
    $fclose(handle);
    $readmemh("tests/cases/hist0.stim.hex", stimulus);
    $readmemh("tests/cases/hist0.beats.hex", model_beats);
    model_beat = model_beats[0];
    for (int n = 1; n < TABLE_BEATS; n++)
      if (model_beats[n] !== model_beat) begin
        fail($sformatf("case hist0 beat %0d is %08h, beat 0 %08h: not a constant output", n, model_beats[n],
                       model_beat));
        finish_run();
      end
    usb_bin = lane_bin(model_beat, 0);
    lsb_bin = lane_bin(model_beat, 2);
    if (model_beat == '0 || lane_bin(model_beat, 1) != usb_bin || lane_bin(model_beat, 3) != lsb_bin) begin
      fail($sformatf("case hist0 beat %08h: I and Q of a sideband in different bins, or zero", model_beat));
      finish_run();
    end
  endtask

  // ADC clocks on the core grid shifted by 100 + 230 k ps
  for (genvar k = 0; k < 4; k++) begin : gen_adc
    // adc clock generation: begin
    initial begin
      real fall_ns;
      real rise_ns;
      real phase_ns;

      adc_clk[k] = 1'b0;
      phase_ns   = (100 + 230 * k) / 1000.0;
      fall_ns    = 0.0;
      forever begin
        rise_ns = real'(adc_rise_index(period, phase_ns, fall_ns)) * period + phase_ns;
        wait_until_ps(longint'(rise_ns * 1000.0));
        adc_clk[k] = 1'b1;
        fall_ns = rise_ns + 0.5 * period;
        wait_until_ps(longint'(fall_ns * 1000.0));
        adc_clk[k] = 1'b0;
      end
    end
    // adc clock generation: end

    initial begin
      int index = 0;
      adc_data[k] = '0;
      forever begin
        @(posedge adc_clk[k]);
        #(0.25 * period);
        adc_data[k] = stimulus[index];
        index = (index + 1) % PERIOD_SAMPLES;
      end
    end
  end

  // clocks against their periods, checked through the run and at its end
  bbc_tb_clock_check #(.ADC(4), .CFG(1), .SCAN(1)) u_clock_check (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .scan_clk     (scan_clk),
    .adc_clk      ({adc_clk[3], adc_clk[2], adc_clk[1], adc_clk[0]}),
    .adc_phase_ps ({32'd790, 32'd560, 32'd330, 32'd100}),
    .period_ns    (period)
  );

  // drive point of the core domain
  task automatic core_step();
    @(posedge core_clk);
    #(0.25 * period);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles)
      core_step();
  endtask

  task automatic core_wait_until(longint target);
    while (cycle < target)
      core_step();
  endtask

  // ==========================================================================
  // Resets and 1PPS
  // ==========================================================================

  initial begin
    pps_in     = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    axi_abort  = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    for (int k = 0; k < 4; k++)
      adc_rst_n[k] = 1'b0;
  end

  // The port register samples pps_in at the edge after the drive point.
  task automatic pps_at(longint pps_edge);
    core_wait_until(pps_edge - 2);
    core_step();
    pps_in = 1'b1;
    core_wait(8);
    pps_in = 1'b0;
  endtask

  task automatic adc_reset(logic level);
    for (int k = 0; k < 4; k++) begin
      @(posedge adc_clk[k]);
      #(0.25 * period);
      adc_rst_n[k] = level;
    end
  endtask

  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(posedge core_clk);
        #(0.25 * period);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES)
          @(posedge cfg_clk);
        #(0.25 * period);
        cfg_rst_n = 1'b1;
        axi_abort = 1'b0;
      end
      begin
        repeat (ADC_RESET_CYCLES)
          @(posedge core_clk);
        adc_reset(1'b1);
      end
    join
    u_axi.monitor_on = 1;
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // A held channel shows zero lanes and its beats are not counted, and the
  // constant case gives every counted beat the one nonzero model beat, so
  // the bench counts exactly the beats that hist and power count.
  bit              monitor_on;
  bit              resting;
  bit              preloaded;
  int              first_beats [4];
  int              count_beats [4];
  int              quiet [4];
  longint unsigned power_first [4][2];
  longint unsigned power_count [4][2];

  function automatic void clear_counts();
    for (int k = 0; k < 4; k++) begin
      first_beats[k] = 0;
      count_beats[k] = 0;
      quiet[k] = 0;
      for (int s = 0; s < 2; s++) begin
        power_first[k][s] = 0;
        power_count[k][s] = 0;
      end
    end
    preloaded = 0;
  endfunction

  function automatic longint unsigned beat_power(logic [31:0] lanes, int s);
    int i_value = lane_value(lanes, 2 * s);
    int q_value = lane_value(lanes, 2 * s + 1);
    return longint'(i_value * i_value + q_value * q_value);
  endfunction

  initial begin
    monitor_on = 0;
    resting    = 0;
    clear_counts();
    forever begin
      @(posedge core_clk);
      #(0.5 * period);
      if (monitor_on && out_valid === 1'b1)
        monitor_beat();
    end
  end

  function automatic void monitor_beat();
    logic [31:0] lanes;
    for (int k = 0; k < 4; k++) begin
      lanes = out_data[32 * k +: 32];
      if (lanes === '0) begin
        quiet[k]++;
        continue;
      end
      quiet[k] = 0;
      if (lanes !== model_beat)
        fail($sformatf("cycle %0d: channel %0d lanes %08h, model beat %08h", cycle, k, lanes, model_beat));
      if (resting)
        fail($sformatf("cycle %0d: channel %0d beat %08h while its ADC reset is held", cycle, k, lanes));
      for (int s = 0; s < 2; s++)
        if (preloaded)
          power_count[k][s] += beat_power(lanes, s);
        else
          power_first[k][s] += beat_power(lanes, s);
      if (preloaded)
        count_beats[k]++;
      else
        first_beats[k]++;
    end
  endfunction

  // waits until every channel has counted a number of beats in this stage
  task automatic wait_beats(int beats, string what);
    bit all;
    for (int n = 0; n < 4000; n++) begin
      all = 1;
      for (int k = 0; k < 4; k++)
        if ((preloaded ? count_beats[k] : first_beats[k]) < beats)
          all = 0;
      if (all)
        return;
      core_step();
    end
    fail($sformatf("channels did not count %0d beats %s", beats, what));
    finish_run();
  endtask

  // holds every channel in ADC reset and waits until none has a beat in flight
  task automatic hold_channels(string what);
    bit all;
    adc_reset(1'b0);
    for (int n = 0; n < 2000; n++) begin
      all = 1;
      for (int k = 0; k < 4; k++)
        if (quiet[k] < QUIET_BEATS)
          all = 0;
      if (all) begin
        resting = 1;
        return;
      end
      core_step();
    end
    fail($sformatf("channels still show beats in ADC reset %s", what));
    finish_run();
  endtask

  task automatic release_channels();
    resting = 0;
    adc_reset(1'b1);
  endtask

  // ==========================================================================
  // Preloads
  // ==========================================================================

  // Test scaffolding, not a function of the design. Both banks of every
  // channel get the start counts, so the bench need not know which bank is
  // active. The words of the finished bank were read already, and it is
  // cleared by its valid bits when it becomes active again. The bins were
  // counted before, so their valid bits are set and the counts go on from the
  // SRAM words.
  bit power_preloaded;

  task automatic preload(int number);
    int sram_before = bbc_scaffold_pkg::sram_done;
    int power_before = bbc_scaffold_pkg::power_done;

    bbc_scaffold_pkg::sram_address[0] = 6'(usb_bin);
    bbc_scaffold_pkg::sram_data[0]    = {24'h0, USB_START[number]};
    bbc_scaffold_pkg::sram_address[1] = 6'(32 + lsb_bin);
    bbc_scaffold_pkg::sram_data[1]    = {24'h0, LSB_START[number]};
    bbc_scaffold_pkg::power_sum       = POWER_START[number];
    bbc_scaffold_pkg::sram_request++;
    bbc_scaffold_pkg::power_request++;
    core_step();

    if (bbc_scaffold_pkg::sram_done - sram_before != 8) begin
      fail($sformatf("SRAM preload reached %0d banks, 8 expected", bbc_scaffold_pkg::sram_done - sram_before));
      finish_run();
    end

    // A flattened netlist keeps the SRAM instances but has no power
    // instance, so the deposit reaches all four power units or none.
    case (bbc_scaffold_pkg::power_done - power_before)
      4: power_preloaded = 1;
      0: begin
        power_preloaded = 0;
        if (number == 0)
          note("no power instance to deposit into (flattened netlist): power sums run from zero, and their carry into the high word is not reached in this build");
      end
      default: begin
        fail($sformatf("power deposit reached %0d units, 4 or none expected",
                       bbc_scaffold_pkg::power_done - power_before));
        finish_run();
      end
    endcase
    preloaded = 1;
  endtask

  // ==========================================================================
  // Read-back
  // ==========================================================================

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    longint     accepted;
    u_axi.read(address, data, resp, accepted);
    if (resp !== RESP_OKAY)
      fail($sformatf("AXI read of 0x%03h answered %b", address, resp));
  endtask

  function automatic logic [39:0] saturated_count(logic [39:0] start, int increments);
    logic [40:0] sum = {1'b0, start} + 41'(increments);
    return (sum > {1'b0, COUNT_MAX}) ? COUNT_MAX : sum[39:0];
  endfunction

  task automatic check_count(int number, int k, int s);
    logic [39:0] start = s ? LSB_START[number] : USB_START[number];
    int          bin = s ? lsb_bin : usb_bin;
    logic [39:0] expected = saturated_count(start, 2 * count_beats[k]);
    logic [31:0] low;
    logic [31:0] high;

    if (expected[39:32] == start[39:32] && expected != COUNT_MAX)
      fail($sformatf("integration %0d channel %0d sideband %0d: %0d beats leave the count below its carry",
                     number + 1, k, s, count_beats[k]));
    axi_read(hist_reg(k, s, bin), low);
    axi_read(hist_reg(k, s, bin) + 4, high);
    if (low !== expected[31:0] || high[7:0] !== expected[39:32])
      fail($sformatf("integration %0d channel %0d sideband %0d bin %0d: count %02h_%08h, expected %02h_%08h from %010h",
                     number + 1, k, s, bin, high[7:0], low, expected[39:32], expected[31:0], start));
    note($sformatf("integration %0d channel %0d sideband %0d bin %0d: count %02h_%08h from %010h after %0d beats",
                   number + 1, k, s, bin, high[7:0], low, start, count_beats[k]));
    if (high[15:8] !== 8'h00)
      fail($sformatf("HIST_HI channel %0d sideband %0d bin %0d: reserved bits %02h", k, s, bin, high[15:8]));
    if (high[31:16] !== 16'(number + 1))
      fail($sformatf("HIST_HI channel %0d sideband %0d bin %0d: sequence %0d, expected %0d", k, s, bin,
                     high[31:16], number + 1));
  endtask

  task automatic check_power(int number, int k, int s);
    longint unsigned expected;
    logic [31:0]     low;
    logic [31:0]     high;

    if (power_preloaded) begin
      expected = POWER_START[number] + power_count[k][s];
      if (expected[63:32] == POWER_START[number][63:32])
        fail($sformatf("integration %0d channel %0d sideband %0d: the power sum stays below its carry",
                       number + 1, k, s));
    end
    else
      expected = power_first[k][s] + power_count[k][s];
    axi_read(channel_reg(k, s ? CH_LSB_POWER_LO : CH_USB_POWER_LO), low);
    axi_read(channel_reg(k, s ? CH_LSB_POWER_HI : CH_USB_POWER_HI), high);
    note($sformatf("integration %0d channel %0d sideband %0d: power %08h_%08h", number + 1, k, s, high, low));
    if ({high, low} !== expected)
      fail($sformatf("integration %0d channel %0d sideband %0d: power %08h_%08h, expected %08h_%08h",
                     number + 1, k, s, high, low, expected[63:32], expected[31:0]));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    u_clock_check.final_check();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in the counter run", failures);
    $finish;
  endtask

  initial begin
    wait (cycle > 0);
    forever begin
      core_step();
      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: counter run passed %0d core cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    end
  end

  initial begin
    logic [31:0] status;
    longint      align_edge;

    load_case();
    power_up();

    // core domain out of reset, then the aligning PPS
    for (int tries = 0; tries <= 40; tries++) begin
      axi_read(REG_STATUS, status);
      if (!status[8])
        break;
      if (tries == 40) begin
        fail("STATUS.core_reset still set 40 reads after core reset");
        finish_run();
      end
    end
    align_edge = cycle + 8;
    pps_at(align_edge);
    monitor_on = 1;

    for (int number = 0; number < INTEGRATIONS; number++) begin
      // count into the bins, then hold and preload
      wait_beats(FIRST_BEATS, "before the preload");
      hold_channels("before the preload");
      preload(number);
      release_channels();

      // count across the carries, then hold and end the integration
      wait_beats(COUNT_BEATS, "after the preload");
      hold_channels("at the end of the integration");
      pps_at(align_edge + 4 * ((cycle + 8 - align_edge) / 4 + 1));
      core_wait(16);

      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 2; s++) begin
          check_count(number, k, s);
          check_power(number, k, s);
        end
      end
      clear_counts();
      release_channels();
    end

    finish_run();
  end

endmodule
