--- a/rtl/statistics_profile_output.sv
+++ b/rtl/statistics_profile_output.sv
@@ -19,6 +19,7 @@
   logic        push_last;
   logic        out_load;
   logic        skid_clock;
+  logic [2:0]  frame_number;
 
   assign ready = !skid_valid;
   assign push_last = (push_data[58:52] == 7'd127);
@@ -66,7 +67,16 @@
     skid_last <= push_last;
   end
 
-  assign m_prof_tdata = {3'd0, out_data};
+  // frame number of the profile, modulo 8, advanced by the last beat's transfer
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_number <= 3'd0;
+    end else if (m_prof_tvalid && m_prof_tready && out_last) begin
+      frame_number <= frame_number + 3'd1;
+    end
+  end
+
+  assign m_prof_tdata = {frame_number, out_data};
   assign m_prof_tlast = out_last;
 
 endmodule
