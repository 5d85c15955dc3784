diff -ruN a/rtl/common/reset_sync_async.sv b/rtl/common/reset_sync_async.sv
--- a/rtl/common/reset_sync_async.sv
+++ b/rtl/common/reset_sync_async.sv
@@ -0,0 +1,33 @@
+// ============================================================================
+// reset_sync_async.sv : reset synchronizer with asynchronous assertion,
+//                       held inactive in test mode
+// ============================================================================
+
+// The pin clears both stages at once, so rst_n_out falls with it; its release
+// passes the two stages, so rst_n_out rises at the second clock edge after
+// the pin rises. The kit's scan flops have no asynchronous clear, so these
+// stages stay out of the scan chains.
+
+module reset_sync_async (
+  input  logic clk,
+  input  logic rst_n_in,
+  input  logic test_mode,
+  output logic rst_n_out
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= rst_n_in;
+      stage2 <= stage1;
+    end
+  end
+
+  assign rst_n_out = stage2 | test_mode;
+
+endmodule
diff -ruN a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -122,10 +122,14 @@
 
   // AW and W are taken together: ready rises for one cycle after both valids
   // are seen, because a ready formed from the valids would be a port-to-port
-  // path.
+  // path. A write takes effect only at a handshake edge (write_fire), with
+  // both valids still high; the readies fall after their cycle either way,
+  // so a write whose valids the master withdrew (only at its reset) is
+  // dropped, with no response.
   logic [3:0]  write_register;
   logic [1:0]  write_block;
   logic        write_ready;
+  logic        write_fire;
   logic        write_busy;
   logic        write_is_gain;
   logic        write_to_core;
@@ -141,6 +145,7 @@
 
   assign s_axi_awready = write_ready;
   assign s_axi_wready  = write_ready;
+  assign write_fire    = write_ready & s_axi_awvalid & s_axi_wvalid;
 
   // LOOP.K is clamped to its legal range when written
   always_comb begin
@@ -167,8 +172,14 @@
   end
 
   always_ff @(posedge clk) begin
+    if (!rst_n || write_ready)
+      write_ready <= 1'b0;
+    else if (!write_busy && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid)
+      write_ready <= 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
-      write_ready         <= 1'b0;
       write_busy          <= 1'b0;
       write_load_pending  <= 1'b0;
       write_toggle        <= 1'b0;
@@ -182,9 +193,7 @@
       nco_word[1]         <= '0;
       nco_word[2]         <= '0;
       nco_word[3]         <= '0;
-    end else if (write_ready) begin
-      write_ready <= 1'b0;
-
+    end else if (write_fire) begin
       case (write_register)
         REG_CONTROL:
           if (s_axi_wstrb[0])
@@ -227,14 +236,12 @@
     end else if (s_axi_bvalid) begin
       if (s_axi_bready)
         s_axi_bvalid <= 1'b0;
-    end else if (s_axi_awvalid && s_axi_wvalid) begin
-      write_ready <= 1'b1;
     end
   end
 
   // request held for the core until the next accepted write
   always_ff @(posedge clk) begin
-    if (write_ready) begin
+    if (write_fire) begin
       write_channel <= write_block;
       write_value   <= s_axi_wdata[15:0];
       if (write_register == REG_GAIN)
diff -ruN a/rtl/top/bbc_top.sv b/rtl/top/bbc_top.sv
--- a/rtl/top/bbc_top.sv
+++ b/rtl/top/bbc_top.sv
@@ -110,19 +110,26 @@
   logic core_reset_n;
   logic cfg_reset_n;
 
-  reset_sync u_core_reset_sync (
+  // Each reset pin clears its synchronizer at once and is released through
+  // it, so the domain's logic, which resets synchronously, takes the reset
+  // at the first edge after the pin falls and leaves it as before.
+  reset_sync_async u_core_reset_sync (
     .clk       (core_clock),
     .rst_n_in  (core_rst_n),
     .test_mode (test_mode),
     .rst_n_out (core_reset_sync_n)
   );
 
-  // one registered copy serves the top and all partitions
-  always_ff @(posedge core_clock) begin
-    core_reset_n <= core_reset_sync_n;
+  // one registered copy serves the top and all partitions; the pin clears
+  // it at once as well
+  always_ff @(posedge core_clock or negedge core_rst_n) begin
+    if (!core_rst_n)
+      core_reset_n <= 1'b0;
+    else
+      core_reset_n <= core_reset_sync_n;
   end
 
-  reset_sync u_cfg_reset_sync (
+  reset_sync_async u_cfg_reset_sync (
     .clk       (cfg_clock),
     .rst_n_in  (cfg_rst_n),
     .test_mode (test_mode),
