diff --git a/rtl/probe/fcp_probe_unwrap.sv b/rtl/probe/fcp_probe_unwrap.sv
index 14ea0fe..ffa25ea 100644
--- a/rtl/probe/fcp_probe_unwrap.sv
+++ b/rtl/probe/fcp_probe_unwrap.sv
@@ -224,6 +224,37 @@ module fcp_probe_unwrap (
   assign raw = raw_phases[probe];
   assign subst = raw_substituted[probe];
 
+  // HOLD COUNTS
+
+  // A probe below the threshold from sample 2 on is held on its prediction
+  // until four samples in a row are at or above it. These flops have no
+  // reset pin: they clear while the partition is stopped, and a core reset
+  // stops it.
+  logic [3:0][1:0] holds;       // per probe, samples still to hold
+  logic            full_gain;   // sample 2 or later in the stream
+  logic [1:0]      hold;
+  logic            held;
+  logic [1:0]      hold_next;
+
+  assign hold = holds[probe];
+  assign held = |hold;
+  assign hold_next = subst ? {2{full_gain}} : (held ? hold - 2'd1 : 2'd0);
+
+  always_ff @(posedge clk) begin
+    if (flush || !running) begin
+      full_gain <= 1'b0;
+      holds <= '0;
+    end else begin
+      // sample 2 is the first launched with bit 1 set
+      if (launch && sample_number[1]) begin
+        full_gain <= 1'b1;
+      end
+      if (|stream) begin
+        holds[probe] <= hold_next;
+      end
+    end
+  end
+
   // Back from substitution, the prediction loses the step that the last
   // correction put into the extrapolation.
   assign step_back = substituted2[probe] & ~substituted1[probe] & ~restart;
@@ -253,7 +284,7 @@ module fcp_probe_unwrap (
       stage_first <= stream[0];
       stage_probe <= probe;
       stage_sample <= stream_sample;
-      stage_subst <= subst;
+      stage_subst <= subst | held;
       stage_zero <= stream_zero;
       stage_prediction <= prediction - 24'(signed'(previous));
       stage_correction <= raw - prediction[15:0] + previous;
diff --git a/rtl/top/fcp_regs.sv b/rtl/top/fcp_regs.sv
index efa5bd1..fcefc9c 100644
--- a/rtl/top/fcp_regs.sv
+++ b/rtl/top/fcp_regs.sv
@@ -75,7 +75,7 @@ module fcp_regs #(
   localparam logic [4:0] LOOP_MAX     = 5'd12;
 
   localparam logic [23:0] ID_CODE  = 24'h464350;
-  localparam logic [3:0]  REVISION = 4'd1;   // kept ties in u_revision
+  localparam logic [3:0]  REVISION = 4'd2;   // kept ties in u_revision
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
