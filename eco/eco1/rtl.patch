diff -ru a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -50,7 +50,7 @@
   input  logic             read_error,
 
   output logic [3:0]       loop_freeze,
-  output logic [7:0]       integration_length,
+  output logic [15:0]      integration_length,
   output logic [4:0]       block_log2,
   output logic [3:0]       step_shift,
   output logic [3:0][31:0] nco_freq
@@ -175,7 +175,7 @@
       s_axi_bvalid        <= 1'b0;
       s_axi_bresp         <= OKAY;
       loop_freeze         <= 4'hF;
-      integration_length  <= 8'd1;
+      integration_length  <= 16'd1;
       block_log2          <= 5'd10;
       step_shift          <= 4'd4;
       nco_word[0]         <= '0;
@@ -189,9 +189,12 @@
         REG_CONTROL:
           if (s_axi_wstrb[0])
             loop_freeze <= s_axi_wdata[3:0];
-        REG_INTEGRATION:
+        REG_INTEGRATION: begin
           if (s_axi_wstrb[0])
-            integration_length <= s_axi_wdata[7:0];
+            integration_length[7:0] <= s_axi_wdata[7:0];
+          if (s_axi_wstrb[1])
+            integration_length[15:8] <= s_axi_wdata[15:8];
+        end
         REG_LOOP: begin
           if (s_axi_wstrb[0])
             block_log2 <= loop_k;
@@ -267,7 +270,7 @@
       REG_ID:          read_value = ID_VALUE;
       REG_CONTROL:     read_value = {28'd0, loop_freeze};
       REG_STATUS:      read_value = {23'd0, core_in_reset, channel_hold, 2'd0, phase_error, frame_aligned};
-      REG_INTEGRATION: read_value = {24'd0, integration_length};
+      REG_INTEGRATION: read_value = {16'd0, integration_length};
       REG_SEQUENCE:    read_value = {16'd0, sequence_count};
       REG_LOOP:        read_value = {20'd0, step_shift, 3'd0, block_log2};
       REG_NCO_FREQ:    read_value = nco_word[read_block];
diff -ru a/rtl/top/bbc_top.sv b/rtl/top/bbc_top.sv
--- a/rtl/top/bbc_top.sv
+++ b/rtl/top/bbc_top.sv
@@ -143,7 +143,7 @@
   logic        integration_done;
   logic        phase_error;
   logic        clear_phase_error;
-  logic [7:0]  integration_length;
+  logic [15:0] integration_length;
 
   pps_frame u_pps_frame (
     .clk                (core_clock),
diff -ru a/rtl/top/pps_frame.sv b/rtl/top/pps_frame.sv
--- a/rtl/top/pps_frame.sv
+++ b/rtl/top/pps_frame.sv
@@ -6,7 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        pps_in,
-  input  logic [7:0]  integration_length,
+  input  logic [15:0] integration_length,
   input  logic        clear_phase_error,
   output logic [1:0]  frame_phase,
   output logic [1:0]  beat_slot,
@@ -79,30 +79,30 @@
   // Integration count and swap
   // --------------------------------------------------------------------------
 
-  logic       aligned_edge;
-  logic [7:0] pps_count;
-  logic [7:0] target;
-  logic       end_request;
-  logic       pending;
-  logic       pending_next;
+  logic        aligned_edge;
+  logic [15:0] pps_count;
+  logic [15:0] target;
+  logic        end_request;
+  logic        pending;
+  logic        pending_next;
 
   assign aligned_edge = frame_aligned & pps_edge;
-  assign target       = (integration_length == 8'd0) ? 8'd1 : integration_length;
-  assign end_request  = aligned_edge & ({1'b0, pps_count} + 9'd1 >= {1'b0, target});
+  assign target       = (integration_length == 16'd0) ? 16'd1 : integration_length;
+  assign end_request  = aligned_edge & ({1'b0, pps_count} + 17'd1 >= {1'b0, target});
   assign pending_next = end_request | (pending & ~swap);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pps_count        <= 8'd0;
+      pps_count        <= 16'd0;
       pending          <= 1'b0;
       swap             <= 1'b0;
       sequence_count   <= 16'd0;
       integration_done <= 1'b0;
     end else begin
       if (align_now || end_request)
-        pps_count <= 8'd0;
+        pps_count <= 16'd0;
       else if (aligned_edge)
-        pps_count <= pps_count + 8'd1;
+        pps_count <= pps_count + 16'd1;
       pending <= pending_next;
       swap    <= capture_next & pending_next;
       if (swap) begin
