diff -ruN a/tb/axi_lite_master.sv b/tb/axi_lite_master.sv
--- a/tb/axi_lite_master.sv
+++ b/tb/axi_lite_master.sv
@@ -37,6 +37,8 @@
   real    period;
   realtime drive_time;
   bit     backpressure;
+  bit     hold_ready;  // bready and rready held low
+  bit     readies_check_off;  // monitor's check of the readies suspended
   bit     monitor_on;
   bit     log_on;
   int     outstanding_reads;
@@ -55,6 +57,8 @@
     void'($value$plusargs("period_ns=%f", period));
     drive_time         = -1.0;
     backpressure       = 0;
+    hold_ready         = 0;
+    readies_check_off  = 0;
     monitor_on         = 0;
     log_on             = $test$plusargs("axi_log");
     outstanding_reads  = 0;
@@ -158,7 +162,7 @@
     s_axi_awaddr  = 12'($urandom);
     s_axi_wdata   = $urandom;
     s_axi_wstrb   = 4'($urandom);
-    s_axi_bready  = (delay == 0);
+    s_axi_bready  = (delay == 0) && !hold_ready;
 
     // response
     waited = 0;
@@ -180,10 +184,9 @@
         return;
       end
       drive_point();
-      if (delay > 0) begin
+      if (delay > 0)
         delay--;
-        s_axi_bready = (delay == 0);
-      end
+      s_axi_bready = (delay == 0) && !hold_ready;
     end
     drive_point();
     s_axi_bready = 1'b0;
@@ -244,7 +247,7 @@
     drive_point();
     s_axi_arvalid = 1'b0;
     s_axi_araddr  = 12'($urandom);
-    s_axi_rready  = (delay == 0);
+    s_axi_rready  = (delay == 0) && !hold_ready;
 
     // data
     waited = 0;
@@ -267,10 +270,9 @@
         return;
       end
       drive_point();
-      if (delay > 0) begin
+      if (delay > 0)
         delay--;
-        s_axi_rready = (delay == 0);
-      end
+      s_axi_rready = (delay == 0) && !hold_ready;
     end
     drive_point();
     s_axi_rready = 1'b0;
@@ -281,6 +283,45 @@
     s_axi_rready  = 1'b0;
   endtask
 
+  // A write withdrawn by a reset of the master alone: both valids fall
+  // 'offset' core periods after the edge that raises awready or wready.
+  // Address, data and strobes stay as they were, so that only the valids
+  // tell the edge ending the ready cycle from a handshake. bready is raised
+  // with the withdrawal to take any response at once, and drop_write ends
+  // the case. seen is 0 when neither ready rose.
+  task automatic write_withdrawn(input  logic [11:0] address,
+                                 input  logic [31:0] data,
+                                 input  logic [3:0]  strobe,
+                                 input  real         offset,
+                                 output bit          seen);
+    seen = 1'b0;
+    align();
+    s_axi_awaddr  = address;
+    s_axi_wdata   = data;
+    s_axi_wstrb   = strobe;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid  = 1'b1;
+    for (int waited = 0; waited < TIMEOUT_CYCLES && !seen; waited++) begin
+      @(posedge cfg_clk);
+      #(offset * period);
+      seen = s_axi_awready || s_axi_wready;
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    s_axi_bready  = 1'b1;
+  endtask
+
+  // A master reset with the slave withdraws every valid and ready at once,
+  // wherever its transfers stand. The transfers end at their next sample
+  // point, which sees the abort.
+  function automatic void reset_bus();
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    s_axi_bready  = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_rready  = 1'b0;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Protocol monitor
   // --------------------------------------------------------------------------
@@ -349,18 +390,22 @@
       fail($sformatf("AXI read response code %b", s_axi_rresp));
     if (s_axi_bvalid && (s_axi_bresp == 2'b01 || s_axi_bresp == 2'b11))
       fail($sformatf("AXI write response code %b", s_axi_bresp));
-    if ((s_axi_awready || s_axi_wready) && !(s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready))
+    // Off while a write is withdrawn in its ready cycle, which leaves the
+    // readies high without the valids. The case checks the readies itself.
+    if (!readies_check_off && (s_axi_awready || s_axi_wready) &&
+        !(s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready))
       fail($sformatf("AXI awready %b and wready %b with awvalid %b and wvalid %b", s_axi_awready, s_axi_wready,
                      s_axi_awvalid, s_axi_wvalid));
 
-    // handshakes at the coming edge
+    // Handshakes at the coming edge. A response with none outstanding fails
+    // above and leaves its count at 0, so that it is reported once.
     if (s_axi_arvalid && s_axi_arready)
       outstanding_reads++;
-    if (s_axi_rvalid && s_axi_rready)
+    if (s_axi_rvalid && s_axi_rready && outstanding_reads > 0)
       outstanding_reads--;
     if (s_axi_awvalid && s_axi_awready)
       outstanding_writes++;
-    if (s_axi_bvalid && s_axi_bready)
+    if (s_axi_bvalid && s_axi_bready && outstanding_writes > 0)
       outstanding_writes--;
     if (outstanding_reads > 1 || outstanding_writes > 1)
       fail("AXI slave accepted a second request with one outstanding");
diff -ruN a/tb/bbc_tb.sv b/tb/bbc_tb.sv
--- a/tb/bbc_tb.sv
+++ b/tb/bbc_tb.sv
@@ -401,16 +401,22 @@
   longint core_reset_from;
   longint core_reset_to;
 
+  // A simulated asynchronous clear acts on the falling edge of its pin, which
+  // a pin held low from time 0 never gives. The core and cfg reset pins
+  // therefore start high and fall at 0.1 ns, before the first clock edge.
   initial begin
     pps_in          = 1'b0;
-    core_rst_n      = 1'b0;
-    cfg_rst_n       = 1'b0;
+    core_rst_n      = 1'b1;
+    cfg_rst_n       = 1'b1;
     axi_abort       = 1'b1;
     axi_settling    = 1'b0;
     axi_expect_idle = 1'b0;
     scan_en         = 1'b0;
     test_mode       = 1'b0;
     scan_in         = '0;
+    #0.1;
+    core_rst_n      = 1'b0;
+    cfg_rst_n       = 1'b0;
   end
 
   // The port register samples pps_in at the edge after the drive point, so
@@ -487,9 +493,9 @@
     adc_rst_n[k] = 1'b1;
   endtask
 
-  // cfg reset: the synchronizer holds the slave in reset at the third and
-  // fourth cfg edges after the assertion, so its ports are idle after them.
-  // Until then the slave may still finish what it had accepted. With
+  // cfg reset falling at a drive point. This check expects idle ports from
+  // the third cfg edge after the assertion to past the release, and
+  // cfg_reset_placed expects reset values from the first edge. With
   // first_read set, a read of CONTROL is presented in the release cycle.
   logic [31:0] first_read_data;
   logic [1:0]  first_read_resp;
@@ -535,6 +541,54 @@
     join
   endtask
 
+  // --------------------------------------------------------------------------
+  // Reset values while a reset pin is low
+  // --------------------------------------------------------------------------
+
+  // Every output takes its reset value at the first edge of its domain after
+  // the pin falls and keeps it while the pin is low. Each cycle whose edge
+  // finds the pin low is sampled where the bench reads that domain's
+  // outputs, and the first cycle that fails is reported.
+
+  function automatic bit axi_outputs_reset();
+    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_bvalid === 1'b0 && s_axi_bresp === 2'b00 &&
+           s_axi_arready === 1'b0 && s_axi_rvalid === 1'b0 && s_axi_rresp === 2'b00 && s_axi_rdata === 32'h0;
+  endfunction
+
+  function automatic string axi_outputs();
+    return $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %08h",
+                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
+                     s_axi_rresp, s_axi_rdata);
+  endfunction
+
+  task automatic check_cfg_reset_values(string what);
+    for (int number = 0; ; number++) begin
+      @(posedge cfg_clk);
+      if (cfg_rst_n)
+        return;
+      #(1.75 * period);
+      if (!axi_outputs_reset()) begin
+        fail($sformatf("%s: cfg cycle E+%0d, E the first edge after the fall, shows %s, all 0 expected", what, number,
+                       axi_outputs()));
+        return;
+      end
+    end
+  endtask
+
+  task automatic check_core_reset_values(string what);
+    for (int number = 0; ; number++) begin
+      @(posedge core_clk);
+      if (core_rst_n)
+        return;
+      #(0.5 * period);
+      if (out_valid !== 1'b0 || out_data !== '0) begin
+        fail($sformatf("%s: core cycle E+%0d (cycle %0d), E the first edge after the fall, shows out_valid %b out_data %032h",
+                       what, number, cycle, out_valid, out_data));
+        return;
+      end
+    end
+  endtask
+
   // ==========================================================================
   // Output monitor
   // ==========================================================================
@@ -1288,6 +1342,15 @@
     $finish;
   endtask
 
+  // The outputs show their reset values from the first edge of each domain,
+  // counted from time 0, before the run calls power_up.
+  initial begin
+    fork
+      check_core_reset_values("power-up");
+      check_cfg_reset_values("power-up");
+    join
+  end
+
   // Every domain starts in reset at its minimum length, all together, from
   // whatever state the simulator gives.
   task automatic power_up();
@@ -1740,10 +1803,36 @@
   // reset_core
   // --------------------------------------------------------------------------
 
+  // Core reset at its minimum length, with core_rst_n falling 0.2 core
+  // periods before the edge into the given frame phase while the beats run.
+  // out_valid and out_data must be 0 from the cycle after that edge while
+  // the pin is low.
+  task automatic core_reset_in_frame_phase(int phase);
+    string what = $sformatf("core_rst_n falling before frame phase %0d", phase);
+
+    for (int k = 0; k < 4; k++)
+      if (!frame_aligned || !lane_running(k))
+        fail($sformatf("%s: channel %0d not running before the reset", what, k));
+    while ((cycle - align_cycle) % 4 != phase)
+      core_step();
+    #(0.55 * period);
+    core_rst_n = 1'b0;
+    core_reset_begin(cycle);
+    fork
+      begin
+        #(CORE_RESET_CYCLES * period);
+        core_rst_n = 1'b1;
+        core_reset_end(cycle);
+      end
+      check_core_reset_values(what);
+    join
+  endtask
+
   // Core resets at the minimum length while a GAIN write or a HIST read
   // crosses between the clocks, at each core cycle of that transfer, with
   // the release at every FIFO phase. Then accesses in the first cfg cycle
-  // after the release, and one long reset with reads while it lasts.
+  // after the release, resets falling into each frame phase, and one long
+  // reset with reads while it lasts.
   task automatic run_reset_core();
     string names [4] = '{"work0", "work1", "work2", "work3"};
     logic [1:0]  write_resp;
@@ -1814,6 +1903,12 @@
       realign();
     end
 
+    // outputs from the first edge of a reset in each frame phase
+    for (int phase = 0; phase < 4; phase++) begin
+      core_reset_in_frame_phase(phase);
+      realign();
+    end
+
     // long reset with reads while it lasts
     core_step();
     core_rst_n = 1'b0;
@@ -1846,10 +1941,223 @@
   // reset_cfg
   // --------------------------------------------------------------------------
 
+  // cycles in which a cfg reset is placed
+  typedef enum int {
+    FALL_RESPONSES,    // bvalid and rvalid waiting for their readies
+    FALL_WRITE_READY,  // awready and wready high with both valids
+    FALL_READ_READY    // arready high with arvalid
+  } fall_point_t;
+
+  bit watch_bvalid;
+  bit watch_rvalid;
+
+  function automatic bit fall_point_seen(fall_point_t point);
+    case (point)
+      FALL_RESPONSES:   return s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1;
+      FALL_WRITE_READY: return s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
+      FALL_READ_READY:  return s_axi_arvalid && s_axi_arready === 1'b1;
+      default:          return 1'b0;
+    endcase
+  endfunction
+
+  // A cfg reset also sets INTEGRATION to 1, so each case starts clear of the
+  // PPS edges.
+  task automatic keep_clear_of_pps();
+    while ((pps_next - cycle) % pps_interval < 150 || (pps_next - cycle) % pps_interval > pps_interval - 100)
+      core_step();
+  endtask
+
+  // A cfg reset placed inside a chosen cfg cycle: cfg_rst_n falls 'offset'
+  // core periods after the cycle's edge, once the outputs that the point
+  // names are high at that time. The master is reset with the slave and
+  // withdraws its valids and readies with the fall, so the next edge is no
+  // handshake. Every AXI output must be 0 from the first edge after the fall
+  // while the pin is low. The pin is low for the minimum length and the
+  // release is that of cfg_reset_pulse.
+  task automatic cfg_reset_placed(string what, fall_point_t point, real offset);
+    bit seen = 1'b0;
+    for (int n = 0; n < 40 && !seen; n++) begin
+      @(posedge cfg_clk);
+      #(offset * period);
+      seen = fall_point_seen(point);
+    end
+    if (!seen)
+      fail($sformatf("%s: the cycle for the fall of cfg_rst_n never came (%s)", what, axi_outputs()));
+
+    cfg_rst_n    = 1'b0;
+    axi_abort    = 1'b1;
+    axi_settling = 1'b1;
+    u_axi.reset_bus();
+    cfg_registers_reset();
+    settle_channel(2, 100000);
+    fork
+      begin
+        #(2.0 * period * CFG_RESET_CYCLES);
+        cfg_rst_n = 1'b1;
+        axi_abort = 1'b0;
+      end
+      check_cfg_reset_values(what);
+    join
+    @(posedge cfg_clk);
+    #(1.8 * period);
+    axi_settling     = 1'b0;
+    u_axi.hold_ready = 1'b0;
+  endtask
+
+  // No B or R response from the fall of cfg_rst_n while its flag is set
+  task automatic watch_responses(string what);
+    wait (!cfg_rst_n);
+    while (watch_bvalid || watch_rvalid) begin
+      @(posedge cfg_clk);
+      #(1.75 * period);
+      if (watch_bvalid && s_axi_bvalid !== 1'b0) begin
+        fail($sformatf("%s: bvalid in cycle %0d with no write handshake since cfg_rst_n fell", what, cycle));
+        watch_bvalid = 1'b0;
+      end
+      if (watch_rvalid && s_axi_rvalid !== 1'b0) begin
+        fail($sformatf("%s: rvalid in cycle %0d with no read handshake since cfg_rst_n fell", what, cycle));
+        watch_rvalid = 1'b0;
+      end
+    end
+  endtask
+
+  // a read and a write answered, their responses held by the master
+  task automatic cfg_reset_responses_waiting();
+    string       what = "cfg_rst_n falling with bvalid and rvalid waiting";
+    logic [31:0] data;
+    logic [1:0]  read_resp;
+    logic [1:0]  write_resp;
+    longint      read_accept;
+    longint      write_accept;
+
+    keep_clear_of_pps();
+    u_axi.hold_ready = 1'b1;
+    watch_bvalid     = 1'b1;
+    watch_rvalid     = 1'b1;
+    fork
+      axi_read_full(REG_ID, data, read_resp, read_accept);
+      axi_write_full(REG_CONTROL, CONTROL_RESET, write_resp, write_accept);
+      watch_responses(what);
+      begin
+        cfg_reset_placed(what, FALL_RESPONSES, 1.78);
+        repeat (8)
+          cfg_step();
+        watch_bvalid = 1'b0;
+        watch_rvalid = 1'b0;
+      end
+    join
+    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ", ID after it"});
+  endtask
+
+  // A read withdrawn at the fall, with arready high. It is presented a cfg
+  // cycle late, so that the first cycle watched for the fall is its cycle.
+  task automatic cfg_reset_read_ready();
+    string       what = "cfg_rst_n falling with arready and arvalid high";
+    logic [31:0] data;
+    logic [1:0]  read_resp;
+    longint      read_accept;
+
+    keep_clear_of_pps();
+    u_axi.hold_ready = 1'b1;
+    watch_bvalid     = 1'b0;
+    watch_rvalid     = 1'b1;
+    fork
+      axi_read_full(REG_ID, data, read_resp, read_accept, 1'b0, 1);
+      watch_responses(what);
+      begin
+        cfg_reset_placed(what, FALL_READ_READY, 1.78);
+        repeat (8)
+          cfg_step();
+        watch_rvalid = 1'b0;
+      end
+    join
+    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ", ID after it"});
+  endtask
+
+  // A GAIN write withdrawn at the fall, with awready and wready high, does
+  // not load and is not answered.
+  task automatic cfg_reset_gain_write(int k, real offset);
+    string       what = $sformatf("GAIN write of channel %0d, cfg_rst_n falling %0.2f core periods into its ready cycle",
+                                  k, offset);
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [15:0] word;
+    logic [1:0]  write_resp;
+    longint      write_accept;
+
+    keep_clear_of_pps();
+    axi_read(channel_reg(k, CH_GAIN), previous);
+    word = previous[15:0] ^ 16'h5A5A;
+    u_axi.hold_ready = 1'b1;
+    watch_bvalid     = 1'b1;
+    watch_rvalid     = 1'b0;
+    fork
+      axi_write_full(channel_reg(k, CH_GAIN), {16'h0, word}, write_resp, write_accept);
+      watch_responses(what);
+      begin
+        cfg_reset_placed(what, FALL_WRITE_READY, offset);
+        axi_read(channel_reg(k, CH_GAIN), data);
+        if (data !== previous)
+          fail($sformatf("%s: GAIN reads %08h after it, %08h before, %04h withdrawn", what, data, previous, word));
+        repeat (4)
+          cfg_step();
+        watch_bvalid = 1'b0;
+      end
+    join
+
+    // old value back for the channel checks that follow
+    if (data !== previous)
+      axi_write(channel_reg(k, CH_GAIN), previous);
+  endtask
+
+  // an off-time PPS edge sets STATUS.pps_phase_error
+  task automatic set_phase_error();
+    logic [31:0] status;
+    keep_clear_of_pps();
+    pps_at(align_cycle + 4 * ((cycle + 40 - align_cycle) / 4) + 2);
+    core_wait(30);
+    axi_read(REG_STATUS, status);
+    if (status[1] !== 1'b1)
+      fail("STATUS.pps_phase_error not set by a PPS edge on frame phase 2");
+  endtask
+
+  // A W1C write of STATUS.pps_phase_error withdrawn at the fall, with
+  // awready and wready high, leaves the bit set and is not answered.
+  task automatic cfg_reset_status_write(real offset);
+    string       what = $sformatf("STATUS W1C write, cfg_rst_n falling %0.2f core periods into its ready cycle",
+                                  offset);
+    logic [31:0] status;
+    logic [1:0]  write_resp;
+    longint      write_accept;
+
+    axi_read(REG_STATUS, status);
+    if (status[1] !== 1'b1)
+      set_phase_error();
+    keep_clear_of_pps();
+    u_axi.hold_ready = 1'b1;
+    watch_bvalid     = 1'b1;
+    watch_rvalid     = 1'b0;
+    fork
+      axi_write_full(REG_STATUS, 32'h0000_0002, write_resp, write_accept);
+      watch_responses(what);
+      begin
+        cfg_reset_placed(what, FALL_WRITE_READY, offset);
+        axi_read(REG_STATUS, status);
+        if (status[1] !== 1'b1)
+          fail($sformatf("%s: STATUS %08h after it, pps_phase_error cleared", what, status));
+        repeat (4)
+          cfg_step();
+        watch_bvalid = 1'b0;
+      end
+    join
+  endtask
+
   // cfg resets in mid-traffic while a GAIN write crosses, at each cfg cycle
   // of the transfer. Channel 3 (NCO at 0) must run on bit-exact through every
   // reset, channel 2 (NCO at half the sample rate) must come back to the
   // same alignment once its NCO runs again, channel 1 has its loop running.
+  // Then cfg resets against waiting responses, raised readies and writes
+  // withdrawn in their ready cycle, and a read held through a reset.
   task automatic run_reset_cfg();
     string names [4] = '{"work0", "work1", "work2", "work3"};
     logic [1:0]  write_resp;
@@ -1930,6 +2238,23 @@
                        candidates[2][0] / PERIOD_BEATS, lock_d));
     end
 
+    // cfg resets placed against the ready and valid outputs
+    cfg_reset_responses_waiting();
+    cfg_reset_read_ready();
+    cfg_reset_gain_write(0, 1.78);
+    for (int k = 0; k < 3; k++)
+      cfg_reset_gain_write(k, 0.7);
+    set_phase_error();
+    cfg_reset_status_write(0.7);
+    cfg_reset_status_write(1.78);
+    keep_clear_of_pps();
+    axi_write(REG_STATUS, 32'h0000_0002);
+    pps_error_expected = 0;
+    axi_read(REG_STATUS, data);
+    if (data[1] !== 1'b0)
+      fail("STATUS.pps_phase_error not cleared by a W1C write after the withdrawn ones");
+    keep_clear_of_pps();
+
     // a read presented while the slave is in reset waits through it
     cfg_step();
     settle_channel(2, 100000);
@@ -2472,6 +2797,82 @@
     note($sformatf("a read with a write is presented %0d cfg cycles later to be accepted with it", read_lag_cycles));
   endtask
 
+  // A write whose valids the master withdraws, as its own reset alone does,
+  // 0.7 core periods into the cycle in which awready and wready are high. The
+  // write has no effect and no response: the readies fall after that cycle
+  // and bvalid stays low for WITHDRAWN_WATCH_CYCLES cfg cycles, with bready
+  // high. The monitor's check that the readies stand only with both valids
+  // is off for the case, because the withdrawal breaks it on purpose.
+  localparam int WITHDRAWN_WATCH_CYCLES = 4;
+
+  task automatic write_withdrawn(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, string what);
+    bit seen;
+    bit readies_failed  = 1'b0;
+    bit response_failed = 1'b0;
+
+    u_axi.readies_check_off = 1'b1;
+    u_axi.write_withdrawn(address, data, strobe, 0.7, seen);
+    if (!seen)
+      fail($sformatf("%s: awready and wready never rose", what));
+    else if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
+      fail($sformatf("%s: awready %b and wready %b in the ready cycle, both 1 expected", what, s_axi_awready,
+                     s_axi_wready));
+
+    for (int number = 1; number <= WITHDRAWN_WATCH_CYCLES; number++) begin
+      @(posedge cfg_clk);
+      #(1.75 * period);
+      if (!readies_failed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)) begin
+        fail($sformatf("%s: awready %b and wready %b in cfg cycle %0d after the ready cycle", what, s_axi_awready,
+                       s_axi_wready, number));
+        readies_failed = 1'b1;
+      end
+      if (!response_failed && s_axi_bvalid !== 1'b0) begin
+        fail($sformatf("%s: bvalid %b with bresp %b in cfg cycle %0d after the ready cycle, no response expected",
+                       what, s_axi_bvalid, s_axi_bresp, number));
+        response_failed = 1'b1;
+      end
+    end
+    cfg_step();
+    u_axi.drop_write();
+    u_axi.readies_check_off = 1'b0;
+  endtask
+
+  // GAIN keeps its value through a withdrawn write with both low strobes set,
+  // then a normal write of the same word loads and the old value goes back.
+  task automatic gain_write_withdrawn(int k);
+    string       what = $sformatf("GAIN write of channel %0d withdrawn in its ready cycle", k);
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [15:0] word;
+
+    axi_read(channel_reg(k, CH_GAIN), previous);
+    word = previous[15:0] ^ 16'h5A5A;
+    write_withdrawn(channel_reg(k, CH_GAIN), {16'h0, word}, 4'h3, what);
+    axi_read(channel_reg(k, CH_GAIN), data);
+    if (data !== previous)
+      fail($sformatf("%s: GAIN reads %08h after it, %08h before, %04h withdrawn", what, data, previous, word));
+
+    axi_write(channel_reg(k, CH_GAIN), {16'h0, word}, 4'h3);
+    axi_expect(channel_reg(k, CH_GAIN), {16'h0, word}, 32'hFFFF_FFFF, {what, ", then written"});
+    axi_write(channel_reg(k, CH_GAIN), previous);
+    axi_expect(channel_reg(k, CH_GAIN), previous, 32'hFFFF_FFFF, {what, ", then restored"});
+  endtask
+
+  // STATUS.pps_phase_error, set before, stays set through a withdrawn W1C
+  // write. The normal W1C write that clears it follows in the run.
+  task automatic status_write_withdrawn();
+    string       what = "STATUS W1C write withdrawn in its ready cycle";
+    logic [31:0] status;
+
+    axi_read(REG_STATUS, status);
+    if (status[1] !== 1'b1)
+      fail($sformatf("%s: STATUS %08h before it, pps_phase_error not set", what, status));
+    write_withdrawn(REG_STATUS, 32'h0000_0002, 4'hF, what);
+    axi_read(REG_STATUS, status);
+    if (status[1] !== 1'b1)
+      fail($sformatf("%s: STATUS %08h after it, pps_phase_error cleared", what, status));
+  endtask
+
   task automatic run_axi();
     string names [4] = '{"work0", "work1", "work2", "work3"};
     logic [31:0] data;
@@ -2562,6 +2963,9 @@
       write_read_together(channel_reg(k, CH_PHASE), {16'h0, phase_value[k]}, 32'h0000_7FFF - k,
                           32'hFFFF_FFFF, "PHASE");
     end
+
+    // a write withdrawn in its ready cycle, with no reset
+    gain_write_withdrawn(1);
     axi_write(REG_CONTROL, CONTROL_RESET);
     integration_length = 1;
 
@@ -2573,6 +2977,7 @@
     pps_at(align_cycle + 4 * ((cycle + 60 - align_cycle) / 4) + 2);
     wait_swap(1);
     core_wait(20);
+    status_write_withdrawn();
     write_read_together(REG_STATUS, 32'h0000_0002, 32'h0000_0003, 32'h0000_0003, "STATUS W1C");
     pps_error_expected = 0;
     check_status(1, "after W1C");
