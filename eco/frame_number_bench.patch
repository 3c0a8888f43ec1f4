--- a/design.json
+++ b/design.json
@@ -57,11 +57,14 @@
       "tests/cases"
     ],
     "seconds": 10,
+    "defines": {
+      "CASE_DIRECTORY": "\"tests/cases/\""
+    },
     "plusargs": [
       "+test=workload +seed=1",
       "+test=bursts +seed=1",
       "+test=edges +seed=1",
-      "+test=saturation +seed=1",
+      "+test=saturation+mismatch +seed=1",
       "+test=wrap +seed=1",
       "+test=clipping +seed=1",
       "+test=registers +seed=1",
@@ -69,7 +72,7 @@
       "+test=reg_reset +seed=1",
       "+test=backpressure +seed=1",
       "+test=short +seed=1",
-      "+test=mismatch +seed=1"
+      "+test=frame_number +seed=1"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/tb_azimuthal_integrator.sv
+++ b/tb/tb_azimuthal_integrator.sv
@@ -24,6 +24,8 @@ module tb_azimuthal_integrator;
   localparam int WORD_CONDITION_FRAME = 15;
   localparam int WORD_FRAME_CLIPS = 16;
   localparam int WORD_WINDOW_FROM = 24;
+  localparam int WORD_STALL_PROFILE = 25;
+  localparam int WORD_RESET_PROFILE = 26;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CLIP = 8'h04;
@@ -311,6 +313,11 @@ module tb_azimuthal_integrator;
   logic held_last;
   int   ready_phase = 0;
 
+  // profiles taken since the core reset, counted by tlast
+  logic [2:0] frame_number = 3'd0;
+  int   profiles_taken = 0;
+  int   error_profiles = 0;
+
   always @(posedge core_clk) begin : profile_sink
     logic [63:0] expected;
     int limit;
@@ -320,6 +327,9 @@ module tb_azimuthal_integrator;
       m_prof_tready <= 1'b0;
       profile_index <= core_segment ? restart_profile : 0;
       profile_held <= 1'b0;
+      frame_number <= 3'd0;
+      profiles_taken <= 0;
+      error_profiles <= 0;
     end else if (running) begin
       if ($isunknown({m_prof_tvalid, s_pix_tready, s_tab_tready}))
         fail("unknown value on a stream handshake output");
@@ -337,6 +347,15 @@ module tb_azimuthal_integrator;
           if (m_prof_tlast !== (expected[58:52] == 7'd127))
             fail($sformatf("profile beat %0d: tlast %b", profile_index, m_prof_tlast));
         end
+        if (m_prof_tdata[63:61] !== frame_number)
+          fail($sformatf("profile beat %0d: frame number %0d, expected %0d after %0d profiles since the core reset",
+                         profile_index, m_prof_tdata[63:61], frame_number, profiles_taken));
+        if (m_prof_tlast === 1'b1) begin
+          frame_number <= frame_number + 3'd1;
+          profiles_taken <= profiles_taken + 1;
+          if (m_prof_tdata[60])
+            error_profiles <= error_profiles + 1;
+        end
         profile_index <= profile_index + 1;
       end
       profile_held <= m_prof_tvalid && !m_prof_tready;
@@ -1025,6 +1044,57 @@ module tb_azimuthal_integrator;
       fail("WAIT_COUNT stayed at zero");
   endtask
 
+  task automatic run_frame_number();
+    int stalled;
+    int reset_profile;
+    int held_from;
+    logic [31:0] merged_at_stall;
+    logic [31:0] merged;
+    stalled = int'(parameter_memory[WORD_STALL_PROFILE]);
+    reset_profile = int'(parameter_memory[WORD_RESET_PROFILE]);
+    allow_frames(1 << 30);
+
+    // the next frame is merged while the last beat of a profile waits at the port
+    wait_profile(stall_beat);
+    held_from = cycle;
+    read_register(ADDRESS_FRAME_COUNT, merged_at_stall);
+    merged = merged_at_stall;
+    while (merged == merged_at_stall && profile_index == stall_beat)
+      read_register(ADDRESS_FRAME_COUNT, merged);
+    $display("last beat of profile %0d held from cycle %0d: FRAME_COUNT %0d, then %0d at cycle %0d",
+             stalled, held_from, merged_at_stall, merged, cycle);
+    if (merged_at_stall != stalled + 1 || merged != stalled + 2)
+      fail($sformatf("FRAME_COUNT read %0d, then %0d, while the last beat of profile %0d waited", merged_at_stall,
+                     merged, stalled));
+    if (profile_index != stall_beat || !profile_held || !held_last)
+      fail($sformatf("the last beat of profile %0d was not held while frame %0d was merged", stalled, stalled + 1));
+
+    // core reset in the middle of a profile while the next frame is received
+    wait_profile(128 * reset_profile + 64);
+    $display("core reset at cycle %0d: profile beat %0d, frame number %0d, %0d profiles taken, %0d with the error flag, pixel beat %0d",
+             cycle, profile_index, frame_number, profiles_taken, error_profiles, pixel_index);
+    if (reset_profile < 9)
+      fail("the frame number does not wrap before the reset");
+    if (profiles_taken != reset_profile)
+      fail($sformatf("%0d profiles taken before the reset, expected %0d", profiles_taken, reset_profile));
+    if (error_profiles == 0)
+      fail("no profile with the error flag before the reset");
+    if (pixel_index >= restart_pixel || pixel_frame[pixel_index] != reset_profile + 1 || pixel_position[pixel_index] == 0)
+      fail("the reset does not fall inside the frame after the profile");
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    core_segment = 1'b1;
+    repeat (8)
+      @(negedge core_clk);
+    core_rst_n = 1'b1;
+
+    // profiles after the reset count from 0
+    finish_traffic();
+    check_counters();
+    if (profiles_taken != (profile_beats - restart_profile) / 128)
+      fail($sformatf("%0d profiles taken after the reset", profiles_taken));
+  endtask
+
   // frame structure of the loaded beats
   task automatic index_stream(input bit pixels, input int beats);
     int frame;
@@ -1065,8 +1135,8 @@ module tb_azimuthal_integrator;
       pixel_frames = frame + 1;
   endtask
 
-  // main sequence
-  initial begin
+  // case files of one run
+  task automatic load_case(input string name);
     string prefix;
     string kinds [4] = '{"_parameters.hex", "_pixels.hex", "_table.hex", "_profile.hex"};
     bit files_found;
@@ -1077,36 +1147,6 @@ module tb_azimuthal_integrator;
     int repeat_end;
     int extra;
 
-    scan_en = 1'b0;
-    scan_mode = 1'b0;
-    scan_in = 8'd0;
-    core_rst_n = 1'b0;
-    reg_rst_n = 1'b0;
-    s_pix_tvalid = 1'b0;
-    s_pix_tdata = '0;
-    s_pix_tuser = 1'b0;
-    s_pix_tlast = 1'b0;
-    s_tab_tvalid = 1'b0;
-    s_tab_tdata = '0;
-    s_tab_tuser = 1'b0;
-    s_tab_tlast = 1'b0;
-    m_prof_tready = 1'b0;
-    s_axil_awaddr = '0;
-    s_axil_awvalid = 1'b0;
-    s_axil_wdata = '0;
-    s_axil_wstrb = '0;
-    s_axil_wvalid = 1'b0;
-    s_axil_bready = 1'b0;
-    s_axil_araddr = '0;
-    s_axil_arvalid = 1'b0;
-    s_axil_rready = 1'b0;
-
-    #0.5;
-    pixel_random = 32'h9E37_79B9 ^ seed;
-    table_random = 32'h7F4A_7C15 ^ (seed << 8);
-    profile_random = 32'h2545_F491 ^ (seed << 16);
-    axi_random = 32'h6C07_8965 ^ (seed << 4);
-
     for (int index = 0; index < PARAMETER_WORDS; index++)
       parameter_memory[index] = 32'hFFFF_FFFF;
     for (int index = 0; index < MAX_BEATS; index++) begin
@@ -1114,7 +1154,7 @@ module tb_azimuthal_integrator;
       table_memory[index] = '0;
       profile_memory[index] = '0;
     end
-    prefix = {"tests/cases/", test_name};
+    prefix = {`CASE_DIRECTORY, name};
     files_found = 1'b1;
     foreach (kinds[kind]) begin
       file = $fopen({prefix, kinds[kind]}, "r");
@@ -1166,19 +1206,27 @@ module tb_azimuthal_integrator;
         || (repeat_count > 1 && (repeat_end > pixel_beats || repeat_end > table_beats))
         || $isunknown(pixel_memory[pixel_beats - 1]) || $isunknown(table_memory[table_beats - 1])
         || $isunknown(profile_memory[profile_beats - 1])) begin
-      $display("ERROR: case files for run '%s' are missing or incomplete", test_name);
+      $display("ERROR: case files for run '%s' are missing or incomplete", name);
       $display("BENCH FAIL");
       $finish;
       wait (0);
     end
     index_stream(1'b1, pixel_beats);
     index_stream(1'b0, table_beats);
-    cycle_limit = 36000 * (profile_beats / 128 + 2) + 4 * pixel_beats;
+    cycle_limit = cycle + 36000 * (profile_beats / 128 + 2) + 4 * pixel_beats;
+  endtask
 
-    // settings of each run
+  // settings of each run
+  task automatic configure(input string name);
+    frames_allowed = 0;
+    core_segment = 1'b0;
     pixel_gap = 40;
     table_gap = 40;
-    case (test_name)
+    table_quiet_edge = 0;
+    profile_ready_mode = 0;
+    stall_beat = 0;
+    stall_left = 0;
+    case (name)
       "workload": begin
         pixel_gap = 0;
         table_gap = 16;
@@ -1209,21 +1257,18 @@ module tb_azimuthal_integrator;
         stall_beat = 128 + 124;
         stall_left = 1500;
       end
+      "frame_number": begin
+        // the last beat of a profile waits until the next frame has been merged
+        profile_ready_mode = 2;
+        stall_beat = 128 * int'(parameter_memory[WORD_STALL_PROFILE]) + 127;
+        stall_left = 3000;
+      end
       default: ;
     endcase
-    $display("run %s, seed %0d, core clock %.4f ns: %0d pixel beats, %0d table beats, %0d profile beats",
-             test_name, seed, period_ns, pixel_beats, table_beats, profile_beats);
-
-    // both resets for eight register clock cycles
-    repeat (8)
-      @(posedge reg_clk);
-    @(negedge core_clk);
-    core_rst_n = 1'b1;
-    reg_rst_n = 1'b1;
-    running = 1'b1;
-    @(posedge reg_clk);
+  endtask
 
-    case (test_name)
+  task automatic run_case(input string name);
+    case (name)
       "workload": run_workload();
       "bursts": run_bursts();
       "edges": run_edges();
@@ -1236,8 +1281,79 @@ module tb_azimuthal_integrator;
       "short": run_short();
       "mismatch": run_plain();
       "wrap": run_plain();
-      default: fail($sformatf("unknown run '%s'", test_name));
+      "frame_number": run_frame_number();
+      default: fail($sformatf("unknown run '%s'", name));
     endcase
+  endtask
+
+  // main sequence
+  initial begin
+    string parts [$];
+    int from;
+
+    scan_en = 1'b0;
+    scan_mode = 1'b0;
+    scan_in = 8'd0;
+    core_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    s_pix_tvalid = 1'b0;
+    s_pix_tdata = '0;
+    s_pix_tuser = 1'b0;
+    s_pix_tlast = 1'b0;
+    s_tab_tvalid = 1'b0;
+    s_tab_tdata = '0;
+    s_tab_tuser = 1'b0;
+    s_tab_tlast = 1'b0;
+    m_prof_tready = 1'b0;
+    s_axil_awaddr = '0;
+    s_axil_awvalid = 1'b0;
+    s_axil_wdata = '0;
+    s_axil_wstrb = '0;
+    s_axil_wvalid = 1'b0;
+    s_axil_bready = 1'b0;
+    s_axil_araddr = '0;
+    s_axil_arvalid = 1'b0;
+    s_axil_rready = 1'b0;
+
+    // cases joined by '+' run one after another in one run
+    from = 0;
+    for (int position = 0; position <= test_name.len(); position++)
+      if (position == test_name.len() || test_name[position] == "+") begin
+        parts.push_back(test_name.substr(from, position - 1));
+        from = position + 1;
+      end
+
+    #0.5;
+    foreach (parts[part]) begin
+      // Each later case starts after both resets, as the first does. The random sequences restart
+      // on the same edge, so the case sees the gaps and stalls of a run of its own.
+      if (part > 0) begin
+        @(negedge reg_clk);
+        @(negedge core_clk);
+        core_rst_n = 1'b0;
+        reg_rst_n = 1'b0;
+      end
+      pixel_random = 32'h9E37_79B9 ^ seed;
+      table_random = 32'h7F4A_7C15 ^ (seed << 8);
+      profile_random = 32'h2545_F491 ^ (seed << 16);
+      axi_random = 32'h6C07_8965 ^ (seed << 4);
+
+      load_case(parts[part]);
+      configure(parts[part]);
+      $display("run %s, seed %0d, core clock %.4f ns: %0d pixel beats, %0d table beats, %0d profile beats",
+               parts[part], seed, period_ns, pixel_beats, table_beats, profile_beats);
+
+      // both resets for eight register clock cycles
+      repeat (8)
+        @(posedge reg_clk);
+      @(negedge core_clk);
+      core_rst_n = 1'b1;
+      reg_rst_n = 1'b1;
+      running = 1'b1;
+      @(posedge reg_clk);
+
+      run_case(parts[part]);
+    end
 
     if (!concluded) begin
       concluded = 1'b1;
