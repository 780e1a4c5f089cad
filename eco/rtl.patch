diff --git a/rtl/bmc_regs.sv b/rtl/bmc_regs.sv
index 5c5a51a..28b4cb8 100644
--- a/rtl/bmc_regs.sv
+++ b/rtl/bmc_regs.sv
@@ -43,7 +43,7 @@ module bmc_regs (
   // Register file
   // ============================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h424D_4301;
+  localparam logic [31:0] ID_VALUE = 32'h424D_4302;
 
   logic        freeze;
   logic [3:0]  step;
diff --git a/rtl/bmc_updater.sv b/rtl/bmc_updater.sv
index 3ecbb46..5f46204 100644
--- a/rtl/bmc_updater.sv
+++ b/rtl/bmc_updater.sv
@@ -434,6 +434,8 @@ module bmc_updater #(
   logic [6:0] stream_pair;
   logic [1:0] stream_region;
   logic [15:0] region_delay;
+  logic [2:0]  region_held;
+  logic        delay_held;
 
   assign stream_coef   = busy & (phase == 2'd1) & (pair >= 7'd3) & (pair <= 7'd98);
   assign stream_delay  = busy & (phase == 2'd1) & (pair >= 7'd111);
@@ -443,10 +445,13 @@ module bmc_updater #(
   always_comb begin
     if (stream_region == 2'd0) begin
       region_delay = region0_delay;
+      delay_held   = region_held[0];
     end else if (stream_region == 2'd1) begin
       region_delay = region1_delay;
+      delay_held   = region_held[1];
     end else begin
       region_delay = cordic_delay;
+      delay_held   = region_held[2];
     end
   end
 
@@ -458,13 +463,32 @@ module bmc_updater #(
     end
   end
 
+  // Held flags of the regions
+  // A region's flag is cleared by the first of its coefficient words sent
+  // without the held bit. It is read from the word on the port, so that the
+  // flags take their inputs from registers only, and the flags run on the
+  // free clock with the core reset, as the spare flops that carry them do.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      region_held <= 3'd0;
+    end else begin
+      for (int r = 0; r < 3; r++) begin
+        if (coef_epoch) begin
+          region_held[r] <= 1'b1;
+        end else if (coef_valid && !coef_data[47] && coef_data[46:45] == 2'(r) && !coef_data[39]) begin
+          region_held[r] <= 1'b0;
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk_update or negedge rst_n) begin
     if (!rst_n) begin
       coef_data <= 48'd0;
     end else if (stream_coef) begin
       coef_data <= {1'b0, stream_pair, held_stream, epoch_number, new_real, new_imaginary};
     end else if (stream_delay) begin
-      coef_data <= {1'b1, 5'd0, stream_region, 1'b0, epoch_number, region_delay, 16'd0};
+      coef_data <= {1'b1, 5'd0, stream_region, delay_held, epoch_number, region_delay, 16'd0};
     end
   end
 
