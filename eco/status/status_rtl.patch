STATUS at 0x18 and the revision 0x02 of ID, release 1.6: the saturation status flip-flops at the
profile output register, carried to the register bank and read over the timed path between the
clocks. Applies after the frame number patches of release 1.1.

--- a/rtl/statistics_profile_output.sv
+++ b/rtl/statistics_profile_output.sv
@@ -8,7 +8,8 @@
   output logic [63:0] m_prof_tdata,
   output logic        m_prof_tlast,
   output logic        m_prof_tvalid,
-  input  logic        m_prof_tready
+  input  logic        m_prof_tready,
+  output logic [1:0]  status
 );
 
   logic [60:0] out_data;
@@ -76,6 +77,32 @@
     end
   end
 
+  // saturation status, read in STATUS: bit 0 is set by a transferred beat whose saturation flag
+  // (m_prof_tdata[59]) is set and holds until a core reset; bit 1 takes, at the transfer of a
+  // profile's last beat, whether any beat of that profile carried the flag. profile_saturated
+  // gathers the flags of the profile's earlier beats.
+  logic beat_taken;
+  logic saturation_seen;
+  logic profile_saturated;
+  logic last_saturated;
+
+  assign beat_taken = m_prof_tvalid && m_prof_tready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation_seen <= 1'b0;
+      profile_saturated <= 1'b0;
+      last_saturated <= 1'b0;
+    end else if (beat_taken) begin
+      saturation_seen <= saturation_seen || out_data[59];
+      profile_saturated <= !out_last && (profile_saturated || out_data[59]);
+      if (out_last) begin
+        last_saturated <= profile_saturated || out_data[59];
+      end
+    end
+  end
+
+  assign status = {last_saturated, saturation_seen};
   assign m_prof_tdata = {frame_number, out_data};
   assign m_prof_tlast = out_last;
 
--- a/rtl/statistics.sv
+++ b/rtl/statistics.sv
@@ -13,7 +13,8 @@
   output logic [63:0] m_prof_tdata,
   output logic        m_prof_tlast,
   output logic        m_prof_tvalid,
-  input  logic        m_prof_tready
+  input  logic        m_prof_tready,
+  output logic [1:0]  status
 );
 
   logic             stage_take;
@@ -86,7 +87,8 @@
     .m_prof_tdata  (m_prof_tdata),
     .m_prof_tlast  (m_prof_tlast),
     .m_prof_tvalid (m_prof_tvalid),
-    .m_prof_tready (m_prof_tready)
+    .m_prof_tready (m_prof_tready),
+    .status        (status)
   );
 
 endmodule
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -24,11 +24,12 @@
   input  logic [15:0] invalid_count,
   input  logic [15:0] mismatch_count,
   input  logic [31:0] wait_count,
+  input  logic [1:0]  status,
   output logic [7:0]  clip_k,
   output logic [1:0]  clip_passes
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h415a_4901;
+  localparam logic [31:0] IDENTIFICATION = 32'h415a_4902;
 
   // write channel
   logic        address_held;
@@ -88,7 +89,8 @@
   end
 
   // read channel
-  // the core counters are read straight from their core_clk registers over a timed single-cycle path
+  // the core counters and the status are read straight from their core_clk registers over a timed
+  // single-cycle path
   logic       read_held;
   logic [5:0] read_word;
   logic       read_held_next;
@@ -124,6 +126,7 @@
         6'd3: s_axil_rdata <= {16'd0, invalid_count};
         6'd4: s_axil_rdata <= {16'd0, mismatch_count};
         6'd5: s_axil_rdata <= wait_count;
+        6'd6: s_axil_rdata <= {30'd0, status};
         default: s_axil_rdata <= 32'd0;
       endcase
     end
--- a/rtl/azimuthal_integrator.sv
+++ b/rtl/azimuthal_integrator.sv
@@ -170,6 +170,7 @@
   // statistics
   logic [7:0] clip_k;
   logic [1:0] clip_passes;
+  logic [1:0] status;
 
   statistics u_statistics (
     .clk(core_clk),
@@ -186,7 +187,8 @@
     .m_prof_tdata(m_prof_tdata),
     .m_prof_tlast(m_prof_tlast),
     .m_prof_tvalid(m_prof_tvalid),
-    .m_prof_tready(m_prof_tready)
+    .m_prof_tready(m_prof_tready),
+    .status(status)
   );
 
   // registers
@@ -215,7 +217,8 @@
     .mismatch_count(mismatch_count),
     .wait_count(wait_count),
     .clip_k(clip_k),
-    .clip_passes(clip_passes)
+    .clip_passes(clip_passes),
+    .status(status)
   );
 
 endmodule
