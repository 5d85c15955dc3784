diff -ru a/tb/axi_lite_master.sv b/tb/axi_lite_master.sv
--- a/tb/axi_lite_master.sv
+++ b/tb/axi_lite_master.sv
@@ -113,7 +113,8 @@
                        input  logic [31:0] data,
                        output logic [1:0]  resp,
                        output longint      accepted,
-                       input  int          stagger = 0);
+                       input  int          stagger = 0,
+                       input  logic [3:0]  strobe = 4'hF);
     int waited;
     int delay;
 
@@ -122,7 +123,7 @@
     align();
     s_axi_awaddr  = address;
     s_axi_wdata   = data;
-    s_axi_wstrb   = 4'hF;
+    s_axi_wstrb   = strobe;
     s_axi_awvalid = (stagger <= 0);
     s_axi_wvalid  = (stagger >= 0);
     repeat ((stagger < 0) ? -stagger : stagger)
@@ -156,6 +157,7 @@
     s_axi_wvalid  = 1'b0;
     s_axi_awaddr  = 12'($urandom);
     s_axi_wdata   = $urandom;
+    s_axi_wstrb   = 4'($urandom);
     s_axi_bready  = (delay == 0);
 
     // response
diff -ru a/tb/bbc_tb.sv b/tb/bbc_tb.sv
--- a/tb/bbc_tb.sv
+++ b/tb/bbc_tb.sv
@@ -1145,6 +1145,7 @@
   int          read_served;
   logic [11:0] write_address;
   logic [31:0] write_data;
+  logic [3:0]  write_strobe;
   int          write_stagger;
   logic [1:0]  write_answer;
   longint      write_accepted;
@@ -1166,9 +1167,9 @@
     write_served   = 0;
     forever begin
       wait (write_requests != write_served);
-      u_axi.write(write_address, write_data, write_answer, write_accepted, write_stagger);
+      u_axi.write(write_address, write_data, write_answer, write_accepted, write_stagger, write_strobe);
       if (write_answer === RESP_OKAY)
-        register_written(write_address, write_data, write_accepted, u_axi.last_write_done);
+        register_written(write_address, write_data, write_strobe, write_accepted, u_axi.last_write_done);
       write_served = write_requests;
     end
   end
@@ -1186,9 +1187,10 @@
   endtask
 
   task automatic axi_write_full(logic [11:0] address, logic [31:0] data, output logic [1:0] resp,
-                                output longint accept, input int stagger = 0);
+                                output longint accept, input int stagger = 0, input logic [3:0] strobe = 4'hF);
     write_address = address;
     write_data    = data;
+    write_strobe  = strobe;
     write_stagger = stagger;
     write_requests++;
     wait (write_served == write_requests);
@@ -1200,30 +1202,38 @@
     axi_write_full(address, data, resp, last_accept);
   endtask
 
-  task automatic axi_write(logic [11:0] address, logic [31:0] data);
+  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
     logic [1:0] resp;
-    axi_write_full(address, data, resp, last_accept);
+    axi_write_full(address, data, resp, last_accept, 0, strobe);
     if (resp !== RESP_OKAY)
-      fail($sformatf("AXI write of %08h to 0x%03h answered %b", data, address, resp));
+      fail($sformatf("AXI write of %08h with strobes %b to 0x%03h answered %b", data, strobe, address, resp));
   endtask
 
-  // the integration and loop model follow every write
-  function automatic void register_written(logic [11:0] address, logic [31:0] data, longint from, longint to);
+  // the integration and loop model follow every write, byte by byte
+  function automatic void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
+                                           longint from, longint to);
     int k = int'(address[6:5]);
-    if (address == REG_CONTROL) begin
+    logic [15:0] length;
+    if (address == REG_CONTROL && strobe[0]) begin
       for (int n = 0; n < 4; n++) begin
         if (!loop_enabled[n] && !data[n])
           loop_restart(n);
         loop_enabled[n] = !data[n];
       end
     end
-    if (address == REG_INTEGRATION)
-      integration_length = int'(data & 32'hFF);
-    if (address == REG_LOOP) begin
+    if (address == REG_INTEGRATION) begin
+      length = 16'(integration_length);
+      if (strobe[0])
+        length[7:0] = data[7:0];
+      if (strobe[1])
+        length[15:8] = data[15:8];
+      integration_length = int'(length);
+    end
+    if (address == REG_LOOP && strobe[0])
       loop_block_log2 = (data[4:0] < 4) ? 4 : (data[4:0] > 20) ? 20 : int'(data[4:0]);
+    if (address == REG_LOOP && strobe[1])
       loop_step_shift = int'(data[11:8]);
-    end
-    if (address[11:8] == 4'h1 && address[7] == 1'b0) begin
+    if (address[11:8] == 4'h1 && address[7] == 1'b0 && strobe[1:0] == 2'b11) begin
       if (address[4:0] == 5'(CH_GAIN))
         loop_load(k, 0, int'($signed(data[15:0])), from + LOAD_AFTER_WRITE, from + LOAD_AFTER_WRITE);
       if (address[4:0] == 5'(CH_PHASE))
@@ -1612,6 +1622,7 @@
       "pps":       run_pps();
       "tones":     run_tones();
       "axi":       run_axi();
+      "integration": run_integration();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
@@ -2346,6 +2357,11 @@
       check_histograms(4'h1 << phase, completed);
     end
     check_status(1, "after the later PPS edges");
+
+    // The design file has room for no further run, so the integration
+    // sequence follows here when +integration is given.
+    if ($test$plusargs("integration"))
+      integration_sequence();
   endtask
 
   // the free-running frame counts from the core reset release
@@ -2494,8 +2510,8 @@
     // every field, and reserved bits read 0
     axi_write(REG_CONTROL, 32'hFFFF_FFF5);
     axi_expect(REG_CONTROL, 32'h0000_0005, 32'hFFFF_FFFF, "CONTROL field");
-    axi_write(REG_INTEGRATION, 32'hFFFF_FF5A);
-    axi_expect(REG_INTEGRATION, 32'h0000_005A, 32'hFFFF_FFFF, "INTEGRATION field");
+    axi_write(REG_INTEGRATION, 32'hFFFF_A55A);
+    axi_expect(REG_INTEGRATION, 32'h0000_A55A, 32'hFFFF_FFFF, "INTEGRATION field");
     axi_write(REG_LOOP, 32'h0000_0A0C);
     axi_expect(REG_LOOP, 32'h0000_0A0C, 32'hFFFF_FFFF, "LOOP fields");
     for (int k = 0; k < 4; k++) begin
@@ -2536,7 +2552,7 @@
     // one read and one write of a register in the same cycle
     measure_read_lag();
     write_read_together(REG_CONTROL, 32'h0000_000A, 32'h0000_0005, 32'hFFFF_FFFF, "CONTROL");
-    write_read_together(REG_INTEGRATION, 32'h0000_0001, 32'h0000_005A, 32'hFFFF_FFFF, "INTEGRATION");
+    write_read_together(REG_INTEGRATION, 32'h0000_0001, 32'h0000_A55A, 32'hFFFF_FFFF, "INTEGRATION");
     write_read_together(REG_LOOP, LOOP_RESET, 32'h0000_0A0C, 32'hFFFF_FFFF, "LOOP");
     for (int k = 0; k < 4; k++) begin
       write_read_together(channel_reg(k, CH_NCO_FREQ), nco_freq[k], 32'hA5C3_0F00 ^ (32'h1111_1111 * k),
@@ -2621,4 +2637,156 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // integration
+  // --------------------------------------------------------------------------
+
+  // Test scaffolding, not a function of the design. A train puts a PPS edge
+  // every 2 core cycles, the shortest high and low times that pps_in allows,
+  // in place of one every 10^9 cycles, so that an integration of 65,535
+  // intervals fits in one run. Half of its edges fall off frame phase 0 and
+  // set STATUS.pps_phase_error, which still counts them.
+  task automatic pps_train(int count);
+    for (int n = 0; n < count; n++) begin
+      pps_rise();
+      pps_fall();
+    end
+  endtask
+
+  // SEQUENCE holds one PPS before the end and steps at it
+  task automatic integration_end(int number, int intervals_expected, string what);
+    core_wait(16);
+    axi_expect(REG_SEQUENCE, 32'(number), 32'hFFFF_FFFF,
+               $sformatf("%s, after %0d PPS intervals", what, intervals_expected - 1));
+    pps_train(1);
+    wait_swap(number + 1);
+    core_wait(8);
+    axi_expect(REG_SEQUENCE, 32'(number + 1), 32'hFFFF_FFFF,
+               $sformatf("%s, after %0d PPS intervals", what, intervals_expected));
+    check_power(4'hF, number + 1);
+  endtask
+
+  // one whole integration at a value written between integrations
+  task automatic integration_of(logic [15:0] value);
+    int    number = completed;
+    int    length = (value == 0) ? 1 : int'(value);
+    string what   = $sformatf("INTEGRATION %0d", value);
+
+    axi_write(REG_INTEGRATION, {16'hFFFF, value});
+    axi_expect(REG_INTEGRATION, {16'h0000, value}, 32'hFFFF_FFFF, what);
+    core_wait(8);
+    pps_train(length - 1);
+    integration_end(number, length, what);
+  endtask
+
+  task automatic run_integration();
+    string names [4] = '{"work0", "work1", "work2", "work3"};
+
+    start_run(names);
+    wait_running(4'hF);
+    check_release_after_sync(4'hF);
+    axi_expect(REG_INTEGRATION, INTEGRATION_RESET, 32'hFFFF_FFFF, "INTEGRATION reset value");
+    integration_sequence();
+  endtask
+
+  // Lengths from 0 to 65,535, byte strobes, and writes in mid-integration
+  // that end it at the next PPS or extend it, counted from its start. It
+  // starts between integrations on an aligned frame.
+  task automatic integration_sequence();
+    int number;
+    int first_number    = completed;
+    int failures_before = failures;
+
+    watchdog_cycles = cycle + 160000;
+    note("integration sequence starts");
+
+    // field width, reserved bits and byte strobes
+    axi_write(REG_INTEGRATION, 32'hFFFF_FFFF);
+    axi_expect(REG_INTEGRATION, 32'h0000_FFFF, 32'hFFFF_FFFF, "INTEGRATION written all ones");
+    axi_write(REG_INTEGRATION, 32'h0000_0000);
+    axi_expect(REG_INTEGRATION, 32'h0000_0000, 32'hFFFF_FFFF, "INTEGRATION written 0");
+    axi_write(REG_INTEGRATION, 32'hDEAD_BE3C, 4'b0001);
+    axi_expect(REG_INTEGRATION, 32'h0000_003C, 32'hFFFF_FFFF, "INTEGRATION byte 0 written");
+    axi_write(REG_INTEGRATION, 32'h1234_C7FF, 4'b0010);
+    axi_expect(REG_INTEGRATION, 32'h0000_C73C, 32'hFFFF_FFFF, "INTEGRATION byte 1 written");
+    axi_write(REG_INTEGRATION, 32'hFFFF_FFFF, 4'b1100);
+    axi_expect(REG_INTEGRATION, 32'h0000_C73C, 32'hFFFF_FFFF, "INTEGRATION bytes 2 and 3 written");
+    axi_write(REG_INTEGRATION, 32'hFFFF_FFFF, 4'b0000);
+    axi_expect(REG_INTEGRATION, 32'h0000_C73C, 32'hFFFF_FFFF, "INTEGRATION written with no strobe");
+    axi_write(REG_INTEGRATION, 32'hFFFF_FF00, 4'b0001);
+    axi_expect(REG_INTEGRATION, 32'h0000_C700, 32'hFFFF_FFFF, "INTEGRATION byte 0 cleared");
+    axi_write(REG_INTEGRATION, 32'hFFFF_00FF, 4'b0010);
+    axi_expect(REG_INTEGRATION, 32'h0000_0000, 32'hFFFF_FFFF, "INTEGRATION byte 1 cleared");
+
+    // whole integrations
+    integration_of(16'd1);
+    integration_of(16'd0);
+    integration_of(16'd0);
+    integration_of(16'd255);
+    integration_of(16'd256);
+    integration_of(16'd300);
+
+    // 300 again, built one byte at a time
+    number = completed;
+    axi_write(REG_INTEGRATION, 32'h0000_002C, 4'b0001);
+    axi_write(REG_INTEGRATION, 32'h0000_0100, 4'b0010);
+    axi_expect(REG_INTEGRATION, 32'd300, 32'hFFFF_FFFF, "INTEGRATION 300 by bytes");
+    core_wait(8);
+    pps_train(299);
+    integration_end(number, 300, "INTEGRATION 300 by bytes");
+
+    // lowered below the count reached: ends at the next PPS
+    number = completed;
+    axi_write(REG_INTEGRATION, 32'd600);
+    core_wait(8);
+    pps_train(400);
+    core_wait(16);
+    axi_write(REG_INTEGRATION, 32'd280);
+    core_wait(40);
+    integration_end(number, 401, "INTEGRATION lowered from 600 to 280 at 400 intervals");
+
+    // lowered to the count reached
+    number = completed;
+    axi_write(REG_INTEGRATION, 32'd600);
+    core_wait(8);
+    pps_train(350);
+    core_wait(16);
+    axi_write(REG_INTEGRATION, 32'd350);
+    core_wait(40);
+    integration_end(number, 351, "INTEGRATION lowered from 600 to 350 at 350 intervals");
+
+    // raised past the old end: counted from the start of the integration
+    number = completed;
+    axi_write(REG_INTEGRATION, 32'd260);
+    core_wait(8);
+    pps_train(200);
+    core_wait(16);
+    axi_write(REG_INTEGRATION, 32'd1000);
+    core_wait(40);
+    pps_train(799);
+    integration_end(number, 1000, "INTEGRATION raised from 260 to 1000 at 200 intervals");
+
+    // raised by its high byte alone
+    number = completed;
+    axi_write(REG_INTEGRATION, 32'h0000_0010);
+    core_wait(8);
+    pps_train(10);
+    core_wait(16);
+    axi_write(REG_INTEGRATION, 32'h0000_0100, 4'b0010);
+    core_wait(40);
+    pps_train(261);
+    integration_end(number, 272, "INTEGRATION raised from 16 to 272 by byte 1 at 10 intervals");
+
+    // the longest integration
+    integration_of(16'd65535);
+    check_histograms(4'h1, completed);
+
+    axi_write(REG_STATUS, 32'h0000_0002);
+    pps_error_expected = 0;
+    check_status(1, "after the integrations");
+    check_channel_status(4'hF, "after the integrations");
+    note($sformatf("integration sequence ends: %0d integrations checked, %0d checks failed",
+                   completed - first_number, failures - failures_before));
+  endtask
+
 endmodule
