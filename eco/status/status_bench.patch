Testbench of release 1.6: STATUS read against the model in every run, around held profile beats
(one released a core cycle ahead of a read) and after each reset alone, every word of the
register space read once, and ID 0x415A_4902. Applies after the frame number patches of release 1.1.

--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=reg_reset +seed=1",
       "+test=backpressure +seed=1",
       "+test=short +seed=1",
-      "+test=frame_number +seed=1"
+      "+test=frame_number+status +seed=1"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/tb_azimuthal_integrator.sv
+++ b/tb/tb_azimuthal_integrator.sv
@@ -26,6 +26,8 @@
   localparam int WORD_WINDOW_FROM = 24;
   localparam int WORD_STALL_PROFILE = 25;
   localparam int WORD_RESET_PROFILE = 26;
+  localparam int WORD_IDENTIFICATION = 27;
+  localparam int WORD_STATUS_STALLS = 28;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CLIP = 8'h04;
@@ -33,8 +35,8 @@
   localparam logic [7:0] ADDRESS_INVALID_COUNT = 8'h0C;
   localparam logic [7:0] ADDRESS_MISMATCH_COUNT = 8'h10;
   localparam logic [7:0] ADDRESS_WAIT_COUNT = 8'h14;
+  localparam logic [7:0] ADDRESS_STATUS = 8'h18;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h415A_4901;
   localparam logic [31:0] DEFAULT_CLIP = 32'h0000_0230;
 
   localparam int ORDER_TOGETHER = 0;
@@ -170,7 +172,9 @@
   logic [33:0]  pixel_memory [MAX_BEATS];
   logic [129:0] table_memory [MAX_BEATS];
   logic [63:0]  profile_memory [MAX_BEATS];
+  logic [1:0]   status_memory [MAX_BEATS];
   logic [31:0]  parameter_memory [PARAMETER_WORDS];
+  logic [31:0]  identification;
 
   int pixel_frame [MAX_BEATS];
   int pixel_position [MAX_BEATS];
@@ -225,6 +229,9 @@
   int profile_ready_mode = 0;
   int stall_beat = 0;
   int stall_left = 0;
+  bit stall_armed = 1'b0;
+  bit release_on_read = 1'b0;
+  bit release_ahead = 1'b0;
 
   always @(posedge core_clk)
     if (running)
@@ -318,11 +325,19 @@
   int   profiles_taken = 0;
   int   error_profiles = 0;
 
+  // STATUS after the beats taken so far, and as it stood before the latest core_clk edge
+  logic [1:0] expected_status = 2'd0;
+  logic [1:0] status_before_edge = 2'd0;
+  int   beat_wait = 0;
+  int   stall_taken_cycle = -1;
+  int   stall_taken_wait = 0;
+
   always @(posedge core_clk) begin : profile_sink
     logic [63:0] expected;
     int limit;
     int taken;
     profile_random = next_random(profile_random);
+    status_before_edge <= expected_status;
     if (!core_rst_n) begin
       m_prof_tready <= 1'b0;
       profile_index <= core_segment ? restart_profile : 0;
@@ -330,6 +345,8 @@
       frame_number <= 3'd0;
       profiles_taken <= 0;
       error_profiles <= 0;
+      expected_status <= 2'd0;
+      beat_wait <= 0;
     end else if (running) begin
       if ($isunknown({m_prof_tvalid, s_pix_tready, s_tab_tready}))
         fail("unknown value on a stream handshake output");
@@ -346,6 +363,11 @@
                            profile_index, profile_index / 128, expected[58:52], m_prof_tdata, expected));
           if (m_prof_tlast !== (expected[58:52] == 7'd127))
             fail($sformatf("profile beat %0d: tlast %b", profile_index, m_prof_tlast));
+          expected_status <= status_memory[profile_index];
+        end
+        if (profile_index == stall_beat) begin
+          stall_taken_cycle <= cycle + 1;
+          stall_taken_wait <= beat_wait;
         end
         if (m_prof_tdata[63:61] !== frame_number)
           fail($sformatf("profile beat %0d: frame number %0d, expected %0d after %0d profiles since the core reset",
@@ -361,6 +383,7 @@
       profile_held <= m_prof_tvalid && !m_prof_tready;
       held_data <= m_prof_tdata;
       held_last <= m_prof_tlast;
+      beat_wait <= (m_prof_tvalid && !m_prof_tready) ? beat_wait + 1 : 0;
 
       // ready pattern
       taken = profile_index + int'(m_prof_tvalid && m_prof_tready);
@@ -371,6 +394,9 @@
         m_prof_tready <= !(stall_left > 0 && taken >= stall_beat);
         if (stall_left > 0 && taken >= stall_beat)
           stall_left <= stall_left - 1;
+      end else if (profile_ready_mode == 3) begin
+        // beat stall_beat waits until a read releases it
+        m_prof_tready <= !(stall_armed && taken >= stall_beat);
       end else begin
         // sparse and dense phases with long stalls
         ready_phase <= ready_phase + 1;
@@ -610,10 +636,15 @@
     s_axil_bready = 1'b0;
   endtask
 
+  // STATUS expected from the read that completed last, and the cycle of its data register's load
+  logic [1:0] loaded_status;
+  int load_cycle;
+
   task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
     bit address_fire;
     bit response_fire;
     bit response_seen;
+    bit loaded;
     logic [31:0] value;
     logic [1:0] response;
     int delay;
@@ -629,11 +660,29 @@
       address_fire = s_axil_arready;
       if (s_axil_rvalid)
         fail($sformatf("read response for %02h before its address was taken", address));
+
+      // A held profile beat released one core cycle before the address edge is taken one core
+      // cycle after it, between two reg_clk edges, and the read data register loads one cycle later.
+      if (address_fire && release_ahead) begin
+        @(negedge core_clk);
+        stall_armed = 1'b0;
+        release_ahead = 1'b0;
+      end
+
       register_step();
     end while (!address_fire);
     s_axil_arvalid = 1'b0;
+
+    // A held profile beat released now is taken at the next reg_clk edge, where the read data
+    // register loads, so the read must not see it.
+    if (release_on_read) begin
+      stall_armed = 1'b0;
+      release_on_read = 1'b0;
+    end
+
     axi_random = next_random(axi_random);
     delay = int'(axi_random[1:0]);
+    loaded = 1'b0;
     forever begin
       if (delay == 0)
         s_axil_rready = 1'b1;
@@ -644,6 +693,11 @@
       value = s_axil_rdata;
       response = s_axil_rresp;
       register_step();
+      if (!loaded) begin
+        loaded = 1'b1;
+        loaded_status = status_before_edge;
+        load_cycle = cycle;
+      end
       if (response_fire) begin
         data = value;
         if (response !== 2'b00)
@@ -667,6 +721,14 @@
     axi_read(address, value);
   endtask
 
+  task automatic check_status(output logic [1:0] value);
+    logic [31:0] data;
+    axi_read(ADDRESS_STATUS, data);
+    value = data[1:0];
+    if (data !== {30'd0, loaded_status})
+      fail($sformatf("STATUS read %08h, loaded at cycle %0d, expected %0d", data, load_cycle, loaded_status));
+  endtask
+
   // sequencer helpers
   task automatic allow_frames(input int frames);
     @(negedge core_clk);
@@ -691,9 +753,11 @@
   endtask
 
   task automatic check_counters();
+    logic [1:0] status;
     check_register(ADDRESS_FRAME_COUNT, parameter_memory[WORD_FRAME_COUNT]);
     check_register(ADDRESS_INVALID_COUNT, parameter_memory[WORD_INVALID_COUNT]);
     check_register(ADDRESS_MISMATCH_COUNT, parameter_memory[WORD_MISMATCH_COUNT]);
+    check_status(status);
   endtask
 
   task automatic write_clip(input logic [31:0] value);
@@ -820,15 +884,18 @@
   task automatic run_registers();
     logic [31:0] value;
     logic [31:0] previous;
+    logic [31:0] waited;
+    logic [31:0] expected;
 
     // defaults
-    check_register(ADDRESS_ID, IDENTIFICATION);
+    check_register(ADDRESS_ID, identification);
     check_register(ADDRESS_CLIP, DEFAULT_CLIP);
     check_register(ADDRESS_FRAME_COUNT, 32'd0);
     check_register(ADDRESS_INVALID_COUNT, 32'd0);
     check_register(ADDRESS_MISMATCH_COUNT, 32'd0);
     check_register(ADDRESS_WAIT_COUNT, 32'd0);
-    check_register(8'h18, 32'd0);
+    check_register(ADDRESS_STATUS, 32'd0);
+    check_register(8'h1C, 32'd0);
     check_register(8'h40, 32'd0);
     check_register(8'hFC, 32'd0);
 
@@ -854,10 +921,12 @@
     axi_write(ADDRESS_ID, 32'h0, 4'hF, ORDER_ADDRESS_FIRST);
     axi_write(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
     axi_write(ADDRESS_INVALID_COUNT, 32'hFFFF_FFFF, 4'hF, ORDER_DATA_FIRST);
+    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, ORDER_ADDRESS_FIRST);
     axi_write(8'h20, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
-    check_register(ADDRESS_ID, IDENTIFICATION);
+    check_register(ADDRESS_ID, identification);
     check_register(ADDRESS_FRAME_COUNT, 32'd0);
     check_register(ADDRESS_INVALID_COUNT, 32'd0);
+    check_register(ADDRESS_STATUS, 32'd0);
     check_register(8'h20, 32'd0);
     check_register(ADDRESS_CLIP, 32'h0000_0140);
 
@@ -883,7 +952,23 @@
     end
     finish_traffic();
     check_counters();
-    check_register(ADDRESS_ID, IDENTIFICATION);
+
+    // every word once the counters and both STATUS bits are set, so that an alias is seen
+    read_register(ADDRESS_WAIT_COUNT, waited);
+    for (int word = 0; word < 64; word++) begin
+      case (word)
+        0: expected = identification;
+        1: expected = 32'h0000_0250;
+        2: expected = parameter_memory[WORD_FRAME_COUNT];
+        3: expected = parameter_memory[WORD_INVALID_COUNT];
+        4: expected = parameter_memory[WORD_MISMATCH_COUNT];
+        5: expected = waited;
+        6: expected = {30'd0, status_memory[profile_beats - 1]};
+        default: expected = 32'd0;
+      endcase
+      check_register(8'(4 * word), expected);
+    end
+    $display("register sweep at cycle %0d: STATUS %b, WAIT_COUNT %0d", cycle, status_memory[profile_beats - 1], waited);
   endtask
 
   task automatic run_core_reset();
@@ -1015,9 +1100,22 @@
   endtask
 
   task automatic run_plain();
+    logic [1:0] status;
+    logic [1:0] seen;
+    int reads;
     allow_frames(1 << 30);
+    seen = 2'd0;
+    reads = 0;
+    while (profile_index < profile_beats) begin
+      check_status(status);
+      seen |= status;
+      reads++;
+      repeat (20)
+        @(posedge reg_clk);
+    end
     finish_traffic();
     check_counters();
+    $display("STATUS read %0d times while the profiles left, bits seen %b, then %b", reads, seen, loaded_status);
   endtask
 
   task automatic run_backpressure();
@@ -1095,6 +1193,116 @@
       fail($sformatf("%0d profiles taken after the reset", profiles_taken));
   endtask
 
+  // A stalled beat is read three times: inside the stall, at the edge where it is taken (or, released
+  // ahead, one core cycle after it), and after.
+  task automatic stall_status(input int beat, input bit ahead);
+    logic [1:0] old_status;
+    logic [1:0] new_status;
+    logic [1:0] in_stall;
+    logic [1:0] at_transfer;
+    logic [1:0] after_transfer;
+    int stall_cycle;
+    int transfer_cycle;
+    @(negedge core_clk);
+    if (profile_index >= beat)
+      fail($sformatf("profile beat %0d was taken before its stall", beat));
+    stall_beat = beat;
+    stall_armed = 1'b1;
+    while (!(profile_index == beat && beat_wait >= 6))
+      @(negedge core_clk);
+    old_status = expected_status;
+    new_status = status_memory[beat];
+    if (old_status == new_status)
+      fail($sformatf("profile beat %0d does not change STATUS", beat));
+
+    check_status(in_stall);
+    stall_cycle = load_cycle;
+    if (profile_index != beat)
+      fail($sformatf("profile beat %0d was taken during its stall", beat));
+
+    if (ahead)
+      release_ahead = 1'b1;
+    else
+      release_on_read = 1'b1;
+    check_status(at_transfer);
+    transfer_cycle = load_cycle;
+    if (stall_taken_cycle != transfer_cycle - int'(ahead))
+      fail($sformatf("profile beat %0d taken at cycle %0d, the read loaded at cycle %0d", beat, stall_taken_cycle,
+                     transfer_cycle));
+    if (stall_taken_wait < 6)
+      fail($sformatf("profile beat %0d waited %0d cycles", beat, stall_taken_wait));
+
+    check_status(after_transfer);
+    $display("profile beat %0d (profile %0d radial %0d) held %0d cycles and taken at cycle %0d: STATUS %b at cycle %0d in the stall, %b at cycle %0d, %b at cycle %0d",
+             beat, beat / 128, beat % 128, stall_taken_wait, stall_taken_cycle, in_stall, stall_cycle, at_transfer,
+             transfer_cycle, after_transfer, load_cycle);
+    if (in_stall !== old_status || at_transfer !== (ahead ? new_status : old_status) || after_transfer !== new_status)
+      fail($sformatf("STATUS around profile beat %0d read %b, %b and %b, expected %b, %b and %b", beat, in_stall,
+                     at_transfer, after_transfer, old_status, ahead ? new_status : old_status, new_status));
+  endtask
+
+  task automatic run_status();
+    int reset_profile;
+    int last_beat;
+    logic [1:0] value;
+    logic [1:0] old_status;
+    reset_profile = int'(parameter_memory[WORD_RESET_PROFILE]);
+    check_register(ADDRESS_ID, identification);
+    allow_frames(1 << 30);
+
+    // The first saturated beat sets bit 0. The profile's last beat is clean and sets bit 1 from the
+    // earlier beat, and a clean profile then clears bit 1 and keeps bit 0.
+    stall_status(int'(parameter_memory[WORD_STATUS_STALLS]), 1'b0);
+    stall_status(int'(parameter_memory[WORD_STATUS_STALLS + 1]), 1'b0);
+    wait_profile(128 * 3);
+    check_status(value);
+    $display("after profile 2: STATUS %b at cycle %0d", value, load_cycle);
+
+    // saturated last beat after a clean profile
+    stall_status(int'(parameter_memory[WORD_STATUS_STALLS + 2]), 1'b0);
+
+    // register reset alone while the next frame is received
+    if (expected_status != 2'b11 || pixel_index >= restart_pixel || pixel_position[pixel_index] == 0)
+      fail("the register reset does not fall inside a frame with both STATUS bits set");
+    register_reset("both STATUS bits set");
+    check_status(value);
+    $display("first read after the register reset: STATUS %b at cycle %0d", value, load_cycle);
+    if (value !== 2'b11)
+      fail($sformatf("STATUS %b after the register reset", value));
+    axi_write(ADDRESS_STATUS, 32'h0, 4'hF, ORDER_TOGETHER);
+    check_status(value);
+
+    // core reset alone in mid-profile while the next frame is received
+    wait_profile(128 * reset_profile + 64);
+    check_status(old_status);
+    if (old_status !== 2'b11 || profile_index >= 128 * (reset_profile + 1))
+      fail("the core reset does not fall inside a profile with both STATUS bits set");
+    if (pixel_index >= restart_pixel || pixel_frame[pixel_index] != reset_profile + 1 || pixel_position[pixel_index] == 0)
+      fail("the core reset does not fall inside the frame after the profile");
+    $display("core reset at cycle %0d: profile beat %0d, pixel beat %0d", cycle, profile_index, pixel_index);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    core_segment = 1'b1;
+    repeat (8)
+      @(negedge core_clk);
+    register_step();
+    core_rst_n = 1'b1;
+    start_now = 1'b1;
+    check_status(value);
+    $display("first read after the core reset: STATUS %b at cycle %0d, %b before it", value, load_cycle, old_status);
+    if (value !== 2'b00)
+      fail($sformatf("STATUS %b after the core reset", value));
+
+    // a clean profile, then a last beat that is the first saturated beat since the reset and sets
+    // both bits at one edge
+    last_beat = int'(parameter_memory[WORD_STATUS_STALLS + 3]);
+    if (status_memory[last_beat - 1] !== 2'b00 || status_memory[last_beat] !== 2'b11 || last_beat % 128 != 127)
+      fail($sformatf("profile beat %0d is not a last beat that sets both STATUS bits", last_beat));
+    stall_status(last_beat, 1'b1);
+    finish_traffic();
+    check_counters();
+  endtask
+
   // frame structure of the loaded beats
   task automatic index_stream(input bit pixels, input int beats);
     int frame;
@@ -1138,7 +1346,7 @@
   // case files of one run
   task automatic load_case(input string name);
     string prefix;
-    string kinds [4] = '{"_parameters.hex", "_pixels.hex", "_table.hex", "_profile.hex"};
+    string kinds [5] = '{"_parameters.hex", "_pixels.hex", "_table.hex", "_profile.hex", "_status.hex"};
     bit files_found;
     int file;
     int repeat_first;
@@ -1153,6 +1361,7 @@
       pixel_memory[index] = '0;
       table_memory[index] = '0;
       profile_memory[index] = '0;
+      status_memory[index] = '0;
     end
     prefix = {`CASE_DIRECTORY, name};
     files_found = 1'b1;
@@ -1168,6 +1377,7 @@
       $readmemh({prefix, "_pixels.hex"}, pixel_memory);
       $readmemh({prefix, "_table.hex"}, table_memory);
       $readmemh({prefix, "_profile.hex"}, profile_memory);
+      $readmemh({prefix, "_status.hex"}, status_memory);
     end
 
     pixel_beats = int'(parameter_memory[WORD_PIXEL_BEATS]);
@@ -1178,6 +1388,7 @@
     restart_profile = int'(parameter_memory[WORD_RESTART_PROFILE]);
     window_beat = int'(parameter_memory[WORD_WINDOW_BEAT]);
     window_from = int'(parameter_memory[WORD_WINDOW_FROM]);
+    identification = parameter_memory[WORD_IDENTIFICATION];
     foreach (release_cycles[frame])
       release_cycles[frame] = -1;
     condition_frame = int'(parameter_memory[WORD_CONDITION_FRAME]);
@@ -1205,7 +1416,9 @@
         || table_beats <= 0 || table_beats > MAX_BEATS || profile_beats <= 0 || profile_beats > MAX_BEATS
         || (repeat_count > 1 && (repeat_end > pixel_beats || repeat_end > table_beats))
         || $isunknown(pixel_memory[pixel_beats - 1]) || $isunknown(table_memory[table_beats - 1])
-        || $isunknown(profile_memory[profile_beats - 1])) begin
+        || $isunknown(profile_memory[profile_beats - 1]) || $isunknown(status_memory[profile_beats - 1])) begin
+      // The main sequence still prints its verdict after this $finish in Verilator unless the run is concluded.
+      concluded = 1'b1;
       $display("ERROR: case files for run '%s' are missing or incomplete", name);
       $display("BENCH FAIL");
       $finish;
@@ -1226,6 +1439,9 @@
     profile_ready_mode = 0;
     stall_beat = 0;
     stall_left = 0;
+    stall_armed = 1'b0;
+    release_on_read = 1'b0;
+    release_ahead = 1'b0;
     case (name)
       "workload": begin
         pixel_gap = 0;
@@ -1263,6 +1479,7 @@
         stall_beat = 128 * int'(parameter_memory[WORD_STALL_PROFILE]) + 127;
         stall_left = 3000;
       end
+      "status": profile_ready_mode = 3;
       default: ;
     endcase
   endtask
@@ -1282,6 +1499,7 @@
       "mismatch": run_plain();
       "wrap": run_plain();
       "frame_number": run_frame_number();
+      "status": run_status();
       default: fail($sformatf("unknown run '%s'", name));
     endcase
   endtask
