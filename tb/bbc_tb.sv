// ============================================================================
// bbc_tb.sv : self-checking top-level bench of bbc_top
// ============================================================================

`timescale 1ns/1ps

module bbc_tb;

  import bbc_tb_pkg::*;
  import bbc_tb_clock_pkg::*;

  // ==========================================================================
  // Figures of the specification
  // ==========================================================================

  localparam int PERIOD_SAMPLES     = 1024;
  localparam int PERIOD_BEATS       = 256;
  localparam int MAX_ALIGNMENTS     = 64;
  localparam int TABLE_WORDS        = MAX_ALIGNMENTS * PERIOD_BEATS;
  localparam int CASE_WORDS         = 8;
  localparam int RING               = 8;

  // minimum reset lengths, in own clock cycles
  localparam int ADC_RESET_CYCLES   = 8;
  localparam int CORE_RESET_CYCLES  = 64;
  localparam int CFG_RESET_CYCLES   = 4;

  // Channel hold, in core cycles from ctl_sync or from the first FIFO read
  // after a restart. After an ADC restart the zero beats also cover the
  // reset, its crossing and the wait for the start fill.
  localparam int HOLD_CYCLES         = 108;
  localparam int RESTART_EXTRA_BEATS = 8;

  // Edge T is the core edge at which the port register first samples pps_in
  // high. The aligning edge makes cycle T + 1 frame phase 0, the first
  // out_valid falls in cycle T + 4 and the capture edges at T + 3 + 4m. A PPS
  // edge that ends an integration swaps at the first capture edge at or after
  // T + 2, and the beats with out_valid before that swap cycle S belong to
  // the finished integration.
  localparam int FIRST_VALID_AFTER_PPS   = 4;
  localparam int FIRST_CAPTURE_AFTER_PPS = 3;
  localparam int SWAP_AFTER_PPS          = 2;
  localparam int LAST_BEAT_FROM_SWAP     = -1;

  // a loop step is seen from out_valid of the block's last beat + 8 + max(sh, 1)
  localparam int STEP_AFTER_BEAT         = 8;

  // a GAIN or PHASE write loads 2 edges after its handshake
  localparam int LOAD_AFTER_WRITE        = 2;

  // a GAIN or PHASE read may show the loop's value of this many cycles
  // before its acceptance
  localparam int COEFFICIENT_READ_LAG    = 2;

  // bound on the core cycles from a core reset edge to its effect at out_*
  localparam int CORE_RESET_LATENCY = 5;

  // sample FIFO fill seen by the read side once reading has started
  localparam int FILL_MIN           = 2;
  localparam int FILL_MAX           = 4;

  // Rejection figures in dB: image at NTAPS = 31 and g = p = 0, alias at the
  // band edge. The 56 dB alias figure within +-60 MHz lies below the 8-bit
  // lanes' quantization floor, so the lanes are held to the band edge's.
  localparam real IMAGE_REJECTION_DB = 57.5;
  localparam real ALIAS_REJECTION_DB = 39.1;
  localparam real LOOP_REJECTION_DB  = 57.5;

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

  // ==========================================================================
  // AXI master
  // ==========================================================================

  longint cycle;
  logic   axi_abort;
  logic   axi_settling;
  logic   axi_expect_idle;

  axi_lite_master u_axi (
    .cfg_clk       (cfg_clk),
    .core_cycle    (cycle),
    .abort         (axi_abort),
    .settling      (axi_settling),
    .expect_idle   (axi_expect_idle),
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
  // Options
  // ==========================================================================

  real   period;
  string test_name;
  int    seed;
  int    cfg_phase;
  int    adc_phase_ps [4];

  initial begin
    string phases;
    int    count;

    failures = 0;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cfg_phase = 0;
    void'($value$plusargs("cfg_phase=%d", cfg_phase));
    for (int k = 0; k < 4; k++)
      adc_phase_ps[k] = 100 + 230 * k;
    if ($value$plusargs("adc_phase_ps=%s", phases)) begin
      count = $sscanf(phases, "%d,%d,%d,%d", adc_phase_ps[0], adc_phase_ps[1], adc_phase_ps[2], adc_phase_ps[3]);
      if (count == 1)
        for (int k = 1; k < 4; k++)
          adc_phase_ps[k] = adc_phase_ps[0];
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clock generation: begin
  // Every edge stands at an absolute time on the grid of the core period,
  // rounded once to the 1 ps precision (bbc_tb_clock_pkg), so that rounding
  // never accumulates at any period.

  // scan_clk runs at its shift rate in every run while test_mode is low, so a
  // clock mux that lets it through corrupts the functional clocks. It runs at
  // 100 MHz at every core period, from 2.5 core periods (scan_edge_ps).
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

  // Core edges fall at whole multiples of the period, counted from 1. cfg_clk
  // rises on every other core edge, the odd ones with +cfg_phase=1; it changes
  // in the same step as its core edge, at every period.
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

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end
  end

  // The ADC clocks run on a grid of the core period shifted by their phase.
  // After a phase change the next edge keeps at least half a period of low
  // time, so the clock never glitches. The phase is read after each falling
  // edge, and the next rising edge found from that edge's exact time.

  for (genvar k = 0; k < 4; k++) begin : gen_adc
    initial begin
      real fall_ns;
      real rise_ns;
      real phase_ns;

      adc_clk[k] = 1'b0;
      fall_ns    = 0.0;
      forever begin
        phase_ns = adc_phase_ps[k] / 1000.0;
        rise_ns  = real'(adc_rise_index(period, phase_ns, fall_ns)) * period + phase_ns;
        wait_until_ps(longint'(rise_ns * 1000.0));
        adc_clk[k] = 1'b1;
        fall_ns = rise_ns + 0.5 * period;
        wait_until_ps(longint'(fall_ns * 1000.0));
        adc_clk[k] = 1'b0;
      end
    end
  // clock generation: end

    // power-up reset at its minimum length
    initial begin
      adc_rst_n[k] = 1'b0;
      repeat (ADC_RESET_CYCLES)
        @(posedge adc_clk[k]);
      #(0.25 * period);
      adc_rst_n[k] = 1'b1;
    end

    // samples launched a quarter period after the rising edge
    initial begin
      adc_data[k] = '0;
      sample_index[k] = 0;
      forever begin
        @(posedge adc_clk[k]);
        #(0.25 * period);
        adc_data[k] = stimulus[k * PERIOD_SAMPLES + sample_index[k]];
        sample_index[k] = (sample_index[k] + 1) % PERIOD_SAMPLES;
      end
    end
  end

  // clocks against their periods, checked through the run and at its end
  bbc_tb_clock_check #(.ADC(4), .CFG(1), .SCAN(1)) u_clock_check (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .scan_clk     (scan_clk),
    .adc_clk      ({adc_clk[3], adc_clk[2], adc_clk[1], adc_clk[0]}),
    .adc_phase_ps ({32'(adc_phase_ps[3]), 32'(adc_phase_ps[2]), 32'(adc_phase_ps[1]), 32'(adc_phase_ps[0])}),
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

  task automatic cfg_step();
    u_axi.drive_point();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [15:0] stimulus [0:4 * PERIOD_SAMPLES - 1];
  logic [31:0] expected [0:4 * TABLE_WORDS - 1];
  logic [31:0] case_words [0:4 * CASE_WORDS - 1];
  int          sample_index [4];
  string       case_name [4];
  int          alignments [4];
  logic [31:0] nco_freq [4];
  logic [15:0] gain_value [4];
  logic [15:0] phase_value [4];

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(int k, string name);
    string base;

    base = {"tests/cases/", name};
    if (!file_present({base, ".stim.hex"}) || !file_present({base, ".beats.hex"}) ||
        !file_present({base, ".regs.hex"})) begin
      fail($sformatf("case %s missing in tests/cases", name));
      finish_run();
    end
    for (int index = 0; index < TABLE_WORDS; index++)
      expected[k * TABLE_WORDS + index] = '0;
    $readmemh({base, ".stim.hex"}, stimulus, k * PERIOD_SAMPLES, (k + 1) * PERIOD_SAMPLES - 1);
    $readmemh({base, ".regs.hex"}, case_words, k * CASE_WORDS, (k + 1) * CASE_WORDS - 1);
    alignments[k] = int'(case_words[k * CASE_WORDS + 3]);
    if (alignments[k] < 1 || alignments[k] > MAX_ALIGNMENTS) begin
      fail($sformatf("case %s gives %0d alignments", name, alignments[k]));
      finish_run();
    end
    $readmemh({base, ".beats.hex"}, expected, k * TABLE_WORDS, k * TABLE_WORDS + alignments[k] * PERIOD_BEATS - 1);
    case_name[k]   = name;
    nco_freq[k]    = case_words[k * CASE_WORDS + 0];
    gain_value[k]  = case_words[k * CASE_WORDS + 1][15:0];
    phase_value[k] = case_words[k * CASE_WORDS + 2][15:0];
  endtask

  // ==========================================================================
  // Resets and 1PPS drive
  // ==========================================================================

  longint pps_queue [$];
  longint core_reset_from;
  longint core_reset_to;

  initial begin
    pps_in          = 1'b0;
    core_rst_n      = 1'b0;
    cfg_rst_n       = 1'b0;
    axi_abort       = 1'b1;
    axi_settling    = 1'b0;
    axi_expect_idle = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
  end

  // The port register samples pps_in at the edge after the drive point, so
  // that edge is the registered PPS edge of the bench.

  task automatic pps_rise();
    core_step();
    pps_in = 1'b1;
    pps_queue.push_back(cycle + 1);
  endtask

  task automatic pps_fall();
    core_step();
    pps_in = 1'b0;
  endtask

  task automatic pps_pulse(int width = 8);
    pps_rise();
    core_wait(width - 1);
    pps_fall();
  endtask

  // PPS at a given registered edge
  task automatic pps_at(longint pps_edge, int width = 8);
    core_wait_until(pps_edge - 2);
    pps_pulse(width);
  endtask

  // Background 1PPS: edges at pps_next, pps_next + pps_interval, ...
  bit     pps_running;
  longint pps_next;
  int     pps_interval;

  initial begin
    pps_running  = 0;
    pps_next     = 0;
    pps_interval = 2000;
    forever begin
      core_step();
      if (pps_running && cycle + 1 == pps_next) begin
        pps_in = 1'b1;
        pps_queue.push_back(cycle + 1);
        pps_next = pps_next + pps_interval;
      end
      else if (pps_running && cycle + 1 == pps_next - pps_interval + 8) begin
        pps_in = 1'b0;
      end
    end
  end

  task automatic pps_stop();
    core_step();
    pps_running = 0;
    pps_in      = 1'b0;
  endtask

  task automatic core_reset_pulse(int length = CORE_RESET_CYCLES);
    core_step();
    core_rst_n = 1'b0;
    core_reset_begin(cycle);
    core_wait(length);
    core_rst_n = 1'b1;
    core_reset_end(cycle);
  endtask

  task automatic adc_reset_pulse(int k, int length = ADC_RESET_CYCLES);
    @(posedge adc_clk[k]);
    #(0.25 * period);
    adc_rst_n[k] = 1'b0;
    restart_channel(k);
    repeat (length)
      @(posedge adc_clk[k]);
    #(0.25 * period);
    adc_rst_n[k] = 1'b1;
  endtask

  // cfg reset: the synchronizer holds the slave in reset at the third and
  // fourth cfg edges after the assertion, so its ports are idle after them.
  // Until then the slave may still finish what it had accepted. With
  // first_read set, a read of CONTROL is presented in the release cycle.
  logic [31:0] first_read_data;
  logic [1:0]  first_read_resp;
  longint      first_read_accept;
  longint      cfg_release;

  // arready rises within 4 cfg edges of the release
  function automatic void check_first_read(string what);
    if (first_read_resp !== RESP_OKAY || first_read_data !== CONTROL_RESET)
      fail($sformatf("CONTROL read presented as %s answered %b with %08h", what, first_read_resp, first_read_data));
    else if (first_read_accept > cfg_release + 8)
      fail($sformatf("CONTROL read presented as %s accepted %0d cycles after the release", what,
                     first_read_accept - cfg_release));
  endfunction

  task automatic cfg_reset_pulse(int length = CFG_RESET_CYCLES, bit first_read = 1'b0);
    cfg_step();
    cfg_rst_n    = 1'b0;
    axi_abort    = 1'b1;
    axi_settling = 1'b1;
    cfg_registers_reset();
    fork
      begin
        repeat (length)
          cfg_step();
        cfg_rst_n = 1'b1;
        axi_abort = 1'b0;
        cfg_release = cycle;
        if (first_read)
          axi_read_full(REG_CONTROL, first_read_data, first_read_resp, first_read_accept);
      end
      begin
        repeat (3)
          @(posedge cfg_clk);
        #(0.5 * period);
        axi_expect_idle = 1'b1;
        repeat (length - 1)
          @(posedge cfg_clk);
        #(1.8 * period);
        axi_expect_idle = 1'b0;
        axi_settling    = 1'b0;
      end
    join
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  typedef enum int {
    LANE_IDLE,
    LANE_HELD,
    LANE_LOCKING,
    LANE_LOCKED,
    LANE_RESTART,
    LANE_FREE,
    LANE_SETTLE
  } lane_state_t;

  lane_state_t lane_state [4];
  bit          lane_checked [4];
  int          candidates [4][TABLE_WORDS];
  int          candidate_count [4];
  int          held_beats [4];
  int          settle_left [4];
  int          hold_min [4];
  int          hold_max [4];
  int          valid_beats [4];
  int          release_beats [4];
  longint      release_cycle [4];
  longint      release_beat [4];
  real         release_beat_ns [4];

  bit          monitor_on;
  bit          frame_aligned;
  bit          pps_can_align;
  longint      align_cycle;
  longint      first_valid;
  int          first_valid_after_pps;
  int          hold_after_sync;
  logic [127:0] last_beat;
  longint      beat_count;
  longint      last_beat_cycle;
  real         last_beat_ns;
  bit          pps_error_expected;

  // integrations
  int              integration_length;
  int              intervals;
  bit              swap_pending;
  longint          swap_at;
  int              completed;
  longint unsigned power_sum [4][2][RING];
  longint unsigned hist_count [4][2][32][RING];
  int              counted [4][RING];

  // captured beats for rejection figures
  bit          capturing;
  logic [31:0] capture [4][PERIOD_BEATS];
  int          capture_count [4];

  initial begin
    monitor_on            = 0;
    frame_aligned         = 0;
    pps_can_align         = 0;
    align_cycle           = -1;
    first_valid           = -1;
    first_valid_after_pps = FIRST_VALID_AFTER_PPS;
    hold_after_sync       = -1;
    last_beat             = '0;
    beat_count            = 0;
    last_beat_cycle       = -1;
    last_beat_ns          = 0.0;
    pps_error_expected    = 0;
    integration_length    = 1;
    intervals             = 0;
    swap_pending          = 0;
    swap_at               = -1;
    completed             = 0;
    capturing             = 0;
    core_reset_from       = -1;
    core_reset_to         = -1;
    for (int k = 0; k < 4; k++) begin
      lane_state[k]      = LANE_IDLE;
      lane_checked[k]    = 1;
      candidate_count[k] = 0;
      held_beats[k]      = 0;
      settle_left[k]     = 0;
      hold_min[k]        = 0;
      hold_max[k]        = 0;
      valid_beats[k]     = 0;
      release_beats[k]   = -1;
      release_cycle[k]   = -1;
      release_beat[k]    = -1;
      release_beat_ns[k] = 0.0;
      capture_count[k]   = 0;
      case_name[k]       = "";
      alignments[k]      = 1;
    end
    clear_ring();
    forever begin
      @(posedge core_clk);
      #(0.5 * period);
      if (monitor_on)
        monitor_cycle();
    end
  end

  function automatic void clear_ring();
    for (int slot = 0; slot < RING; slot++) begin
      for (int k = 0; k < 4; k++) begin
        counted[k][slot] = 0;
        for (int s = 0; s < 2; s++) begin
          power_sum[k][s][slot] = 0;
          for (int b = 0; b < 32; b++)
            hist_count[k][s][b][slot] = 0;
        end
      end
    end
  endfunction

  function automatic void clear_slot(int number);
    int slot = number % RING;
    for (int k = 0; k < 4; k++) begin
      counted[k][slot] = 0;
      for (int s = 0; s < 2; s++) begin
        power_sum[k][s][slot] = 0;
        for (int b = 0; b < 32; b++)
          hist_count[k][s][b][slot] = 0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Every core cycle
  // --------------------------------------------------------------------------

  function automatic void monitor_cycle();
    bit valid_expected;

    // 1PPS edges registered by now
    while (pps_queue.size() > 0 && pps_queue[0] <= cycle)
      pps_seen(pps_queue.pop_front());

    // integration boundary
    if (swap_pending && cycle > swap_at + LAST_BEAT_FROM_SWAP) begin
      swap_pending = 0;
      completed++;
      clear_slot(completed + 1);
    end

    // stepped loops leave the model's stream
    for (int k = 0; k < 4; k++)
      if (loop_enabled[k] && lane_checked[k] && step_total[k] > 0 && cycle >= step_seen[k][0])
        free_channel(k);

    // core reset: outputs at their reset values
    if (core_reset_from >= 0 && cycle >= core_reset_from + CORE_RESET_LATENCY &&
        (core_reset_to < 0 || cycle <= core_reset_to + 2)) begin
      if (out_valid !== 1'b0 || out_data !== '0)
        fail($sformatf("cycle %0d: core reset shows out_valid %b out_data %032h", cycle, out_valid, out_data));
      return;
    end
    if (core_reset_from >= 0 && core_reset_to < 0)
      return;

    // out_valid cadence
    if (!frame_aligned) begin
      if (out_valid !== 1'b0)
        fail($sformatf("cycle %0d: out_valid high before the frame is aligned", cycle));
      return;
    end
    if (first_valid < 0) begin
      if (out_valid === 1'b1) begin
        if (cycle - align_cycle > 40)
          fail($sformatf("cycle %0d: first out_valid %0d cycles after the PPS edge", cycle, cycle - align_cycle));
        first_valid_after_pps = int'(cycle - align_cycle);
        first_valid = cycle;
        note($sformatf("first out_valid %0d cycles after the registered PPS edge", first_valid_after_pps));
      end
      else if (cycle - align_cycle > 40) begin
        fail($sformatf("cycle %0d: no out_valid within 40 cycles of the aligning PPS", cycle));
        first_valid = cycle;
      end
      else
        return;
    end
    valid_expected = (cycle >= first_valid) && ((cycle - first_valid) % 4 == 0);
    if (out_valid !== valid_expected) begin
      fail($sformatf("cycle %0d: out_valid %b, expected %b (beats every 4 cycles from %0d)",
                     cycle, out_valid, valid_expected, first_valid));
      return;
    end
    if (!valid_expected) begin
      if (cycle > first_valid && out_data !== last_beat)
        fail($sformatf("cycle %0d: out_data changed between beats", cycle));
      return;
    end

    // one beat
    last_beat = out_data;
    beat_count++;
    last_beat_cycle = cycle;
    last_beat_ns    = $realtime;
    for (int k = 0; k < 4; k++)
      lane_beat(k, out_data[32 * k +: 32]);
  endfunction

  // --------------------------------------------------------------------------
  // 1PPS and integrations
  // --------------------------------------------------------------------------

  function automatic void pps_seen(longint pps_edge);
    int phase;
    int needed;

    if (!frame_aligned) begin
      if (!pps_can_align)
        return;
      frame_aligned = 1;
      align_cycle   = pps_edge;
      first_valid   = (first_valid_after_pps > 0) ? pps_edge + first_valid_after_pps : -1;
      intervals     = 0;
      swap_pending  = 0;
      completed     = 0;
      clear_ring();
      for (int k = 0; k < 4; k++) begin
        start_hold(k, 1);
        loop_restart(k);
      end
      note($sformatf("frame aligned by the PPS edge of cycle %0d", pps_edge));
      return;
    end

    phase = int'((pps_edge - align_cycle) % 4);
    if (phase != 0)
      pps_error_expected = 1;
    intervals++;
    needed = (integration_length < 1) ? 1 : integration_length;
    if (intervals >= needed) begin
      intervals = 0;
      swap_pending = 1;
      swap_at      = swap_cycle_of(pps_edge);
    end
  endfunction

  // capture edges, where a swap can fall, enter frame phase 0
  function automatic longint swap_cycle_of(longint pps_edge);
    longint first = align_cycle + FIRST_CAPTURE_AFTER_PPS;
    longint distance = pps_edge + SWAP_AFTER_PPS - first;
    longint frames = (distance <= 0) ? 0 : (distance + 3) / 4;
    return first + 4 * frames;
  endfunction

  function automatic void count_beat(int k, logic [31:0] lanes);
    int slot = (completed + 1) % RING;
    int value;
    for (int s = 0; s < 2; s++) begin
      for (int lane = 2 * s; lane < 2 * s + 2; lane++) begin
        value = lane_value(lanes, lane);
        hist_count[k][s][lane_bin(lanes, lane)][slot]++;
        power_sum[k][s][slot] += longint'(value * value);
      end
    end
    counted[k][slot]++;
    loop_beat(k, lanes);
    if (capturing && capture_count[k] < PERIOD_BEATS) begin
      capture[k][capture_count[k]] = lanes;
      capture_count[k]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Image-rejection loop
  // --------------------------------------------------------------------------

  // The bench forms each channel's blocks from the beats it counts, as the
  // loop does, so every step and the cycle from which it is seen are known.
  // A coefficient read may sample at any cycle from just before its
  // handshake to its response, and a write loads 2 edges after its
  // handshake.

  localparam int STEPS = 1024;

  bit     loop_enabled [4];
  int     loop_block_log2;
  int     loop_step_shift;
  longint loop_real [4];
  longint loop_imag [4];
  int     loop_count [4];
  int     step_total [4];
  longint step_seen [4][STEPS];
  int     step_value [4][2][STEPS];
  int     base_value [4][2];
  longint base_from [4][2];
  longint base_to [4][2];
  int     base_step [4][2];

  initial begin
    loop_block_log2 = 10;
    loop_step_shift = 4;
    for (int k = 0; k < 4; k++)
      loop_clear(k, 0);
  end

  function automatic void loop_clear(int k, longint at);
    loop_enabled[k] = 0;
    loop_restart(k);
    step_total[k] = 0;
    for (int which = 0; which < 2; which++) begin
      base_value[k][which] = 0;
      base_from[k][which]  = at;
      base_to[k][which]    = at;
      base_step[k][which]  = 0;
    end
  endfunction

  function automatic void loop_restart(int k);
    loop_real[k]  = 0;
    loop_imag[k]  = 0;
    loop_count[k] = 0;
  endfunction

  function automatic longint clamp_bits(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low  = -(longint'(1) <<< (bits - 1));
    return (value > high) ? high : (value < low) ? low : value;
  endfunction

  function automatic int loop_shift_total();
    return loop_block_log2 + loop_step_shift - 4;
  endfunction

  function automatic int loop_step_of(longint total);
    int sh = loop_shift_total();
    if (sh <= 0)
      return int'(clamp_bits(total, 19));
    return int'((clamp_bits(total >>> (sh - 1), 19) + 1) >>> 1);
  endfunction

  function automatic void loop_beat(int k, logic [31:0] lanes);
    int usb_i = lane_value(lanes, 0);
    int usb_q = lane_value(lanes, 1);
    int lsb_i = lane_value(lanes, 2);
    int lsb_q = lane_value(lanes, 3);
    int sh;
    int slot;
    if (!loop_enabled[k])
      return;
    loop_real[k] += longint'(usb_i * lsb_i + usb_q * lsb_q);
    loop_imag[k] += longint'(usb_i * lsb_q - usb_q * lsb_i);
    loop_count[k]++;
    if (loop_count[k] < (1 << loop_block_log2))
      return;
    sh = loop_shift_total();
    slot = step_total[k] % STEPS;
    step_seen[k][slot]     = cycle + STEP_AFTER_BEAT + ((sh > 1) ? sh : 1);
    step_value[k][0][slot] = loop_step_of(loop_real[k]);
    step_value[k][1][slot] = loop_step_of(loop_imag[k]);
    step_total[k]++;
    loop_restart(k);
  endfunction

  // a coefficient loaded with value at an edge in [from, to]
  function automatic void loop_load(int k, int which, int value, longint from, longint to);
    base_value[k][which] = value;
    base_from[k][which]  = from;
    base_to[k][which]    = to;
    base_step[k][which]  = step_total[k];
    while (base_step[k][which] > 0 && step_seen[k][(base_step[k][which] - 1) % STEPS] >= from)
      base_step[k][which]--;
  endfunction

  // whether a read sampling in [from, to] may return value
  function automatic bit loop_may_read(int k, int which, int value, longint from, longint to);
    longint coefficient;
    for (longint load = base_from[k][which]; load <= base_to[k][which]; load++)
      for (longint sample = from; sample <= to; sample++) begin
        coefficient = base_value[k][which];
        for (int n = (base_step[k][which] > 4 ? base_step[k][which] - 4 : 0); n < step_total[k]; n++)
          if (step_seen[k][n % STEPS] > load && step_seen[k][n % STEPS] <= sample)
            coefficient = clamp_bits(coefficient + step_value[k][which][n % STEPS], 16);
        if (coefficient == value)
          return 1;
      end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // One channel's lanes in a beat
  // --------------------------------------------------------------------------

  // Held lanes are zero. gen_cases.py keeps every expected beat nonzero, so
  // the first nonzero beat ends the hold and starts the search for the
  // alignment d and the position in the stimulus period.

  function automatic void start_hold(int k, bit after_sync);
    lane_state[k]    = LANE_HELD;
    held_beats[k]    = 0;
    release_beats[k] = -1;
    if (after_sync) begin
      hold_min[k] = HOLD_CYCLES / 4;
      hold_max[k] = HOLD_CYCLES / 4;
    end
    else begin
      hold_min[k] = HOLD_CYCLES / 4;
      hold_max[k] = HOLD_CYCLES / 4 + RESTART_EXTRA_BEATS;
    end
  endfunction

  // The lanes go to zero once the restart has crossed to the core side, so
  // a few beats of the old stream may still follow the reset.
  function automatic void restart_channel(int k);
    if (lane_state[k] == LANE_IDLE)
      return;
    if (lane_state[k] == LANE_HELD)
      start_hold(k, 0);
    else
      lane_state[k] = LANE_RESTART;
    hold_min[k] = HOLD_CYCLES / 4;
    hold_max[k] = HOLD_CYCLES / 4 + RESTART_EXTRA_BEATS;
  endfunction

  function automatic int expected_index(int k, int candidate, int step);
    int d = candidate / PERIOD_BEATS;
    int j = candidate % PERIOD_BEATS;
    return k * TABLE_WORDS + d * PERIOD_BEATS + (j + step) % PERIOD_BEATS;
  endfunction

  function automatic void search_start(int k, logic [31:0] lanes);
    candidate_count[k] = 0;
    for (int index = 0; index < alignments[k] * PERIOD_BEATS; index++)
      if (expected[k * TABLE_WORDS + index] == lanes) begin
        candidates[k][candidate_count[k]] = index;
        candidate_count[k]++;
      end
  endfunction

  // keeps the candidates whose next beat is this one
  function automatic bit search_step(int k, logic [31:0] lanes);
    int kept = 0;
    for (int n = 0; n < candidate_count[k]; n++)
      if (expected[expected_index(k, candidates[k][n], 1)] == lanes) begin
        candidates[k][kept] = (candidates[k][n] / PERIOD_BEATS) * PERIOD_BEATS
                            + (candidates[k][n] % PERIOD_BEATS + 1) % PERIOD_BEATS;
        kept++;
      end
    if (kept == 0)
      return 0;
    candidate_count[k] = kept;
    return 1;
  endfunction

  function automatic void beat_mismatch(int k, logic [31:0] lanes, string what);
    fail($sformatf("cycle %0d: channel %0d case %s %s: lanes %08h, expected %08h (d %0d, beat %0d)",
                   cycle, k, case_name[k], what, lanes,
                   expected[expected_index(k, candidates[k][0], 1)],
                   candidates[k][0] / PERIOD_BEATS, (candidates[k][0] + 1) % PERIOD_BEATS));
  endfunction

  function automatic void lane_beat(int k, logic [31:0] lanes);
    case (lane_state[k])
      LANE_IDLE: ;

      LANE_HELD: begin
        if (lanes == '0) begin
          held_beats[k]++;
          if (held_beats[k] == hold_max[k] + 1)
            fail($sformatf("cycle %0d: channel %0d still held after %0d beats", cycle, k, held_beats[k]));
        end
        else begin
          release_beats[k] = held_beats[k];
          release_cycle[k] = cycle;
          release_beat[k]  = beat_count;
          release_beat_ns[k] = $realtime;
          if (held_beats[k] < hold_min[k])
            fail($sformatf("cycle %0d: channel %0d released after %0d held beats, at least %0d expected",
                           cycle, k, held_beats[k], hold_min[k]));
          if (!lane_checked[k]) begin
            lane_state[k] = LANE_FREE;
            count_beat(k, lanes);
            return;
          end
          search_start(k, lanes);
          if (candidate_count[k] == 0) begin
            fail($sformatf("cycle %0d: channel %0d case %s first beat %08h after the hold is no expected beat",
                           cycle, k, case_name[k], lanes));
            lane_state[k] = LANE_IDLE;
            return;
          end
          lane_state[k] = LANE_LOCKING;
          valid_beats[k] = 1;
          count_beat(k, lanes);
        end
      end

      LANE_LOCKING, LANE_LOCKED: begin
        if (!search_step(k, lanes)) begin
          beat_mismatch(k, lanes, (lanes == '0) ? "zero lanes while running" : "beat differs from the model");
          lane_state[k] = LANE_IDLE;
          return;
        end
        valid_beats[k]++;
        if (lane_state[k] == LANE_LOCKING && (candidate_count[k] == 1 || valid_beats[k] >= 8))
          lane_state[k] = LANE_LOCKED;
        count_beat(k, lanes);
      end

      LANE_RESTART: begin
        if (lanes == '0) begin
          lane_state[k] = LANE_HELD;
          held_beats[k] = 1;
        end
        else if (lane_checked[k] && candidate_count[k] > 0 && !search_step(k, lanes)) begin
          beat_mismatch(k, lanes, "beat after a restart is neither zero nor the running stream");
          lane_state[k] = LANE_IDLE;
        end
        else
          count_beat(k, lanes);
      end

      // restarts come only from the bench, so zero lanes here are data
      LANE_FREE:
        count_beat(k, lanes);

      // not held, but off the model's stream for a while
      LANE_SETTLE: begin
        count_beat(k, lanes);
        settle_left[k]--;
        if (settle_left[k] <= 0) begin
          search_start(k, lanes);
          if (candidate_count[k] == 0) begin
            fail($sformatf("cycle %0d: channel %0d case %s beat %08h after settling is no expected beat",
                           cycle, k, case_name[k], lanes));
            lane_state[k] = LANE_IDLE;
            return;
          end
          lane_state[k]  = LANE_LOCKING;
          valid_beats[k] = 1;
        end
      end

      default: ;
    endcase
  endfunction

  function automatic void settle_channel(int k, int beats);
    if (lane_state[k] == LANE_IDLE || lane_state[k] == LANE_HELD)
      return;
    lane_state[k]  = LANE_SETTLE;
    settle_left[k] = beats;
  endfunction

  function automatic void free_channel(int k);
    lane_checked[k] = 0;
    if (lane_state[k] == LANE_LOCKED || lane_state[k] == LANE_LOCKING || lane_state[k] == LANE_SETTLE)
      lane_state[k] = LANE_FREE;
  endfunction

  function automatic bit lane_running(int k);
    return lane_state[k] == LANE_LOCKED || lane_state[k] == LANE_FREE;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset seen from the outputs
  // --------------------------------------------------------------------------

  function automatic void core_reset_begin(longint at);
    core_reset_from   = at;
    core_reset_to     = -1;
    frame_aligned     = 0;
    pps_can_align     = 0;
    first_valid       = -1;
    swap_pending      = 0;
    completed         = 0;
    intervals         = 0;
    for (int k = 0; k < 4; k++) begin
      bit enabled = loop_enabled[k];
      lane_state[k] = LANE_IDLE;
      loop_clear(k, at);
      loop_enabled[k] = enabled;
    end
  endfunction

  function automatic void core_reset_end(longint at);
    core_reset_to = at;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // the cfg registers' effect on the core domain after a cfg reset
  function automatic void cfg_registers_reset();
    integration_length = 1;
    loop_block_log2    = 10;
    loop_step_shift    = 4;
    for (int k = 0; k < 4; k++)
      loop_enabled[k] = 0;
  endfunction

  longint last_accept;

  // One process serves the reads and one the writes, so that each access in
  // a run compiles to a short request rather than a copy of the master.
  logic [11:0] read_address;
  bit          read_hold;
  int          read_lag;
  logic [31:0] read_data;
  logic [1:0]  read_answer;
  longint      read_accepted;
  int          read_requests;
  int          read_served;
  logic [11:0] write_address;
  logic [31:0] write_data;
  int          write_stagger;
  logic [1:0]  write_answer;
  longint      write_accepted;
  int          write_requests;
  int          write_served;

  initial begin
    read_requests = 0;
    read_served   = 0;
    forever begin
      wait (read_requests != read_served);
      u_axi.read(read_address, read_data, read_answer, read_accepted, read_hold, read_lag);
      read_served = read_requests;
    end
  end

  initial begin
    write_requests = 0;
    write_served   = 0;
    forever begin
      wait (write_requests != write_served);
      u_axi.write(write_address, write_data, write_answer, write_accepted, write_stagger);
      if (write_answer === RESP_OKAY)
        register_written(write_address, write_data, write_accepted, u_axi.last_write_done);
      write_served = write_requests;
    end
  end

  task automatic axi_read_full(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                               output longint accept, input bit hold = 1'b0, input int lag = 0);
    read_address = address;
    read_hold    = hold;
    read_lag     = lag;
    read_requests++;
    wait (read_served == read_requests);
    data   = read_data;
    resp   = read_answer;
    accept = read_accepted;
  endtask

  task automatic axi_write_full(logic [11:0] address, logic [31:0] data, output logic [1:0] resp,
                                output longint accept, input int stagger = 0);
    write_address = address;
    write_data    = data;
    write_stagger = stagger;
    write_requests++;
    wait (write_served == write_requests);
    resp   = write_answer;
    accept = write_accepted;
  endtask

  task automatic axi_write_resp(logic [11:0] address, logic [31:0] data, output logic [1:0] resp);
    axi_write_full(address, data, resp, last_accept);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    axi_write_full(address, data, resp, last_accept);
    if (resp !== RESP_OKAY)
      fail($sformatf("AXI write of %08h to 0x%03h answered %b", data, address, resp));
  endtask

  // the integration and loop model follow every write
  function automatic void register_written(logic [11:0] address, logic [31:0] data, longint from, longint to);
    int k = int'(address[6:5]);
    if (address == REG_CONTROL) begin
      for (int n = 0; n < 4; n++) begin
        if (!loop_enabled[n] && !data[n])
          loop_restart(n);
        loop_enabled[n] = !data[n];
      end
    end
    if (address == REG_INTEGRATION)
      integration_length = int'(data & 32'hFF);
    if (address == REG_LOOP) begin
      loop_block_log2 = (data[4:0] < 4) ? 4 : (data[4:0] > 20) ? 20 : int'(data[4:0]);
      loop_step_shift = int'(data[11:8]);
    end
    if (address[11:8] == 4'h1 && address[7] == 1'b0) begin
      if (address[4:0] == 5'(CH_GAIN))
        loop_load(k, 0, int'($signed(data[15:0])), from + LOAD_AFTER_WRITE, from + LOAD_AFTER_WRITE);
      if (address[4:0] == 5'(CH_PHASE))
        loop_load(k, 1, int'($signed(data[15:0])), from + LOAD_AFTER_WRITE, from + LOAD_AFTER_WRITE);
    end
  endfunction

  task automatic axi_read_resp(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    axi_read_full(address, data, resp, last_accept);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_full(address, data, resp, last_accept);
    if (resp !== RESP_OKAY)
      fail($sformatf("AXI read of 0x%03h answered %b", address, resp));
  endtask

  task automatic axi_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of 0x%03h %s: %08h, expected %08h under mask %08h", address, what, data, value, mask));
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 40000;
    wait (cycle > 0);
    forever begin
      core_step();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    u_clock_check.final_check();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in run %s", failures, test_name);
    $finish;
  endtask

  // Every domain starts in reset at its minimum length, all together, from
  // whatever state the simulator gives.
  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(posedge core_clk);
        #(0.25 * period);
        core_rst_n = 1'b1;
        core_reset_from = 0;
        core_reset_to = CORE_RESET_CYCLES;
      end
      begin
        repeat (CFG_RESET_CYCLES)
          @(posedge cfg_clk);
        #(0.25 * period);
        cfg_rst_n = 1'b1;
        axi_abort = 1'b0;
      end
    join
    cfg_registers_reset();
    core_wait(CORE_RESET_LATENCY + 2);
    monitor_on = 1;
    u_axi.monitor_on = 1;
  endtask

  // waits for the core domain to leave reset as STATUS shows it
  task automatic wait_core_ready();
    logic [31:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      axi_read(REG_STATUS, status);
      if (!status[8]) begin
        pps_can_align = 1;
        return;
      end
    end
    fail("STATUS.core_reset still set 40 reads after core reset");
    finish_run();
  endtask

  task automatic program_channel(int k);
    axi_write(channel_reg(k, CH_NCO_FREQ), nco_freq[k]);
    axi_write(channel_reg(k, CH_GAIN), {16'h0, gain_value[k]});
    axi_write(channel_reg(k, CH_PHASE), {16'h0, phase_value[k]});
    axi_expect(channel_reg(k, CH_NCO_FREQ), nco_freq[k], 32'hFFFF_FFFF, "NCO_FREQ");
    axi_expect(channel_reg(k, CH_GAIN), {16'h0, gain_value[k]}, 32'hFFFF_FFFF, "GAIN");
    axi_expect(channel_reg(k, CH_PHASE), {16'h0, phase_value[k]}, 32'hFFFF_FFFF, "PHASE");
  endtask

  // aligns the frame with a PPS edge at a chosen cycle
  task automatic align_frame(longint pps_edge);
    pps_at(pps_edge);
  endtask

  // The swap cycles and loop steps keep the parity of the aligning edge, and
  // cfg_clk edges keep theirs, so runs choose it to reach every cycle.
  function automatic longint pick_edge(int parity);
    longint edge_cycle = cycle + 8;
    if (parity >= 0 && edge_cycle % 2 != parity)
      edge_cycle++;
    return edge_cycle;
  endfunction

  task automatic wait_running(int mask, int limit = 1200);
    bit all;
    for (int n = 0; n < limit; n++) begin
      all = 1;
      for (int k = 0; k < 4; k++)
        if (mask[k] && !lane_running(k))
          all = 0;
      if (all)
        return;
      core_step();
    end
    for (int k = 0; k < 4; k++)
      if (mask[k] && !lane_running(k))
        fail($sformatf("channel %0d not running %0d cycles on (state %s, %0d held beats)",
                       k, limit, lane_state[k].name(), held_beats[k]));
  endtask

  // one release beat for every channel and alignment
  function automatic void check_release_after_sync(int mask);
    int reference = -1;
    for (int k = 0; k < 4; k++) begin
      if (!mask[k])
        continue;
      if (reference < 0)
        reference = release_beats[k];
      else if (release_beats[k] != reference)
        fail($sformatf("channel %0d released after %0d held beats, channel of reference after %0d",
                       k, release_beats[k], reference));
    end
    if (hold_after_sync < 0) begin
      hold_after_sync = reference;
      note($sformatf("channels release after %0d held beats from the aligning PPS", reference));
    end
    else if (reference != hold_after_sync)
      fail($sformatf("channels released after %0d held beats, %0d at the first alignment", reference, hold_after_sync));
  endfunction

  // standard start: power-up, cases, registers, alignment
  task automatic start_run(string names [4], int parity = -1, int integration = 1);
    for (int k = 0; k < 4; k++)
      load_case(k, names[k]);
    power_up();
    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    wait_core_ready();
    for (int k = 0; k < 4; k++)
      program_channel(k);
    if (integration != 1)
      axi_write(REG_INTEGRATION, integration);
    core_wait(16);
    align_frame(pick_edge(parity));
  endtask

  // ==========================================================================
  // Statistics read-back
  // ==========================================================================

  // Reads every bin of the given channels from the finished bank and holds
  // each to the counts of the integration whose sequence the HI word names.
  task automatic check_histograms(int mask, int number);
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned total;
    longint unsigned count;
    longint started = cycle;
    int slot = number % RING;

    for (int k = 0; k < 4; k++) begin
      if (!mask[k])
        continue;
      for (int s = 0; s < 2; s++) begin
        total = 0;
        for (int b = 0; b < 32; b++) begin
          axi_read(hist_reg(k, s, b), low);
          if (b == 0 || b == 31) begin
            axi_read(hist_reg(k, s, b) + 4, high);
            if (high[31:16] !== 16'(number))
              fail($sformatf("HIST_HI ch %0d sb %0d bin %0d: sequence %0d, expected %0d", k, s, b, high[31:16], number));
            if (high[15:8] !== 8'h00)
              fail($sformatf("HIST_HI ch %0d sb %0d bin %0d: reserved bits %02h", k, s, b, high[15:8]));
            count = {24'h0, high[7:0], low};
          end
          else
            count = {32'h0, low};
          total += count;
          if (count != hist_count[k][s][b][slot])
            fail($sformatf("integration %0d channel %0d sideband %0d bin %0d: count %0d, expected %0d",
                           number, k, s, b, count, hist_count[k][s][b][slot]));
        end
        if (total != 2 * longint'(counted[k][slot]))
          fail($sformatf("integration %0d channel %0d sideband %0d: total %0d, twice the %0d counted beats expected",
                         number, k, s, total, counted[k][slot]));
      end
    end
    note($sformatf("histograms of integration %0d read in %0d cycles", number, cycle - started));
  endtask

  task automatic check_power(int mask, int number);
    logic [31:0] low;
    logic [31:0] high;
    int slot = number % RING;
    for (int k = 0; k < 4; k++) begin
      if (!mask[k])
        continue;
      for (int s = 0; s < 2; s++) begin
        axi_read(channel_reg(k, s ? CH_LSB_POWER_LO : CH_USB_POWER_LO), low);
        axi_read(channel_reg(k, s ? CH_LSB_POWER_HI : CH_USB_POWER_HI), high);
        if ({high, low} != power_sum[k][s][slot])
          fail($sformatf("integration %0d channel %0d sideband %0d: power %0d, expected %0d",
                         number, k, s, {high, low}, power_sum[k][s][slot]));
      end
    end
  endtask

  task automatic wait_swap(int number, int limit = 20000);
    for (int n = 0; n < limit && completed < number; n++)
      core_step();
    if (completed < number) begin
      fail($sformatf("integration %0d did not end", number));
      finish_run();
    end
  endtask


  // ==========================================================================
  // Common checks
  // ==========================================================================

  task automatic check_status(int aligned, string where);
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (aligned >= 0 && status[0] !== aligned[0])
      fail($sformatf("%s: STATUS.frame_aligned %b", where, status[0]));
    if (status[1] !== pps_error_expected)
      fail($sformatf("%s: STATUS.pps_phase_error %b, expected %b", where, status[1], pps_error_expected));
    if (status[8] !== 1'b0)
      fail($sformatf("%s: STATUS.core_reset set", where));
    if ((status & ~32'h0000_01F3) != 0)
      fail($sformatf("%s: STATUS reserved bits in %08h", where, status));
    for (int k = 0; k < 4; k++)
      if (lane_running(k) && status[4 + k])
        fail($sformatf("%s: STATUS shows channel %0d holding while its beats run", where, k));
  endtask

  task automatic check_channel_status(int mask, string where);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      if (!mask[k])
        continue;
      axi_read(channel_reg(k, CH_STATUS), value);
      if ((value & ~32'h0000_011F) != 0)
        fail($sformatf("%s: CH_STATUS %0d reserved bits in %08h", where, k, value));
      if (lane_running(k)) begin
        if (value[8])
          fail($sformatf("%s: CH_STATUS %0d shows a hold while the channel runs", where, k));
        if (int'(value[4:0]) < FILL_MIN || int'(value[4:0]) > FILL_MAX)
          fail($sformatf("%s: channel %0d FIFO fill %0d outside %0d..%0d at ADC phase %0d ps", where, k,
                         value[4:0], FILL_MIN, FILL_MAX, adc_phase_ps[k]));
      end
    end
  endtask

  task automatic check_gain_phase(int k, string where);
    axi_expect(channel_reg(k, CH_GAIN), {16'h0, gain_value[k]}, 32'hFFFF_FFFF, {where, " GAIN"});
    axi_expect(channel_reg(k, CH_PHASE), {16'h0, phase_value[k]}, 32'hFFFF_FFFF, {where, " PHASE"});
  endtask

  task automatic load_coefficients(int mask);
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        axi_write(channel_reg(k, CH_GAIN), {16'h0, gain_value[k]});
        axi_write(channel_reg(k, CH_PHASE), {16'h0, phase_value[k]});
      end
  endtask

  // after a core reset: core domain ready, coefficients loaded, frame aligned
  task automatic realign(int parity = -1);
    wait_core_ready();
    axi_expect(REG_SEQUENCE, 0, 32'hFFFF_FFFF, "SEQUENCE after core reset");
    for (int k = 0; k < 4; k++)
      lane_checked[k] = 1;
    load_coefficients(4'hF);
    core_wait(8);
    align_frame(pick_edge(parity));
    wait_running(4'hF);
    check_release_after_sync(4'hF);
  endtask

  // a GAIN or PHASE read held to the loop model
  task automatic check_loop_read(int k, int which, output int value);
    logic [31:0] data;
    axi_read(channel_reg(k, which ? CH_PHASE : CH_GAIN), data);
    value = int'($signed(data[15:0]));
    if (data[31:16] !== 16'h0)
      fail($sformatf("channel %0d %s reserved bits in %08h", k, which ? "PHASE" : "GAIN", data));
    if (!loop_may_read(k, which, value, last_accept - COEFFICIENT_READ_LAG, u_axi.last_read_done)) begin
      fail($sformatf("cycle %0d: channel %0d %s reads %0d, which no step order of the loop gives",
                     cycle, k, which ? "PHASE" : "GAIN", value));
      if ($test$plusargs("loop_log")) begin
        $display("  read window %0d..%0d, base %0d loaded in %0d..%0d from step %0d", last_accept,
                 u_axi.last_read_done, base_value[k][which], base_from[k][which], base_to[k][which], base_step[k][which]);
        for (int n = (base_step[k][which] > 4 ? base_step[k][which] - 4 : 0); n < step_total[k]; n++)
          $display("  step %0d seen from %0d: %0d", n, step_seen[k][n % STEPS], step_value[k][which][n % STEPS]);
      end
    end
  endtask

  function automatic int ring_count(int number, int k, int s, int b);
    return int'(hist_count[k][s][b][number % RING]);
  endfunction

  // power of one output bin over the captured period, from the lanes
  function automatic real bin_power(int k, int sideband, int bin);
    real re = 0.0;
    real im = 0.0;
    real angle;
    real x;
    real y;
    for (int n = 0; n < PERIOD_BEATS; n++) begin
      x = real'(lane_value(capture[k][n], 2 * sideband));
      y = real'(lane_value(capture[k][n], 2 * sideband + 1));
      angle = -2.0 * 3.141592653589793 * real'(bin) * real'(n) / real'(PERIOD_BEATS);
      re += x * $cos(angle) - y * $sin(angle);
      im += x * $sin(angle) + y * $cos(angle);
    end
    return re * re + im * im;
  endfunction

  function automatic real ratio_db(real wanted, real unwanted);
    if (unwanted < 1.0e-3)
      unwanted = 1.0e-3;
    return 10.0 * $log10(wanted / unwanted);
  endfunction

  task automatic capture_period(int mask);
    for (int k = 0; k < 4; k++)
      capture_count[k] = 0;
    capturing = 1;
    for (int n = 0; n < 4 * PERIOD_BEATS + 64; n++) begin
      core_step();
      if ((capture_count[0] >= PERIOD_BEATS || !mask[0]) && (capture_count[1] >= PERIOD_BEATS || !mask[1]) &&
          (capture_count[2] >= PERIOD_BEATS || !mask[2]) && (capture_count[3] >= PERIOD_BEATS || !mask[3]))
        break;
    end
    capturing = 0;
    for (int k = 0; k < 4; k++)
      if (mask[k] && capture_count[k] < PERIOD_BEATS)
        fail($sformatf("channel %0d: only %0d beats captured", k, capture_count[k]));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    wait (cycle > 0);
    void'($urandom(seed));
    u_axi.backpressure = (seed % 2 == 0);
    note($sformatf("run %s, seed %0d, cfg phase %0d, ADC phases %0d %0d %0d %0d ps", test_name, seed, cfg_phase,
                   adc_phase_ps[0], adc_phase_ps[1], adc_phase_ps[2], adc_phase_ps[3]));
    case (test_name)
      "workload":  run_workload();
      "reset_adc": run_reset_adc();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_all": run_reset_all();
      "adc_phase": run_adc_phase();
      "hist_swap": run_hist_swap();
      "loop":      run_loop();
      "pps":       run_pps();
      "tones":     run_tones();
      "axi":       run_axi();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
    finish_run();
  end

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  // Four different cases run on the four channels, bit-exact against the
  // model, with the statistics of every integration read back. Throughput is
  // counted over whole frames from the first beat after the hold.
  task automatic run_workload();
    string names [4] = '{"work0", "work1", "work2", "work3"};
    longint from_cycle;
    longint beats_from;
    longint frames;
    real msps;

    watchdog_cycles = 9000;
    start_run(names);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
    from_cycle = release_cycle[0];
    beats_from = release_beat[0];
    for (int k = 0; k < 4; k++)
      if (release_cycle[k] != from_cycle)
        fail($sformatf("channel %0d released in cycle %0d, channel 0 in %0d", k, release_cycle[k], from_cycle));

    pps_interval = 1500;
    pps_next     = align_cycle + 1100;
    pps_running  = 1;
    check_status(1, "workload");
    check_channel_status(4'hF, "workload");
    // each channel's histogram from both banks
    for (int number = 1; number <= 4; number++) begin
      wait_swap(number);
      core_wait(8);
      axi_expect(REG_SEQUENCE, number, 32'hFFFF_FFFF, "SEQUENCE");
      check_power(4'hF, number);
      check_histograms((number == 1 || number == 4) ? 4'h3 : 4'hC, number);
    end

    // no gap in any channel
    for (int k = 0; k < 4; k++)
      if (!lane_running(k))
        fail($sformatf("channel %0d not running at the end of the workload", k));
    // beats per microsecond between the first and the last counted beat, in
    // simulated time
    frames = (last_beat_cycle - from_cycle) / 4 + 1;
    if (beat_count - beats_from < 1 || last_beat_ns <= release_beat_ns[0])
      fail($sformatf("workload: %0d beats from %0.3f to %0.3f ns, no throughput", beat_count - beats_from + 1,
                     release_beat_ns[0], last_beat_ns));
    else
      msps = real'(beat_count - beats_from) * 1000.0 / (last_beat_ns - release_beat_ns[0]);
    note($sformatf("%0d beats in %0d frames", beat_count - beats_from + 1, frames));
    $display("FIGURE sideband_msps %0.1f", msps);
  endtask


  // --------------------------------------------------------------------------
  // reset_adc
  // --------------------------------------------------------------------------

  // Each channel's ADC reset alone in mid-traffic, at its minimum length and
  // at every core cycle modulo 8, so that the restart meets every FIFO phase.
  task automatic run_reset_adc();
    string names [4] = '{"work0", "work1", "work2", "work3"};
    logic [31:0] value;
    int residue;

    watchdog_cycles = 9000;
    start_run(names);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
    pps_interval = 1100;
    pps_next     = cycle + 500;
    pps_running  = 1;

    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 4; k++) begin
        residue = (round + 3 * k) % 8;
        core_wait(4 + 8 * int'($urandom_range(0, 1)));
        while (cycle % 8 != residue)
          core_step();
        adc_reset_pulse(k);

        // first cfg cycle after the release
        axi_read(channel_reg(k, CH_STATUS), value);
        if (!value[8])
          fail($sformatf("channel %0d: CH_STATUS.hold clear just after its ADC reset", k));
        axi_read(REG_STATUS, value);
        if (!value[4 + k])
          fail($sformatf("channel %0d: STATUS.channel_hold clear just after its ADC reset", k));
        if (value[8] || !value[0])
          fail($sformatf("STATUS %08h after an ADC reset", value));
      end
      wait_running(4'hF);
      check_channel_status(4'hF, $sformatf("round %0d", round));
      if (round % 3 == 2) begin
        wait_swap(completed + 1);
        core_wait(8);
        check_power(4'hF, completed);
      end
    end
    wait_swap(completed + 1);
    core_wait(8);
    check_histograms(4'h1, completed);
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------

  // Core resets at the minimum length while a GAIN write or a HIST read
  // crosses between the clocks, at each core cycle of that transfer, with
  // the release at every FIFO phase. Then accesses in the first cfg cycle
  // after the release, and one long reset with reads while it lasts.
  task automatic run_reset_core();
    string names [4] = '{"work0", "work1", "work2", "work3"};
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    logic [31:0] status;
    longint      write_accept;
    longint      status_accept;
    logic [15:0] word;

    watchdog_cycles = 16000;
    start_run(names);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
    measure_read_lag();

    // transfers in flight
    for (int i = 0; i < 8; i++) begin
      word = 16'h1357 + 16'(i * 16'h0101);
      while ((cycle + i + 7) % 8 != (3 * i) % 8)
        core_step();
      fork
        begin
          if (i % 2 == 0)
            axi_write_resp(channel_reg(0, CH_GAIN), {16'h0, word}, write_resp);
          else
            axi_read_resp(hist_reg(0, 0, 0), data, read_resp);
        end
        begin
          core_wait(i + 1);
          core_reset_pulse();
        end
      join
      if (i % 2 == 0 && write_resp !== RESP_OKAY && write_resp !== RESP_SLVERR)
        fail($sformatf("GAIN write across a core reset answered %b", write_resp));
      if (i % 2 == 1 && (read_resp !== RESP_OKAY && read_resp !== RESP_SLVERR || data !== 0))
        fail($sformatf("HIST read across a core reset answered %b with %08h", read_resp, data));
      wait_core_ready();
      axi_read(channel_reg(0, CH_GAIN), data);
      if (data !== 0 && !(i % 2 == 0 && write_resp === RESP_OKAY && data === {16'h0, word}))
        fail($sformatf("GAIN %08h after a core reset during its write (answered %b)", data, write_resp));

      // each later write loads exactly once
      for (int n = 0; n < 2; n++) begin
        axi_write(channel_reg(0, CH_GAIN), {16'h0, word ^ 16'(16'h0F0F << n)});
        axi_expect(channel_reg(0, CH_GAIN), {16'h0, word ^ 16'(16'h0F0F << n)}, 32'hFFFF_FFFF, "GAIN write after a core reset");
      end
      realign();
    end

    // first access after the release
    for (int i = 0; i < 4; i++) begin
      word = 16'h2468 + 16'(i);
      core_reset_pulse();
      fork
        axi_write_full(channel_reg(1, CH_GAIN), {16'h0, word}, write_resp, write_accept);
        axi_read_full(REG_STATUS, status, read_resp, status_accept, 1'b0, read_lag_cycles);
      join
      if (write_accept != status_accept)
        fail("GAIN write and STATUS read after a core reset not accepted together");
      if (status[8] && write_resp !== RESP_SLVERR)
        fail($sformatf("GAIN write answered %b while STATUS shows the core in reset", write_resp));
      if (!status[8] && write_resp !== RESP_OKAY)
        fail($sformatf("GAIN write answered %b while STATUS shows the core running", write_resp));
      wait_core_ready();
      axi_expect(channel_reg(1, CH_GAIN), (write_resp === RESP_OKAY) ? {16'h0, word} : 32'h0, 32'hFFFF_FFFF,
                 "GAIN after a write in the first cycle after a core reset");
      realign();
    end

    // long reset with reads while it lasts
    core_step();
    core_rst_n = 1'b0;
    core_reset_begin(cycle);
    core_wait(8);
    axi_read(REG_STATUS, status);
    if (status !== STATUS_RESET)
      fail($sformatf("STATUS %08h during core reset, expected %08h", status, STATUS_RESET));
    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset");
    axi_expect(REG_SEQUENCE, 0, 32'hFFFF_FFFF, "SEQUENCE during core reset");
    axi_expect(channel_reg(2, CH_STATUS), CH_STATUS_RESET, 32'hFFFF_FFFF, "CH_STATUS during core reset");
    axi_expect(channel_reg(2, CH_GAIN), 0, 32'hFFFF_FFFF, "GAIN during core reset");
    axi_expect(channel_reg(2, CH_USB_POWER_LO), 0, 32'hFFFF_FFFF, "power during core reset");
    axi_write_resp(channel_reg(2, CH_PHASE), 32'h0000_4321, write_resp);
    if (write_resp !== RESP_SLVERR)
      fail($sformatf("PHASE write during core reset answered %b", write_resp));
    axi_read_resp(hist_reg(2, 1, 5), data, read_resp);
    if (read_resp !== RESP_SLVERR || data !== 0)
      fail($sformatf("HIST read during core reset answered %b with %08h", read_resp, data));
    axi_write(REG_STATUS, 32'h0000_0002);
    axi_write(REG_INTEGRATION, 1);
    core_step();
    core_rst_n = 1'b1;
    core_reset_end(cycle);
    realign();
    check_gain_phase(2, "after the long core reset");
  endtask

  // --------------------------------------------------------------------------
  // reset_cfg
  // --------------------------------------------------------------------------

  // cfg resets in mid-traffic while a GAIN write crosses, at each cfg cycle
  // of the transfer. Channel 3 (NCO at 0) must run on bit-exact through every
  // reset, channel 2 (NCO at half the sample rate) must come back to the
  // same alignment once its NCO runs again, channel 1 has its loop running.
  task automatic run_reset_cfg();
    string names [4] = '{"work0", "work1", "work2", "work3"};
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    logic [31:0] held_gain;
    logic [15:0] old_word;
    logic [15:0] new_word;
    longint      accept;
    int          lock_d;

    watchdog_cycles = 12000;
    start_run(names, -1, 2);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
    pps_interval = 1200;
    pps_next     = cycle + 700;
    pps_running  = 1;

    axi_write(REG_LOOP, 32'h0000_0C04);
    free_channel(1);
    axi_write(REG_CONTROL, 32'h0000_000D);

    for (int i = 0; i < 6; i++) begin
      // keep clear of the PPS edges
      while ((pps_next - cycle) % pps_interval < 150 || (pps_next - cycle) % pps_interval > pps_interval - 60)
        core_step();
      old_word = gain_value[0];
      new_word = old_word ^ 16'(16'h1111 * (i + 1));
      lock_d = candidates[2][0] / PERIOD_BEATS;
      free_channel(0);

      fork
        axi_write_resp(channel_reg(0, CH_GAIN), {16'h0, new_word}, write_resp);
        begin
          repeat (i)
            @(posedge cfg_clk);
          settle_channel(2, 100000);
          cfg_reset_pulse(CFG_RESET_CYCLES, 1'b1);
        end
      join

      // the read presented in the release cycle waits, then completes
      check_first_read("cfg reset ends");

      // core values kept, cfg values reset, the write either done or not
      axi_read(channel_reg(0, CH_GAIN), data);
      if (data !== {16'h0, old_word} && data !== {16'h0, new_word})
        fail($sformatf("GAIN %08h after a cfg reset during its write of %04h over %04h", data, new_word, old_word));
      gain_value[0] = data[15:0];
      axi_expect(channel_reg(0, CH_USB_POWER_HI), 0, 32'hFFFF_FFFF, "power HI with no LO since cfg reset");
      axi_expect(REG_INTEGRATION, INTEGRATION_RESET, 32'hFFFF_FFFF, "INTEGRATION after cfg reset");
      axi_expect(REG_LOOP, LOOP_RESET, 32'hFFFF_FFFF, "LOOP after cfg reset");
      for (int k = 0; k < 4; k++)
        axi_expect(channel_reg(k, CH_NCO_FREQ), 0, 32'hFFFF_FFFF, "NCO_FREQ after cfg reset");
      check_gain_phase(2, "after cfg reset");
      check_gain_phase(3, "after cfg reset");
      axi_expect(REG_SEQUENCE, completed, 32'hFFFF_FFFF, "SEQUENCE after cfg reset");
      axi_read(channel_reg(1, CH_GAIN), held_gain);
      core_wait(300);
      axi_expect(channel_reg(1, CH_GAIN), held_gain, 32'hFFFF_FFFF, "frozen loop after cfg reset");
      check_status(1, "after cfg reset");

      // registers back, channel 2 must find its old alignment
      for (int k = 0; k < 3; k++)
        axi_write(channel_reg(k, CH_NCO_FREQ), nco_freq[k]);
      axi_write(REG_INTEGRATION, 2);
      axi_write(REG_LOOP, 32'h0000_0C04);
      axi_write(REG_CONTROL, 32'h0000_000D);
      settle_left[2] = HOLD_CYCLES / 4 + 8;
      wait_running(4'h8);
      for (int n = 0; n < 200 && lane_state[2] != LANE_LOCKED; n++)
        core_step();
      if (lane_state[2] != LANE_LOCKED)
        fail("channel 2 did not lock again after the cfg reset");
      else if (candidate_count[2] > 0 && candidates[2][0] / PERIOD_BEATS != lock_d)
        fail($sformatf("channel 2 came back at alignment %0d, %0d before the cfg reset: its NCO phase moved",
                       candidates[2][0] / PERIOD_BEATS, lock_d));
    end

    // a read presented while the slave is in reset waits through it
    cfg_step();
    settle_channel(2, 100000);
    cfg_rst_n    = 1'b0;
    axi_settling = 1'b1;
    cfg_registers_reset();
    fork
      begin
        repeat (4)
          cfg_step();
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (3)
          @(posedge cfg_clk);
        #(0.5 * period);
        axi_expect_idle = 1'b1;
        repeat (3)
          @(posedge cfg_clk);
        #(1.8 * period);
        axi_expect_idle = 1'b0;
        axi_settling    = 1'b0;
      end
      begin
        repeat (3)
          cfg_step();
        axi_read_full(REG_ID, data, read_resp, accept, 1'b1);
        if (read_resp !== RESP_OKAY || data !== ID_VALUE)
          fail($sformatf("ID read held through a cfg reset answered %b with %08h", read_resp, data));
      end
    join
    for (int k = 0; k < 3; k++)
      axi_write(channel_reg(k, CH_NCO_FREQ), nco_freq[k]);
    axi_write(REG_INTEGRATION, 2);
    settle_left[2] = HOLD_CYCLES / 4 + 8;

    wait_swap(completed + 1);
    core_wait(8);
    check_power(4'hF, completed);
    check_histograms(4'h8, completed);
  endtask

  // --------------------------------------------------------------------------
  // reset_all
  // --------------------------------------------------------------------------

  task automatic all_resets_pulse();
    cfg_step();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    axi_abort  = 1'b1;
    for (int k = 0; k < 4; k++)
      adc_rst_n[k] = 1'b0;
    axi_settling = 1'b1;
    core_reset_begin(cycle);
    cfg_registers_reset();
    fork
      begin
        core_wait(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        core_reset_end(cycle);
      end
      begin
        repeat (CFG_RESET_CYCLES)
          cfg_step();
        cfg_rst_n = 1'b1;
        axi_abort = 1'b0;
        cfg_release = cycle;
        axi_read_full(REG_CONTROL, first_read_data, first_read_resp, first_read_accept);
      end
      begin
        repeat (3)
          @(posedge cfg_clk);
        #(0.5 * period);
        axi_expect_idle = 1'b1;
        repeat (CFG_RESET_CYCLES - 1)
          @(posedge cfg_clk);
        #(1.8 * period);
        axi_expect_idle = 1'b0;
        axi_settling    = 1'b0;
      end
      begin
        repeat (ADC_RESET_CYCLES)
          @(posedge adc_clk[0]);
        #(0.25 * period);
        adc_rst_n[0] = 1'b1;
      end
      begin
        repeat (ADC_RESET_CYCLES)
          @(posedge adc_clk[1]);
        #(0.25 * period);
        adc_rst_n[1] = 1'b1;
      end
      begin
        repeat (ADC_RESET_CYCLES)
          @(posedge adc_clk[2]);
        #(0.25 * period);
        adc_rst_n[2] = 1'b1;
      end
      begin
        repeat (ADC_RESET_CYCLES)
          @(posedge adc_clk[3]);
        #(0.25 * period);
        adc_rst_n[3] = 1'b1;
      end
    join
  endtask

  task automatic run_reset_all();
    string names [4] = '{"work0", "work1", "work2", "work3"};
    logic [1:0]  write_resp;

    watchdog_cycles = 9000;
    start_run(names);
    wait_running(4'hF);
    check_release_after_sync(4'hF);

    for (int i = 0; i < 6; i++) begin
      core_wait(int'($urandom_range(0, 7)));
      fork
        axi_write_resp(channel_reg(3, CH_GAIN), 32'h0000_7F00, write_resp);
        begin
          core_wait(i + 1);
          all_resets_pulse();
        end
      join

      // the read presented in the cfg release cycle waits, then completes
      check_first_read("all resets end");
      axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after all resets");
      for (int k = 0; k < 4; k++) begin
        axi_expect(channel_reg(k, CH_NCO_FREQ), 0, 32'hFFFF_FFFF, "NCO_FREQ after all resets");
        axi_write(channel_reg(k, CH_NCO_FREQ), nco_freq[k]);
      end
      realign();
      check_channel_status(4'hF, "after all resets");
    end
  endtask

  // --------------------------------------------------------------------------
  // adc_phase
  // --------------------------------------------------------------------------

  // Each channel restarts at a new ADC clock phase, 100 ps further every
  // round, the four channels 25 ps apart, then around the coincident edges.
  task automatic adc_restart_at_phase(int k, int phase);
    @(posedge adc_clk[k]);
    #(0.25 * period);
    adc_rst_n[k] = 1'b0;
    restart_channel(k);
    adc_phase_ps[k] = phase;
    core_wait(2);
    repeat (ADC_RESET_CYCLES)
      @(posedge adc_clk[k]);
    #(0.25 * period);
    adc_rst_n[k] = 1'b1;
  endtask

  task automatic run_adc_phase();
    string names [4] = '{"work0", "work1", "work2", "work3"};
    int edge_phase [4] = '{999, 1, 499, 501};
    logic [31:0] value;

    watchdog_cycles = 9000;
    start_run(names);
    wait_running(4'hF);
    for (int round = 0; round < 11; round++) begin
      for (int k = 0; k < 4; k++) begin
        adc_restart_at_phase(k, (round < 10) ? 100 * round + 25 * k : edge_phase[k]);
        core_wait(6 + k);
      end
      wait_running(4'hF);
      for (int k = 0; k < 4; k++) begin
        axi_read(channel_reg(k, CH_STATUS), value);
        note($sformatf("channel %0d at %0d ps: fill %0d, %0d held beats", k, adc_phase_ps[k], value[4:0], release_beats[k]));
      end
      check_channel_status(4'hF, $sformatf("phase round %0d", round));
    end
  endtask

  // --------------------------------------------------------------------------
  // hist_swap
  // --------------------------------------------------------------------------

  // Constant outputs put every byte of a sideband in one bin, so every swap
  // cuts a same-bin run. Long integrations are read in full, then short ones
  // carry one HIST_LO read each, placed around the swap.
  logic [31:0] latched_high;

  // Outcome by the handshake edge: OKAY from the old bank after 2 cfg cycles
  // up to S - 2, SLVERR after 2 at S - 1 and after 1 at S, OKAY from the new bank after
  // 3 at S + 1 and after 2 from S + 2 on. rvalid rises that many cfg edges
  // after the handshake, so with rready high the data is taken one cfg
  // cycle later.
  task automatic probe_read(int number_before, longint swap_cycle);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  resp;
    longint      accept;
    longint      answered;
    int          offset;
    int          number;
    int          cfg_cycles;

    axi_read_full(hist_reg(0, 0, 0), low, resp, accept);
    answered = u_axi.last_read_done;
    axi_read(hist_reg(0, 0, 0) + 4, high);
    offset = int'(accept - swap_cycle);
    number = (offset <= 0) ? number_before : number_before + 1;
    cfg_cycles = (offset == 0) ? 1 : (offset == 1) ? 3 : 2;
    if (offset == -1 || offset == 0) begin
      if (resp !== RESP_SLVERR || low !== 0)
        fail($sformatf("HIST_LO read with its handshake at S%0d answered %b with %08h, SLVERR with 0 expected",
                       offset, resp, low));
      if (high !== latched_high)
        fail($sformatf("HIST_HI %08h after an SLVERR read, latch held %08h", high, latched_high));
    end
    else begin
      if (resp !== RESP_OKAY || high[31:16] !== 16'(number) || low !== 32'(ring_count(number, 0, 0, 0)))
        fail($sformatf("HIST_LO read with its handshake at S%s%0d answered %b, sequence %0d count %0d, expected %0d and %0d",
                       offset < 0 ? "-" : "+", (offset < 0) ? -offset : offset, resp, high[31:16], low, number, ring_count(number, 0, 0, 0)));
      latched_high = high;
    end
    if (!u_axi.backpressure && answered - accept != 2 * cfg_cycles + 2)
      fail($sformatf("HIST_LO read with its handshake at S%s%0d: rvalid %0d cfg cycles after it, %0d expected",
                     offset < 0 ? "-" : "+", (offset < 0) ? -offset : offset, (answered - accept - 2) / 2, cfg_cycles));
    note($sformatf("HIST_LO read at S%s%0d: %s, sequence %0d, %0d cycles", offset < 0 ? "-" : "+", (offset < 0) ? -offset : offset,
                   resp === RESP_OKAY ? "OKAY" : "SLVERR", high[31:16], answered - accept));
  endtask

  task automatic run_hist_swap();
    string names [4] = '{"hist0", "hist1", "hist2", "hist3"};
    longint pps_edge;
    longint swap_cycle;
    int     number;

    watchdog_cycles = 16000;
    start_run(names, 0);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
    latched_high = 0;

    // whole banks
    pps_interval = 1500;
    pps_next     = cycle + 200;
    pps_running  = 1;
    for (number = 1; number <= 2; number++) begin
      wait_swap(number);
      core_wait(4);
      axi_expect(REG_SEQUENCE, number, 32'hFFFF_FFFF, "SEQUENCE");
      check_histograms((number == 1) ? 4'h3 : 4'hC, number);
      check_power(4'hF, number);
    end
    pps_stop();
    latched_high = {16'(2), 16'h0};

    // reads around swaps, both parities of the swap against cfg_clk
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) begin
        core_reset_pulse();
        realign(1);
        latched_high = 0;
      end
      for (int offset = -12; offset <= 6; offset += 2) begin
        number = completed;
        pps_edge = cycle + 90 + (offset + 12) % 7;
        swap_cycle = swap_cycle_of(pps_edge);
        fork
          pps_at(pps_edge);
          begin
            core_wait_until(swap_cycle + offset - 3);
            probe_read(number, swap_cycle);
          end
        join
        wait_swap(number + 1);
        core_wait(4);
      end
    end
    check_histograms(4'h3, completed);
  endtask

  // --------------------------------------------------------------------------
  // loop
  // --------------------------------------------------------------------------

  // The receivers' Q paths carry a gain and a phase error. The loops run from
  // the alignment, so the bench knows every block and step and holds each
  // GAIN and PHASE read to them. Until the first step the output is the
  // model's at g = p = 0. After convergence the image rejection is measured,
  // then GAIN writes are placed on every other cycle of a step period, and
  // the loops are frozen.
  task automatic run_loop();
    string names [4] = '{"loop0", "loop1", "loop2", "loop3"};
    int  value [4][2];
    real figure;
    int  wanted;
    int  word;
    longint reference;

    watchdog_cycles = 9000;
    for (int k = 0; k < 4; k++)
      load_case(k, names[k]);
    power_up();
    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    wait_core_ready();
    for (int k = 0; k < 4; k++)
      program_channel(k);
    axi_write(REG_LOOP, 32'h0000_0204);
    axi_write(REG_CONTROL, 32'h0000_0000);
    core_wait(16);
    align_frame(pick_edge(0));
    wait_running(4'hF);
    check_release_after_sync(4'hF);

    // convergence, every read held to the model
    for (int round = 0; round < 8; round++) begin
      core_wait(200);
      for (int k = 0; k < 4; k++)
        for (int which = 0; which < 2; which++)
          check_loop_read(k, which, value[k][which]);
      note($sformatf("loop g %0d %0d %0d %0d, p %0d %0d %0d %0d after %0d steps", value[0][0], value[1][0],
                     value[2][0], value[3][0], value[0][1], value[1][1], value[2][1], value[3][1], step_total[0]));
    end
    capture_period(4'hF);
    for (int k = 0; k < 4; k++) begin
      wanted = int'(case_words[k * CASE_WORDS + 5]);
      figure = ratio_db(bin_power(k, 0, wanted), bin_power(k, 1, wanted));
      note($sformatf("channel %0d image rejection after %0d steps: %0.1f dB", k, step_total[k], figure));
      if (figure < LOOP_REJECTION_DB)
        fail($sformatf("channel %0d image rejection %0.1f dB after convergence, %0.1f dB required",
                       k, figure, LOOP_REJECTION_DB));
    end

    // GAIN and PHASE writes against the steps, one every other cycle of a
    // step period of 64 cycles
    reference = cycle;
    for (int n = 0; n < 32; n++) begin
      while ((cycle - reference) % 64 != (2 * n + 64 - 2) % 64)
        core_step();
      word = (n % 2 == 0) ? 16'sh2000 : -16'sh2000;
      axi_write(channel_reg(n % 4, (n % 8 < 4) ? CH_GAIN : CH_PHASE), 32'(word) & 32'hFFFF);
      check_loop_read(n % 4, (n % 8 < 4) ? 0 : 1, value[0][0]);
      check_loop_read(n % 4, (n % 8 < 4) ? 1 : 0, value[0][1]);
    end

    // frozen loops hold, and a write while frozen is loaded and held; the
    // freeze is written just after a step, so that it lands inside a block
    word = step_total[0];
    while (step_total[0] == word || cycle < step_seen[0][(step_total[0] - 1) % STEPS] + 2)
      core_step();
    axi_write(REG_CONTROL, 32'h0000_000F);
    core_wait(16);
    for (int k = 0; k < 4; k++)
      for (int which = 0; which < 2; which++)
        check_loop_read(k, which, value[k][which]);
    axi_write(channel_reg(1, CH_PHASE), 32'h0000_0123);
    value[1][1] = 32'h123;
    core_wait(200);
    for (int k = 0; k < 4; k++) begin
      axi_expect(channel_reg(k, CH_GAIN), 32'(value[k][0]) & 32'hFFFF, 32'hFFFF_FFFF, "frozen GAIN");
      axi_expect(channel_reg(k, CH_PHASE), 32'(value[k][1]) & 32'hFFFF, 32'hFFFF_FFFF, "frozen PHASE");
    end
  endtask

  // --------------------------------------------------------------------------
  // pps
  // --------------------------------------------------------------------------

  // The aligning PPS after core reset at each phase of the free-running
  // frame, one held high across the release, then later PPS edges on and off
  // frame phase 0 in mid-integration.
  task automatic run_pps();
    string names [4] = '{"work0", "work1", "work2", "work3"};
    logic [31:0] status;
    longint edge_cycle;
    int number;

    watchdog_cycles = 12000;
    start_run(names);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
    check_status(1, "after alignment");

    for (int phase = 1; phase < 5; phase++) begin
      core_reset_pulse();
      if (phase == 4) begin
        // high across the release is no edge
        core_step();
        pps_in = 1'b1;
        core_wait(10);
        pps_in = 1'b0;
      end
      wait_core_ready();
      check_status(0, "before the aligning PPS");
      load_coefficients(4'hF);
      realign_at_phase(phase % 4);
      check_status(1, "after alignment");
      axi_expect(REG_SEQUENCE, 0, 32'hFFFF_FFFF, "SEQUENCE after alignment");
    end

    // later edges, two intervals an integration
    axi_write(REG_INTEGRATION, 2);
    for (int phase = 0; phase < 4; phase++) begin
      number = completed;
      edge_cycle = align_cycle + 4 * ((cycle + 40 - align_cycle) / 4) + phase;
      pps_at(edge_cycle);
      core_wait(30);
      axi_read(REG_STATUS, status);
      if (status[1] !== (phase != 0))
        fail($sformatf("STATUS.pps_phase_error %b after a PPS on frame phase %0d", status[1], phase));
      if (status[0] !== 1'b1)
        fail("frame alignment lost after a later PPS");
      if (phase != 0) begin
        axi_write(REG_STATUS, 32'h0000_0002);
        pps_error_expected = 0;
        axi_read(REG_STATUS, status);
        if (status[1] !== 1'b0)
          fail("STATUS.pps_phase_error not cleared by a write of 1");
      end
      edge_cycle = align_cycle + 4 * ((cycle + 300 - align_cycle) / 4);
      pps_at(edge_cycle);
      wait_swap(number + 1);
      core_wait(8);
      check_power(4'hF, completed);
      check_histograms(4'h1 << phase, completed);
    end
    check_status(1, "after the later PPS edges");
  endtask

  // the free-running frame counts from the core reset release
  task automatic realign_at_phase(int phase);
    longint target;
    target = cycle + 20;
    while ((target - core_reset_to) % 4 != phase)
      target++;
    for (int k = 0; k < 4; k++)
      lane_checked[k] = 1;
    align_frame(target);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
  endtask

  // --------------------------------------------------------------------------
  // tones
  // --------------------------------------------------------------------------

  // One tone and its image on channels 0 and 1 (USB and LSB), a passband
  // tone against an alias on channels 2 and 3, measured from the lanes over
  // one stimulus period.
  task automatic run_tones();
    string names [4] = '{"tone0", "tone1", "tone2", "tone3"};
    int kind;
    int bin_a;
    int bin_b;
    real figure;
    real alias_mhz;

    watchdog_cycles = 6000;
    start_run(names);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
    capture_period(4'hF);
    for (int k = 0; k < 4; k++) begin
      kind  = int'(case_words[k * CASE_WORDS + 4]);
      bin_a = int'(case_words[k * CASE_WORDS + 5]);
      bin_b = int'(case_words[k * CASE_WORDS + 6]);
      case (kind)
        1: begin
          figure = ratio_db(bin_power(k, 0, bin_a), bin_power(k, 1, bin_a));
          note($sformatf("channel %0d USB tone image rejection %0.1f dB", k, figure));
          if (figure < IMAGE_REJECTION_DB)
            fail($sformatf("channel %0d image rejection %0.1f dB, %0.1f dB required", k, figure, IMAGE_REJECTION_DB));
        end
        2: begin
          figure = ratio_db(bin_power(k, 1, bin_a), bin_power(k, 0, bin_a));
          note($sformatf("channel %0d LSB tone image rejection %0.1f dB", k, figure));
          if (figure < IMAGE_REJECTION_DB)
            fail($sformatf("channel %0d image rejection %0.1f dB, %0.1f dB required", k, figure, IMAGE_REJECTION_DB));
        end
        3: begin
          figure = ratio_db(bin_power(k, 0, bin_a), bin_power(k, 0, bin_b));
          alias_mhz = real'((bin_b < PERIOD_BEATS / 2) ? bin_b : bin_b - PERIOD_BEATS) * 250.0 / real'(PERIOD_BEATS);
          note($sformatf("channel %0d alias at %0.1f MHz rejected by %0.1f dB", k, alias_mhz, figure));
          if (figure < ALIAS_REJECTION_DB)
            fail($sformatf("channel %0d alias rejection %0.1f dB at %0.1f MHz, %0.1f dB required",
                           k, figure, alias_mhz, ALIAS_REJECTION_DB));
        end
        default:
          fail($sformatf("case %s has no tone", case_name[k]));
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // axi
  // --------------------------------------------------------------------------

  task automatic write_read_together(logic [11:0] address, logic [31:0] value, logic [31:0] previous,
                                     logic [31:0] mask, string what);
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    longint      write_accept;
    longint      read_accept;
    fork
      axi_write_full(address, value, write_resp, write_accept);
      axi_read_full(address, data, read_resp, read_accept, 1'b0, read_lag_cycles);
    join
    if (write_accept != read_accept)
      fail($sformatf("%s: write and read not accepted in one cycle (%0d, %0d)", what, write_accept, read_accept));
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      fail($sformatf("%s: write answered %b, read %b", what, write_resp, read_resp));
    if ((data & mask) !== (previous & mask))
      fail($sformatf("%s: read in the write's cycle returned %08h, the value before was %08h", what, data, previous));
  endtask

  // The slave raises awready and wready only once both valids are high, so
  // a read presented with a write can be accepted earlier. The read is held
  // back by the difference, measured on an unmapped address.
  int read_lag_cycles;

  task automatic measure_read_lag();
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    longint      write_accept;
    longint      read_accept;
    read_lag_cycles = 0;
    fork
      axi_write_full(12'h0F0, 32'h0, write_resp, write_accept);
      axi_read_full(12'h0F0, data, read_resp, read_accept);
    join
    if (write_accept > read_accept)
      read_lag_cycles = int'((write_accept - read_accept) / 2);
    note($sformatf("a read with a write is presented %0d cfg cycles later to be accepted with it", read_lag_cycles));
  endtask

  task automatic run_axi();
    string names [4] = '{"work0", "work1", "work2", "work3"};
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  resp;
    longint      accept;
    longint      pps_edge;
    longint      swap_cycle;
    int          number;
    int          offset;

    watchdog_cycles = 12000;
    for (int k = 0; k < 4; k++)
      load_case(k, names[k]);
    power_up();

    // reset values, and a HI read before any LO read
    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    wait_core_ready();
    axi_expect(channel_reg(1, CH_LSB_POWER_HI), 0, 32'hFFFF_FFFF, "HI before any LO read");
    axi_expect(hist_reg(3, 1, 31) + 4, 0, 32'hFFFF_FFFF, "HIST_HI before any LO read");
    axi_expect(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL reset value");
    axi_expect(REG_INTEGRATION, INTEGRATION_RESET, 32'hFFFF_FFFF, "INTEGRATION reset value");
    axi_expect(REG_SEQUENCE, 0, 32'hFFFF_FFFF, "SEQUENCE reset value");
    axi_expect(REG_LOOP, LOOP_RESET, 32'hFFFF_FFFF, "LOOP reset value");
    axi_expect(REG_STATUS, 0, 32'h0000_0103, "STATUS before alignment");
    for (int k = 0; k < 4; k++) begin
      axi_expect(channel_reg(k, CH_NCO_FREQ), 0, 32'hFFFF_FFFF, "NCO_FREQ reset value");
      axi_expect(channel_reg(k, CH_GAIN), 0, 32'hFFFF_FFFF, "GAIN reset value");
      axi_expect(channel_reg(k, CH_PHASE), 0, 32'hFFFF_FFFF, "PHASE reset value");
      axi_expect(channel_reg(k, CH_USB_POWER_LO), 0, 32'hFFFF_FFFF, "power before the first integration");
      axi_expect(hist_reg(k, k % 2, 7 * k), 0, 32'hFFFF_FFFF, "histogram before the first integration");
    end

    // every field, and reserved bits read 0
    axi_write(REG_CONTROL, 32'hFFFF_FFF5);
    axi_expect(REG_CONTROL, 32'h0000_0005, 32'hFFFF_FFFF, "CONTROL field");
    axi_write(REG_INTEGRATION, 32'hFFFF_FF5A);
    axi_expect(REG_INTEGRATION, 32'h0000_005A, 32'hFFFF_FFFF, "INTEGRATION field");
    axi_write(REG_LOOP, 32'h0000_0A0C);
    axi_expect(REG_LOOP, 32'h0000_0A0C, 32'hFFFF_FFFF, "LOOP fields");
    for (int k = 0; k < 4; k++) begin
      axi_write(channel_reg(k, CH_NCO_FREQ), 32'hA5C3_0F00 ^ (32'h1111_1111 * k));
      axi_write(channel_reg(k, CH_GAIN), 32'hFFFF_8000 | (32'h0111 * k));
      axi_write(channel_reg(k, CH_PHASE), 32'h0000_7FFF - k);
    end
    for (int k = 0; k < 4; k++) begin
      axi_expect(channel_reg(k, CH_NCO_FREQ), 32'hA5C3_0F00 ^ (32'h1111_1111 * k), 32'hFFFF_FFFF, "NCO_FREQ");
      axi_expect(channel_reg(k, CH_GAIN), 32'h0000_8000 | (32'h0111 * k), 32'hFFFF_FFFF, "GAIN, channels apart");
      axi_expect(channel_reg(k, CH_PHASE), 32'h0000_7FFF - k, 32'hFFFF_FFFF, "PHASE, channels apart");
    end

    // address and data presented apart are taken together
    for (int stagger = -3; stagger <= 3; stagger += 2) begin
      axi_write_full(REG_CONTROL, 32'h0000_0003 + 32'(stagger + 3), resp, accept, stagger);
      if (resp !== RESP_OKAY)
        fail($sformatf("CONTROL write with valids %0d cycles apart answered %b", stagger, resp));
      axi_expect(REG_CONTROL, 32'h0000_0003 + 32'(stagger + 3), 32'hFFFF_FFFF, "CONTROL written with valids apart");
    end
    axi_write(REG_CONTROL, 32'h0000_0005);

    // read-only and unmapped addresses
    axi_write(REG_ID, 32'h0);
    axi_write(REG_SEQUENCE, 32'h1234);
    axi_write(channel_reg(0, CH_STATUS), 32'hFFFF_FFFF);
    axi_write(12'h018, 32'hFFFF_FFFF);
    axi_write(12'h0F0, 32'hFFFF_FFFF);
    axi_write(12'h7FC, 32'hFFFF_FFFF);
    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    axi_expect(REG_SEQUENCE, 0, 32'hFFFF_FFFF, "SEQUENCE after a write");
    axi_expect(12'h018, 0, 32'hFFFF_FFFF, "unmapped 0x018");
    axi_expect(12'h0F0, 0, 32'hFFFF_FFFF, "unmapped 0x0F0");
    axi_expect(12'h7FC, 0, 32'hFFFF_FFFF, "unmapped 0x7FC");
    axi_expect(12'h180, 0, 32'hFFFF_FFFF, "unmapped 0x180");
    axi_expect(REG_CONTROL, 32'h0000_0005, 32'hFFFF_FFFF, "CONTROL after unmapped writes");

    // one read and one write of a register in the same cycle
    measure_read_lag();
    write_read_together(REG_CONTROL, 32'h0000_000A, 32'h0000_0005, 32'hFFFF_FFFF, "CONTROL");
    write_read_together(REG_INTEGRATION, 32'h0000_0001, 32'h0000_005A, 32'hFFFF_FFFF, "INTEGRATION");
    write_read_together(REG_LOOP, LOOP_RESET, 32'h0000_0A0C, 32'hFFFF_FFFF, "LOOP");
    for (int k = 0; k < 4; k++) begin
      write_read_together(channel_reg(k, CH_NCO_FREQ), nco_freq[k], 32'hA5C3_0F00 ^ (32'h1111_1111 * k),
                          32'hFFFF_FFFF, "NCO_FREQ");
      write_read_together(channel_reg(k, CH_GAIN), {16'h0, gain_value[k]}, 32'h0000_8000 | (32'h0111 * k),
                          32'hFFFF_FFFF, "GAIN");
      write_read_together(channel_reg(k, CH_PHASE), {16'h0, phase_value[k]}, 32'h0000_7FFF - k,
                          32'hFFFF_FFFF, "PHASE");
    end
    axi_write(REG_CONTROL, CONTROL_RESET);
    integration_length = 1;

    // traffic and a PPS off phase 0 for the W1C bit
    core_wait(16);
    align_frame(cycle + 8);
    wait_running(4'hF);
    check_release_after_sync(4'hF);
    pps_at(align_cycle + 4 * ((cycle + 60 - align_cycle) / 4) + 2);
    wait_swap(1);
    core_wait(20);
    write_read_together(REG_STATUS, 32'h0000_0002, 32'h0000_0003, 32'h0000_0003, "STATUS W1C");
    pps_error_expected = 0;
    check_status(1, "after W1C");

    // one latch for every LO: the HI read follows the last LO
    axi_read(channel_reg(2, CH_USB_POWER_LO), low);
    axi_read(hist_reg(2, 0, 0) + 0, low);
    axi_read(channel_reg(2, CH_USB_POWER_HI), high);
    if (high[31:16] !== 16'(completed))
      fail($sformatf("HI read after a HIST_LO then a power LO: %08h, the HIST word expected", high));
    check_power(4'hF, completed);
    check_histograms(4'h4, completed);

    // every PPS ends an integration with INTEGRATION at 0
    axi_write(REG_INTEGRATION, 0);
    axi_expect(REG_INTEGRATION, 0, 32'hFFFF_FFFF, "INTEGRATION written 0");

    // LO before a swap, HI after it
    for (offset = -10; offset <= 4; offset++) begin
      number = completed;
      pps_edge = align_cycle + 4 * ((cycle + 80 - align_cycle) / 4) + (offset & 1);
      swap_cycle = swap_cycle_of(pps_edge);
      fork
        pps_at(pps_edge);
        begin
          core_wait_until(swap_cycle + offset - 3);
          axi_read_full(hist_reg(1, 0, 2), low, resp, accept);
          core_wait_until(swap_cycle + 8);
          axi_read(hist_reg(1, 0, 2) + 4, high);
        end
      join
      if (resp === RESP_OKAY) begin
        if (low !== 32'(ring_count(int'(high[31:16]), 1, 0, 2)) || (high[31:16] != number && high[31:16] != number + 1))
          fail($sformatf("LO %0d and HI %08h of a read %0d cycles from a swap are not one snapshot",
                         low, high, accept - swap_cycle));
      end
      else if (resp !== RESP_SLVERR)
        fail($sformatf("HIST_LO read answered %b", resp));
      wait_swap(number + 1);
    end

    // power LO around the capture: both words from one snapshot
    for (offset = -6; offset <= 4; offset += 2) begin
      number = completed;
      pps_edge = align_cycle + 4 * ((cycle + 80 - align_cycle) / 4);
      swap_cycle = swap_cycle_of(pps_edge);
      fork
        pps_at(pps_edge);
        begin
          core_wait_until(swap_cycle + offset - 3);
          axi_read_full(channel_reg(1, CH_USB_POWER_LO), low, resp, accept);
          core_wait_until(swap_cycle + 8);
          axi_read(channel_reg(1, CH_USB_POWER_HI), high);
        end
      join
      wait_swap(number + 1);
      core_wait(4);
      if (resp !== RESP_OKAY || ({high, low} != power_sum[1][0][number % RING] &&
                                 {high, low} != power_sum[1][0][(number + 1) % RING]))
        fail($sformatf("power read %0d cycles from a capture: %b %0d, snapshots %0d and %0d", accept - swap_cycle,
                       resp, {high, low}, power_sum[1][0][number % RING], power_sum[1][0][(number + 1) % RING]));
    end
  endtask

endmodule
