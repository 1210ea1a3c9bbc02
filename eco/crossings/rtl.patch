diff -ruN a/rtl/probe/fcp_probe_ring.sv b/rtl/probe/fcp_probe_ring.sv
--- a/rtl/probe/fcp_probe_ring.sv
+++ b/rtl/probe/fcp_probe_ring.sv
@@ -52,7 +52,6 @@
       write_ready <= 1'b0;
       write_pointer <= 9'd0;
       write_gray <= 9'd0;
-      start_address <= 8'd0;
       start_toggle <= 1'b0;
     end else begin
       write_ready <= 1'b1;
@@ -61,12 +60,19 @@
         write_gray <= write_next ^ (write_next >> 1);
       end
       if (write_enable && adc_start) begin
-        start_address <= write_pointer[7:0];
         start_toggle <= ~start_toggle;
       end
     end
   end
 
+  // The start address has no reset: the toggle alone qualifies it, and a
+  // clear of the write side could meet the core side's copy.
+  always_ff @(posedge clk_adc) begin
+    if (write_enable && adc_start) begin
+      start_address <= write_pointer[7:0];
+    end
+  end
+
   // MEMORY
 
   logic        read_issue;
diff -ruN a/rtl/top/fcp_apb_bridge.sv b/rtl/top/fcp_apb_bridge.sv
--- a/rtl/top/fcp_apb_bridge.sv
+++ b/rtl/top/fcp_apb_bridge.sv
@@ -79,9 +79,6 @@
     if (!rst_apb_n) begin
       bus_state       <= BUS_WAIT_IDLE;
       request         <= 1'b0;
-      held_address    <= '0;
-      held_write      <= 1'b0;
-      held_write_data <= '0;
       apb_prdata      <= '0;
       apb_pready      <= 1'b0;
       apb_pslverr     <= 1'b0;
@@ -101,11 +98,8 @@
               apb_pready  <= 1'b1;
               apb_pslverr <= 1'b1;
             end else begin
-              request         <= 1'b1;
-              held_address    <= apb_paddr[13:2];
-              held_write      <= apb_pwrite;
-              held_write_data <= apb_pwdata;
-              bus_state       <= BUS_REQUEST;
+              request   <= 1'b1;
+              bus_state <= BUS_REQUEST;
             end
           end
         end
@@ -128,6 +122,16 @@
     end
   end
 
+  // The held access has no reset: the request alone qualifies it, and a
+  // clear by rst_apb_n could meet the core side's copy.
+  always_ff @(posedge clk_apb) begin
+    if (bus_state == BUS_IDLE && bus_access && core_running_apb) begin
+      held_address    <= apb_paddr[13:2];
+      held_write      <= apb_pwrite;
+      held_write_data <= apb_pwdata;
+    end
+  end
+
   // CORE SIDE
 
   fcp_sync2 u_request_sync (
@@ -149,8 +153,6 @@
       access_write      <= 1'b0;
       access_write_data <= '0;
       acknowledge       <= 1'b0;
-      response_data     <= '0;
-      response_error    <= 1'b0;
     end else begin
       if (!access_request && !acknowledge && request_core) begin
         access_request    <= 1'b1;
@@ -165,13 +167,21 @@
         request_fell <= 1'b1;
       end
       if (access_done) begin
-        acknowledge    <= 1'b1;
-        response_data  <= access_read_data;
-        response_error <= access_error;
+        acknowledge <= 1'b1;
       end else if (!request_core) begin
         acknowledge <= 1'b0;
       end
     end
   end
 
+  // The response has no reset either: the acknowledge alone qualifies it,
+  // and the APB side may still take an acknowledge that a core reset has
+  // cleared behind it.
+  always_ff @(posedge clk_core) begin
+    if (access_done) begin
+      response_data  <= access_read_data;
+      response_error <= access_error;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/fcp_start_marker.sv b/rtl/top/fcp_start_marker.sv
--- a/rtl/top/fcp_start_marker.sv
+++ b/rtl/top/fcp_start_marker.sv
@@ -67,16 +67,12 @@
       served          <= 1'b0;
       mismatch_toggle <= 1'b0;
       word_index      <= '0;
-      start_word_adc  <= '0;
     end else begin
       if (!request_adc) begin
         served <= 1'b0;
       end else if (adc_start) begin
         served <= 1'b1;
       end
-      if (adc_start) begin
-        start_word_adc <= word_index;
-      end
       if (all_valid) begin
         word_index <= word_index + 32'd1;
       end
@@ -86,6 +82,14 @@
     end
   end
 
+  // The start word has no reset: the served level alone qualifies it, and
+  // an ADC reset that cleared it could meet the core side's copy.
+  always_ff @(posedge clk_adc) begin
+    if (adc_start) begin
+      start_word_adc <= word_index;
+    end
+  end
+
   // CORE SIDE
 
   fcp_sync2 u_served_sync (
@@ -118,6 +122,12 @@
   // request. An ADC reset clears served, so it cancels the request too; one
   // that had not been answered is made again.
   //
+  // The quiet count also stays at 0 while the ADC side is seen in reset. The
+  // rings' write sides leave the reset up to four clk_adc edges after the
+  // marker's, through their own synchronizers, and 31 cycles after the
+  // release is seen the request still needs two clk_adc edges to arrive, so
+  // the marked word is always one that every ring takes.
+  //
   // The served level and the mismatch toggle are cleared with the ADC reset,
   // and their synchronizers may resolve a cycle apart, so their changes are
   // judged one cycle late, against the reset as seen then.
@@ -143,7 +153,7 @@
       mismatch_seen      <= mismatch_toggle_core;
       mismatch_change    <= mismatch_toggle_core ^ mismatch_seen;
 
-      if (request || served_core) begin
+      if (request || served_core || !adc_running_core) begin
         quiet_cycles <= '0;
       end else if (quiet_cycles != 5'd31) begin
         quiet_cycles <= quiet_cycles + 5'd1;
