`timescale 1ns / 1ps

module tb_azimuthal_integrator;

  localparam int MAX_BEATS = 32768;
  localparam int PARAMETER_WORDS = 64;

  // parameter words written by model/make_cases.py
  localparam int WORD_PIXEL_BEATS = 0;
  localparam int WORD_TABLE_BEATS = 1;
  localparam int WORD_PROFILE_BEATS = 2;
  localparam int WORD_FRAME_COUNT = 3;
  localparam int WORD_INVALID_COUNT = 4;
  localparam int WORD_MISMATCH_COUNT = 5;
  localparam int WORD_RESTART_PIXEL = 6;
  localparam int WORD_RESTART_TABLE = 7;
  localparam int WORD_RESTART_PROFILE = 8;
  localparam int WORD_CLIP = 9;
  localparam int WORD_WINDOW_CONTRIBUTIONS = 10;
  localparam int WORD_WINDOW_BEAT = 11;
  localparam int WORD_REPEAT_FIRST = 12;
  localparam int WORD_REPEAT_BEATS = 13;
  localparam int WORD_REPEAT_COUNT = 14;
  localparam int WORD_CONDITION_FRAME = 15;
  localparam int WORD_FRAME_CLIPS = 16;
  localparam int WORD_WINDOW_FROM = 24;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CLIP = 8'h04;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_INVALID_COUNT = 8'h0C;
  localparam logic [7:0] ADDRESS_MISMATCH_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_WAIT_COUNT = 8'h14;

  localparam logic [31:0] IDENTIFICATION = 32'h415A_4901;
  localparam logic [31:0] DEFAULT_CLIP = 32'h0000_0230;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  localparam int HOLDOFF_LIMIT = 1040;
  localparam real THROUGHPUT_LIMIT = 2.97;

  // frame turnaround condition
  localparam int CONDITION_FRAME_CYCLES = 32768;
  localparam int CONDITION_STALL_CYCLES = 2048;

  // ports
  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic [31:0]  s_pix_tdata;
  logic         s_pix_tuser;
  logic         s_pix_tlast;
  logic         s_pix_tvalid;
  logic         s_pix_tready;

  logic [127:0] s_tab_tdata;
  logic         s_tab_tuser;
  logic         s_tab_tlast;
  logic         s_tab_tvalid;
  logic         s_tab_tready;

  logic [63:0]  m_prof_tdata;
  logic         m_prof_tlast;
  logic         m_prof_tvalid;
  logic         m_prof_tready;

  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  azimuthal_integrator dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_tab_tdata(s_tab_tdata),
    .s_tab_tuser(s_tab_tuser),
    .s_tab_tlast(s_tab_tlast),
    .s_tab_tvalid(s_tab_tvalid),
    .s_tab_tready(s_tab_tready),
    .m_prof_tdata(m_prof_tdata),
    .m_prof_tlast(m_prof_tlast),
    .m_prof_tvalid(m_prof_tvalid),
    .m_prof_tready(m_prof_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // run settings
  string test_name;
  int    seed;
  real   period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.7087;
  end

  // clocks
  // Both clocks change in one process, so that a register on either clock
  // samples values from before the shared edge.
  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    // wait for the period plusarg
    #1;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // case files
  logic [33:0]  pixel_memory [MAX_BEATS];
  logic [129:0] table_memory [MAX_BEATS];
  logic [63:0]  profile_memory [MAX_BEATS];
  logic [31:0]  parameter_memory [PARAMETER_WORDS];

  int pixel_frame [MAX_BEATS];
  int pixel_position [MAX_BEATS];
  int pixel_remaining [MAX_BEATS];
  int table_frame [MAX_BEATS];
  int table_position [MAX_BEATS];
  int table_remaining [MAX_BEATS];

  int pixel_beats;
  int table_beats;
  int profile_beats;
  int restart_pixel;
  int restart_table;
  int restart_profile;
  int window_beat;
  int pixel_frames;

  // cycle counter from the end of the first reset
  int cycle = 0;
  bit running = 1'b0;

  // errors
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 12)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // random numbers, independent of the simulator's own generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  logic [31:0] pixel_random;
  logic [31:0] table_random;
  logic [31:0] profile_random;
  logic [31:0] axi_random;

  // sequencer controls, changed on falling core_clk edges
  int frames_allowed = 0;
  bit core_segment = 1'b0;
  int pixel_gap = 0;
  int table_gap = 0;
  int table_quiet_edge = 0;
  int profile_ready_mode = 0;
  int stall_beat = 0;
  int stall_left = 0;

  always @(posedge core_clk)
    if (running)
      cycle <= cycle + 1;

  // pixel source
  int pixel_index = 0;
  bit pixel_fresh = 1'b1;

  always @(posedge core_clk) begin : pixel_source
    int index;
    int limit;
    pixel_random = next_random(pixel_random);
    if (!core_rst_n) begin
      s_pix_tvalid <= 1'b0;
      pixel_index <= core_segment ? restart_pixel : 0;
      pixel_fresh <= 1'b1;
    end else begin
      index = pixel_index;
      limit = core_segment ? pixel_beats : restart_pixel;
      if (s_pix_tvalid && s_pix_tready)
        index++;
      if (!s_pix_tvalid || s_pix_tready) begin
        if (index < limit && pixel_frame[index] < frames_allowed
            && (pixel_fresh || int'(pixel_random[7:0]) >= pixel_gap)) begin
          s_pix_tvalid <= 1'b1;
          s_pix_tdata <= pixel_memory[index][31:0];
          s_pix_tuser <= pixel_memory[index][32];
          s_pix_tlast <= pixel_memory[index][33];
          pixel_fresh <= 1'b0;
        end else begin
          s_pix_tvalid <= 1'b0;
          s_pix_tdata <= next_random(pixel_random);
          s_pix_tuser <= pixel_random[9];
          s_pix_tlast <= pixel_random[10];
        end
      end
      pixel_index <= index;
    end
  end

  // table source
  int table_index = 0;
  bit table_fresh = 1'b1;

  always @(posedge core_clk) begin : table_source
    int index;
    int limit;
    bit quiet;
    table_random = next_random(table_random);
    if (!core_rst_n) begin
      s_tab_tvalid <= 1'b0;
      table_index <= core_segment ? restart_table : 0;
      table_fresh <= 1'b1;
    end else begin
      index = table_index;
      limit = core_segment ? table_beats : restart_table;
      if (s_tab_tvalid && s_tab_tready)
        index++;
      if (!s_tab_tvalid || s_tab_tready) begin
        // no gaps near frame edges where the hold-off is measured
        quiet = index < limit && table_quiet_edge > 0
                && (table_position[index] < table_quiet_edge || table_remaining[index] < table_quiet_edge);
        if (index < limit && table_frame[index] < frames_allowed
            && (table_fresh || quiet || int'(table_random[7:0]) >= table_gap)) begin
          s_tab_tvalid <= 1'b1;
          s_tab_tdata <= table_memory[index][127:0];
          s_tab_tuser <= table_memory[index][128];
          s_tab_tlast <= table_memory[index][129];
          table_fresh <= 1'b0;
        end else begin
          s_tab_tvalid <= 1'b0;
          s_tab_tdata <= {4{next_random(table_random)}};
          s_tab_tuser <= table_random[9];
          s_tab_tlast <= table_random[10];
        end
      end
      table_index <= index;
    end
  end

  // profile sink
  int   profile_index = 0;
  bit   profile_held = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  int   ready_phase = 0;

  always @(posedge core_clk) begin : profile_sink
    logic [63:0] expected;
    int limit;
    int taken;
    profile_random = next_random(profile_random);
    if (!core_rst_n) begin
      m_prof_tready <= 1'b0;
      profile_index <= core_segment ? restart_profile : 0;
      profile_held <= 1'b0;
    end else if (running) begin
      if ($isunknown({m_prof_tvalid, s_pix_tready, s_tab_tready}))
        fail("unknown value on a stream handshake output");
      if (profile_held && (m_prof_tvalid !== 1'b1 || m_prof_tdata !== held_data || m_prof_tlast !== held_last))
        fail("profile beat changed or withdrawn before it was taken");
      if (m_prof_tvalid && m_prof_tready) begin
        limit = core_segment ? profile_beats : restart_profile;
        if (profile_index >= limit) begin
          fail($sformatf("unexpected profile beat %016h", m_prof_tdata));
        end else begin
          expected = profile_memory[profile_index];
          if (m_prof_tdata !== expected)
            fail($sformatf("profile beat %0d (frame %0d radial %0d): got %016h, expected %016h",
                           profile_index, profile_index / 128, expected[58:52], m_prof_tdata, expected));
          if (m_prof_tlast !== (expected[58:52] == 7'd127))
            fail($sformatf("profile beat %0d: tlast %b", profile_index, m_prof_tlast));
        end
        profile_index <= profile_index + 1;
      end
      profile_held <= m_prof_tvalid && !m_prof_tready;
      held_data <= m_prof_tdata;
      held_last <= m_prof_tlast;

      // ready pattern
      taken = profile_index + int'(m_prof_tvalid && m_prof_tready);
      if (profile_ready_mode == 0) begin
        m_prof_tready <= 1'b1;
      end else if (profile_ready_mode == 2) begin
        // one stall of stall_left cycles once stall_beat beats have been taken
        m_prof_tready <= !(stall_left > 0 && taken >= stall_beat);
        if (stall_left > 0 && taken >= stall_beat)
          stall_left <= stall_left - 1;
      end else begin
        // sparse and dense phases with long stalls
        ready_phase <= ready_phase + 1;
        if (ready_phase[8:6] == 3'd5)
          m_prof_tready <= 1'b0;
        else if (ready_phase[6])
          m_prof_tready <= profile_random[2:0] == 3'd0;
        else
          m_prof_tready <= profile_random[2:0] != 3'd0;
      end
    end
  end

  // port measurements
  int  accepted_pixels = 0;
  int  accepted_tables = 0;
  int  window_start = 0;
  int  window_cycles = 0;
  int  window_longest = 0;
  int  boundary_frame = -1;
  bit  boundary_counts = 1'b0;
  int  boundary_longest = 0;
  int  holdoff_cycles = -1;
  int  held_run = 0;
  bit  in_frame = 1'b0;
  logic [3:0] both_history = 4'd0;
  int  stall_cycles = 0;
  int  stall_measured = 0;
  int  frame_cycles = 0;
  int  condition_frame = 0;
  int  condition_first = -1;
  int  condition_window = -1;
  int  condition_last = -1;
  int  condition_profile = -1;
  int  condition_ready_low = 0;
  int  condition_holdoff = -1;
  int  window_from = 0;
  int  last_pixel_frame = -1;
  int  last_pixel_cycle = 0;
  int  last_table_frame = -1;
  int  last_table_cycle = 0;
  int  release_frame = -1;
  int  release_from = 0;
  int  release_cycles [64];

  always @(posedge core_clk) begin : monitor
    bit both;
    bit accepted;
    if (core_rst_n && running) begin
      accepted = s_pix_tvalid && s_pix_tready;
      if (accepted)
        accepted_pixels <= accepted_pixels + 1;
      if (s_tab_tvalid && s_tab_tready)
        accepted_tables <= accepted_tables + 1;

      // input held off, longest run inside a boundary and inside a window
      if (s_pix_tvalid && !s_pix_tready) begin
        held_run = held_run + 1;
        if (boundary_frame >= 0 && held_run > boundary_longest)
          boundary_longest = held_run;
        if (boundary_frame < 0 && in_frame && held_run > window_longest)
          window_longest = held_run;
      end else begin
        // The input is released a fixed time after the merge starts. A hold-off of a cycle or two
        // while one stream runs a beat ahead of the other is not the release.
        if (release_frame >= 0 && held_run > 8) begin
          release_cycles[release_frame] = cycle - release_from;
          release_frame = -1;
        end
        held_run = 0;
      end

      // Each throughput window starts at beat window_beat of a frame, because the beats
      // ahead of it can enter the buffers before the merge of the previous frame ends.
      if (accepted) begin
        if (pixel_position[pixel_index] == window_beat) begin
          window_start = cycle;
          if (boundary_frame >= 0 && boundary_counts && boundary_longest > holdoff_cycles)
            holdoff_cycles = boundary_longest;
          if (boundary_frame >= 0 && boundary_frame == condition_frame)
            condition_holdoff = boundary_longest;
          boundary_frame = -1;
        end
        if (pixel_memory[pixel_index][33]) begin
          if (pixel_frame[pixel_index] >= window_from)
            window_cycles += cycle - window_start;
          if (pixel_frame[pixel_index] + 1 < pixel_frames) begin
            boundary_frame = pixel_frame[pixel_index];
            boundary_counts = profile_index >= 128 * boundary_frame;
            boundary_longest = 0;
          end
        end
      end

      // both last beats of a frame taken
      if (accepted && pixel_memory[pixel_index][33]) begin
        last_pixel_frame = pixel_frame[pixel_index];
        last_pixel_cycle = cycle;
      end
      if (s_tab_tvalid && s_tab_tready && table_memory[table_index][129]) begin
        last_table_frame = table_frame[table_index];
        last_table_cycle = cycle;
      end
      if (last_pixel_frame >= 0 && last_pixel_frame == last_table_frame && last_pixel_frame < 64) begin
        release_frame = last_pixel_frame;
        release_from = last_pixel_cycle > last_table_cycle ? last_pixel_cycle : last_table_cycle;
        last_pixel_frame = -1;
        last_table_frame = -1;
      end

      // A two-entry buffer stays full for a cycle or two after a gap on the other stream,
      // so stalls are judged only after both streams were valid for five cycles.
      both = s_pix_tvalid && s_tab_tvalid;
      if (in_frame && both && both_history == 4'hF) begin
        stall_measured++;
        if (!s_pix_tready || !s_tab_tready)
          stall_cycles++;
      end
      if (in_frame)
        frame_cycles++;

      // long frame of the turnaround condition
      if (condition_first >= 0 && condition_last < 0 && !m_prof_tready)
        condition_ready_low++;
      if (accepted && condition_frame > 0 && pixel_frame[pixel_index] == condition_frame) begin
        if (pixel_position[pixel_index] == 0) begin
          condition_first = cycle;
          condition_profile = profile_index;
        end
        if (pixel_position[pixel_index] == window_beat)
          condition_window = cycle;
        if (pixel_memory[pixel_index][33])
          condition_last = cycle;
      end
      both_history <= {both_history[2:0], both};
      if (accepted && pixel_memory[pixel_index][32])
        in_frame = 1'b1;
      if (accepted && pixel_memory[pixel_index][33])
        in_frame = 1'b0;
    end
  end

  // watchdog
  int cycle_limit = 1000000;

  bit concluded = 1'b0;

  always @(posedge core_clk)
    if (running && !concluded && cycle > cycle_limit) begin
      concluded = 1'b1;
      $display("ERROR: watchdog at cycle %0d: pixel beat %0d of %0d, table beat %0d of %0d, profile beat %0d of %0d",
               cycle, pixel_index, pixel_beats, table_index, table_beats, profile_index, profile_beats);
      $display("BENCH FAIL");
      $finish;
    end

  // AXI4-Lite master
  // The master drives and samples on the falling core_clk edge after each reg_clk edge,
  // and every transfer starts one reg_clk edge after the call, or at once after a register
  // reset that sets start_now.
  // A coroutine resumed by a clock edge may already see the registers' new values, so
  // handshakes are judged from the values sampled before the edge instead.
  bit start_now = 1'b0;

  task automatic register_step();
    @(posedge reg_clk);
    @(negedge core_clk);
    if (reg_rst_n && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
      fail("unknown value on an AXI4-Lite handshake output");
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit response_seen;
    logic [1:0] response;
    int waited;
    int delay;
    if (start_now)
      start_now = 1'b0;
    else
      register_step();
    address_done = 1'b0;
    data_done = 1'b0;
    response_seen = 1'b0;
    waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = order != ORDER_DATA_FIRST;
    s_axil_wvalid = order != ORDER_ADDRESS_FIRST;
    s_axil_bready = 1'b0;
    while (!(address_done && data_done)) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      if (s_axil_bvalid)
        fail($sformatf("write response to %02h before its address and data were taken", address));
      register_step();
      waited++;
      if (address_fire) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      // the late channel starts after three cycles, so a slave that waits for both still finishes
      if (waited == 3 && order == ORDER_ADDRESS_FIRST && !data_done)
        s_axil_wvalid = 1'b1;
      if (waited == 3 && order == ORDER_DATA_FIRST && !address_done)
        s_axil_awvalid = 1'b1;
    end
    axi_random = next_random(axi_random);
    delay = int'(axi_random[1:0]);
    forever begin
      if (delay == 0)
        s_axil_bready = 1'b1;
      if (response_seen && !s_axil_bvalid)
        fail("write response withdrawn before it was taken");
      response_seen = s_axil_bvalid;
      response_fire = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      register_step();
      if (response_fire) begin
        if (response !== 2'b00)
          fail($sformatf("write to %02h: response %b", address, response));
        break;
      end
      if (delay > 0)
        delay--;
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit address_fire;
    bit response_fire;
    bit response_seen;
    logic [31:0] value;
    logic [1:0] response;
    int delay;
    if (start_now)
      start_now = 1'b0;
    else
      register_step();
    response_seen = 1'b0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    do begin
      address_fire = s_axil_arready;
      if (s_axil_rvalid)
        fail($sformatf("read response for %02h before its address was taken", address));
      register_step();
    end while (!address_fire);
    s_axil_arvalid = 1'b0;
    axi_random = next_random(axi_random);
    delay = int'(axi_random[1:0]);
    forever begin
      if (delay == 0)
        s_axil_rready = 1'b1;
      if (response_seen && !s_axil_rvalid)
        fail("read response withdrawn before it was taken");
      response_seen = s_axil_rvalid;
      response_fire = s_axil_rvalid && s_axil_rready;
      value = s_axil_rdata;
      response = s_axil_rresp;
      register_step();
      if (response_fire) begin
        data = value;
        if (response !== 2'b00)
          fail($sformatf("read of %02h: response %b", address, response));
        break;
      end
      if (delay > 0)
        delay--;
    end
    s_axil_rready = 1'b0;
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h: read %08h, expected %08h", address, value, expected));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    axi_read(address, value);
  endtask

  // sequencer helpers
  task automatic allow_frames(input int frames);
    @(negedge core_clk);
    frames_allowed = frames;
    @(posedge reg_clk);
  endtask

  task automatic wait_profile(input int beats);
    while (profile_index < beats)
      @(negedge core_clk);
  endtask

  task automatic finish_traffic();
    wait_profile(profile_beats);
    // late or extra beats would show up here
    repeat (400)
      @(negedge core_clk);
    @(posedge reg_clk);
    if (pixel_index != pixel_beats || table_index != table_beats)
      fail($sformatf("sources stopped at pixel beat %0d of %0d and table beat %0d of %0d",
                     pixel_index, pixel_beats, table_index, table_beats));
  endtask

  task automatic check_counters();
    check_register(ADDRESS_FRAME_COUNT, parameter_memory[WORD_FRAME_COUNT]);
    check_register(ADDRESS_INVALID_COUNT, parameter_memory[WORD_INVALID_COUNT]);
    check_register(ADDRESS_MISMATCH_COUNT, parameter_memory[WORD_MISMATCH_COUNT]);
  endtask

  task automatic write_clip(input logic [31:0] value);
    axi_write(ADDRESS_CLIP, value, 4'hF, ORDER_TOGETHER);
    check_register(ADDRESS_CLIP, value & 32'h3FF);
  endtask

  // runs
  task automatic run_workload();
    real throughput;
    int span;
    int previous_beat;
    int radial_cycles;
    int breaking;
    logic [31:0] wait_during;
    logic [31:0] wait_after;
    logic [31:0] wait_broken;

    // frame 0 runs the clipping at its longest, the later frames at the default
    write_clip(parameter_memory[WORD_FRAME_CLIPS]);
    allow_frames(1 << 30);
    radial_cycles = 0;
    wait_profile(1);
    previous_beat = cycle;
    for (int beat = 2; beat <= 12; beat++) begin
      wait_profile(beat);
      if (cycle - previous_beat > radial_cycles)
        radial_cycles = cycle - previous_beat;
      previous_beat = cycle;
    end
    $display("statistics unit at its longest: %0d cycles a radial bin", radial_cycles);
    write_clip(parameter_memory[WORD_FRAME_CLIPS + 1]);
    read_register(ADDRESS_WAIT_COUNT, wait_during);

    // the condition's frame and the boundary after it
    while (condition_holdoff < 0 && profile_index < profile_beats)
      @(negedge core_clk);
    read_register(ADDRESS_WAIT_COUNT, wait_after);
    span = condition_last - condition_window;
    $display("frame %0d: beats %0d to last taken over %0d cycles, profile ready low for %0d of them",
             condition_frame, window_beat, span, condition_ready_low);
    if (condition_holdoff < 0) begin
      fail("the hold-off after the condition's frame was not measured");
    end else begin
      $display("FIGURE holdoff_cycles %0d", condition_holdoff);
      if (condition_holdoff > HOLDOFF_LIMIT)
        fail($sformatf("hold-off of %0d cycles is above %0d", condition_holdoff, HOLDOFF_LIMIT));
    end
    if (span < CONDITION_FRAME_CYCLES)
      fail($sformatf("the condition's frame lasted %0d cycles, below %0d", span, CONDITION_FRAME_CYCLES));
    if (condition_profile < 0 || condition_profile >= 128 * condition_frame)
      fail("the previous profile had left before the condition's frame started");
    if (condition_ready_low != CONDITION_STALL_CYCLES)
      fail($sformatf("profile ready low for %0d cycles in the condition's frame, not %0d",
                     condition_ready_low, CONDITION_STALL_CYCLES));
    if (wait_after != wait_during)
      fail($sformatf("the merge waited %0d cycles under the turnaround condition", wait_after - wait_during));

    // The next frame is too short for the statistics unit, so its merge waits. The boundaries share
    // their frame edges, and every waiting cycle delays the release of the input.
    breaking = condition_frame + 1;
    while (!(pixel_index < pixel_beats && pixel_frame[pixel_index] == breaking + 1
             && pixel_position[pixel_index] > window_beat) && profile_index < profile_beats)
      @(negedge core_clk);
    read_register(ADDRESS_WAIT_COUNT, wait_broken);
    $display("merge after frame %0d waited %0d cycles, input released %0d cycles after the last beats against %0d after frame %0d",
             breaking, wait_broken - wait_after, release_cycles[breaking], release_cycles[condition_frame], condition_frame);
    if (wait_broken == wait_after)
      fail($sformatf("the merge after frame %0d did not wait", breaking));
    if (release_cycles[breaking] < 0 || release_cycles[condition_frame] < 0)
      fail("a release of the input after a frame was not measured");
    else if (wait_broken - wait_after != release_cycles[breaking] - release_cycles[condition_frame])
      fail($sformatf("WAIT_COUNT rose by %0d, the release came %0d cycles later", wait_broken - wait_after,
                     release_cycles[breaking] - release_cycles[condition_frame]));

    finish_traffic();
    if (window_cycles <= 0) begin
      fail("no throughput window was measured");
      window_cycles = 1;
    end
    throughput = real'(parameter_memory[WORD_WINDOW_CONTRIBUTIONS]) / real'(window_cycles);
    $display("FIGURE contributions_per_cycle %.4f", throughput);
    if (throughput < THROUGHPUT_LIMIT)
      fail($sformatf("%.4f contributions a cycle is below %.2f", throughput, THROUGHPUT_LIMIT));
    if (window_longest > 64)
      fail($sformatf("input held off for %0d cycles inside a measured window", window_longest));
    check_counters();
  endtask

  task automatic run_bursts();
    for (int frame = 0; frame < pixel_frames; frame++) begin
      allow_frames(frame + 1);
      wait_profile(128 * (frame + 1));
    end
    finish_traffic();
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("stall check covered %0d of %0d frame cycles", stall_measured, frame_cycles);
    if (stall_cycles != 0)
      fail($sformatf("%0d stall cycles", stall_cycles));
    if (stall_measured * 2 < frame_cycles)
      fail("too few cycles with both streams valid to judge stalls");
    check_counters();
  endtask

  task automatic run_edges();
    write_clip(parameter_memory[WORD_CLIP]);
    allow_frames(1 << 30);
    finish_traffic();
    check_counters();
  endtask

  task automatic run_clipping();
    for (int frame = 0; frame < pixel_frames; frame++) begin
      write_clip(parameter_memory[WORD_FRAME_CLIPS + frame]);
      allow_frames(frame + 1);
      wait_profile(128 * (frame + 1));
    end
    finish_traffic();
    check_counters();
    // every frame started after the previous profile, so the merge never waited
    check_register(ADDRESS_WAIT_COUNT, 32'd0);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous;

    // defaults
    check_register(ADDRESS_ID, IDENTIFICATION);
    check_register(ADDRESS_CLIP, DEFAULT_CLIP);
    check_register(ADDRESS_FRAME_COUNT, 32'd0);
    check_register(ADDRESS_INVALID_COUNT, 32'd0);
    check_register(ADDRESS_MISMATCH_COUNT, 32'd0);
    check_register(ADDRESS_WAIT_COUNT, 32'd0);
    check_register(8'h18, 32'd0);
    check_register(8'h40, 32'd0);
    check_register(8'hFC, 32'd0);

    // channel order and byte strobes
    // Every k written here is 2.875 or more, which never removes a sector, so the
    // profiles do not depend on the frame at which a write lands.
    axi_write(ADDRESS_CLIP, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    check_register(ADDRESS_CLIP, 32'h0000_03FF);
    axi_write(ADDRESS_CLIP, 32'h0000_0040, 4'h1, ORDER_ADDRESS_FIRST);
    check_register(ADDRESS_CLIP, 32'h0000_0340);
    axi_write(ADDRESS_CLIP, 32'hFFFF_FD77, 4'h2, ORDER_DATA_FIRST);
    check_register(ADDRESS_CLIP, 32'h0000_0140);
    axi_write(ADDRESS_CLIP, 32'h1234_5678, 4'h0, ORDER_TOGETHER);
    check_register(ADDRESS_CLIP, 32'h0000_0140);
    axi_write(ADDRESS_CLIP, 32'hFFFF_0000, 4'hC, ORDER_DATA_FIRST);
    check_register(ADDRESS_CLIP, 32'h0000_0140);
    axi_write(ADDRESS_CLIP, 32'hFFFF_FE55, 4'h1, ORDER_DATA_FIRST);
    check_register(ADDRESS_CLIP, 32'h0000_0155);
    axi_write(ADDRESS_CLIP, 32'h0000_0140, 4'h3, ORDER_DATA_FIRST);
    check_register(ADDRESS_CLIP, 32'h0000_0140);

    // read-only and unmapped addresses ignore writes
    axi_write(ADDRESS_ID, 32'h0, 4'hF, ORDER_ADDRESS_FIRST);
    axi_write(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    axi_write(ADDRESS_INVALID_COUNT, 32'hFFFF_FFFF, 4'hF, ORDER_DATA_FIRST);
    axi_write(8'h20, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    check_register(ADDRESS_ID, IDENTIFICATION);
    check_register(ADDRESS_FRAME_COUNT, 32'd0);
    check_register(ADDRESS_INVALID_COUNT, 32'd0);
    check_register(8'h20, 32'd0);
    check_register(ADDRESS_CLIP, 32'h0000_0140);

    // a read and a write of CLIP in the same cycle may see either value
    fork
      axi_write(ADDRESS_CLIP, 32'h0000_0250, 4'hF, ORDER_TOGETHER);
      read_register(ADDRESS_CLIP, value);
    join
    if (value !== 32'h0000_0140 && value !== 32'h0000_0250)
      fail($sformatf("CLIP read beside a write gave %08h", value));
    check_register(ADDRESS_CLIP, 32'h0000_0250);

    // counters move only upwards while frames run
    allow_frames(1 << 30);
    previous = 0;
    while (profile_index < profile_beats) begin
      read_register(ADDRESS_INVALID_COUNT, value);
      if (value < previous || value > parameter_memory[WORD_INVALID_COUNT])
        fail($sformatf("INVALID_COUNT read %0d after %0d", value, previous));
      previous = value;
      repeat (50)
        @(posedge reg_clk);
    end
    finish_traffic();
    check_counters();
    check_register(ADDRESS_ID, IDENTIFICATION);
  endtask

  task automatic run_core_reset();
    int skew_wait;
    write_clip(parameter_memory[WORD_CLIP]);
    allow_frames(1 << 30);

    // reset in mid-frame while a profile leaves, preferably with two unpaired pixel beats buffered
    wait_profile(40);
    skew_wait = 0;
    while (pixel_index < restart_pixel && skew_wait < 20000
           && !(pixel_position[pixel_index] > 0 && accepted_pixels - accepted_tables >= 2)) begin
      @(negedge core_clk);
      skew_wait++;
    end
    $display("core reset at cycle %0d: pixel beat %0d, table beat %0d, profile beat %0d, %0d unpaired",
             cycle, pixel_index, table_index, profile_index, accepted_pixels - accepted_tables);
    if (pixel_index >= restart_pixel)
      $display("note: the pixel source had finished before the reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_segment = 1'b1;
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b1;

    // the sources offer a beat in the first cycle after the reset
    @(posedge core_clk);
    #0.1;
    if (!s_pix_tvalid || !s_tab_tvalid)
      fail("no beat offered in the first cycle after the core reset");
    if (s_pix_tready || s_tab_tready)
      fail("an input is ready during the clear sweep");

    @(posedge reg_clk);
    check_register(ADDRESS_CLIP, parameter_memory[WORD_CLIP]);
    check_register(ADDRESS_FRAME_COUNT, 32'd0);
    finish_traffic();
    check_counters();
  endtask

  task automatic register_reset(input string transfer);
    $display("register reset with %s at cycle %0d: pixel beat %0d, profile beat %0d",
             transfer, cycle, pixel_index, profile_index);
    reg_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (6)
      register_step();
    if (s_axil_bvalid || s_axil_rvalid)
      fail($sformatf("a response survived the register reset with %s", transfer));
    reg_rst_n = 1'b1;
    start_now = 1'b1;
  endtask

  // present one channel until it is taken, then leave it idle
  task automatic offer_channel(input bit address, input bit read);
    bit fired;
    register_step();
    if (read) begin
      s_axil_araddr = ADDRESS_CLIP;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b0;
    end else if (address) begin
      s_axil_awaddr = ADDRESS_CLIP;
      s_axil_awvalid = 1'b1;
    end else begin
      s_axil_wdata = 32'h0000_03C0;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
    end
    s_axil_bready = 1'b0;
    do begin
      fired = read ? s_axil_arready : address ? s_axil_awready : s_axil_wready;
      register_step();
    end while (!fired);
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (2)
      register_step();
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    write_clip(parameter_memory[WORD_CLIP]);
    allow_frames(1 << 30);

    // a write whose response waits, then a read in the first cycle after the reset
    while (pixel_index < pixel_beats && !(pixel_frame[pixel_index] >= 1 && pixel_position[pixel_index] >= 100))
      @(negedge core_clk);
    register_step();
    s_axil_awaddr = ADDRESS_CLIP;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_03C0;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    repeat (3)
      register_step();
    register_reset("a write response waiting");
    axi_read(ADDRESS_CLIP, value);
    if (value !== DEFAULT_CLIP)
      fail($sformatf("CLIP read %08h after the register reset", value));
    axi_write(ADDRESS_CLIP, 32'h0000_0150, 4'h3, ORDER_ADDRESS_FIRST);
    check_register(ADDRESS_CLIP, 32'h0000_0150);

    // write address taken without data, then a write in the first cycle
    offer_channel(1'b1, 1'b0);
    register_reset("a write address held");
    axi_write(ADDRESS_CLIP, 32'h0000_0160, 4'h3, ORDER_TOGETHER);
    check_register(ADDRESS_CLIP, 32'h0000_0160);

    // write data taken without an address, then a write with its address first
    offer_channel(1'b0, 1'b0);
    register_reset("write data held");
    axi_write(ADDRESS_CLIP, 32'h0000_0170, 4'h3, ORDER_ADDRESS_FIRST);
    check_register(ADDRESS_CLIP, 32'h0000_0170);

    // read response waiting, then a read in the first cycle
    offer_channel(1'b0, 1'b1);
    register_reset("a read response waiting");
    check_register(ADDRESS_CLIP, DEFAULT_CLIP);
    finish_traffic();
    check_counters();
  endtask

  task automatic run_plain();
    allow_frames(1 << 30);
    finish_traffic();
    check_counters();
  endtask

  task automatic run_backpressure();
    allow_frames(1 << 30);
    finish_traffic();
    // only boundaries where every earlier profile had left count, so the merge did not wait
    if (holdoff_cycles < 0)
      fail("no frame boundary met the hold-off condition");
    $display("hold-off under profile back-pressure: %0d cycles", holdoff_cycles);
    if (holdoff_cycles > HOLDOFF_LIMIT)
      fail($sformatf("hold-off of %0d cycles is above %0d", holdoff_cycles, HOLDOFF_LIMIT));
    check_counters();
  endtask

  task automatic run_short();
    logic [31:0] waited;
    allow_frames(1 << 30);
    finish_traffic();
    check_counters();
    // back-to-back short frames make the merge wait for the statistics unit
    read_register(ADDRESS_WAIT_COUNT, waited);
    $display("merge waited %0d cycles for the statistics unit", waited);
    if (waited == 0)
      fail("WAIT_COUNT stayed at zero");
  endtask

  // frame structure of the loaded beats
  task automatic index_stream(input bit pixels, input int beats);
    int frame;
    int position;
    int remaining;
    logic user;
    logic last;
    frame = -1;
    position = 0;
    for (int index = 0; index < beats; index++) begin
      user = pixels ? pixel_memory[index][32] : table_memory[index][128];
      if (user) begin
        frame++;
        position = 0;
      end
      if (pixels) begin
        pixel_frame[index] = frame;
        pixel_position[index] = position;
      end else begin
        table_frame[index] = frame;
        table_position[index] = position;
      end
      position++;
    end
    remaining = 0;
    for (int index = beats - 1; index >= 0; index--) begin
      last = pixels ? pixel_memory[index][33] : table_memory[index][129];
      user = pixels ? pixel_memory[index][32] : table_memory[index][128];
      if (last)
        remaining = 0;
      if (pixels)
        pixel_remaining[index] = remaining;
      else
        table_remaining[index] = remaining;
      remaining = user ? 0 : remaining + 1;
    end
    if (pixels)
      pixel_frames = frame + 1;
  endtask

  // main sequence
  initial begin
    string prefix;
    string kinds [4] = '{"_parameters.hex", "_pixels.hex", "_table.hex", "_profile.hex"};
    bit files_found;
    int file;
    int repeat_first;
    int repeat_beats;
    int repeat_count;
    int repeat_end;
    int extra;

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_pix_tvalid = 1'b0;
    s_pix_tdata = '0;
    s_pix_tuser = 1'b0;
    s_pix_tlast = 1'b0;
    s_tab_tvalid = 1'b0;
    s_tab_tdata = '0;
    s_tab_tuser = 1'b0;
    s_tab_tlast = 1'b0;
    m_prof_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    #0.5;
    pixel_random = 32'h9E37_79B9 ^ seed;
    table_random = 32'h7F4A_7C15 ^ (seed << 8);
    profile_random = 32'h2545_F491 ^ (seed << 16);
    axi_random = 32'h6C07_8965 ^ (seed << 4);

    for (int index = 0; index < PARAMETER_WORDS; index++)
      parameter_memory[index] = 32'hFFFF_FFFF;
    for (int index = 0; index < MAX_BEATS; index++) begin
      pixel_memory[index] = '0;
      table_memory[index] = '0;
      profile_memory[index] = '0;
    end
    prefix = {"tests/cases/", test_name};
    files_found = 1'b1;
    foreach (kinds[kind]) begin
      file = $fopen({prefix, kinds[kind]}, "r");
      if (file == 0)
        files_found = 1'b0;
      else
        $fclose(file);
    end
    if (files_found) begin
      $readmemh({prefix, "_parameters.hex"}, parameter_memory);
      $readmemh({prefix, "_pixels.hex"}, pixel_memory);
      $readmemh({prefix, "_table.hex"}, table_memory);
      $readmemh({prefix, "_profile.hex"}, profile_memory);
    end

    pixel_beats = int'(parameter_memory[WORD_PIXEL_BEATS]);
    table_beats = int'(parameter_memory[WORD_TABLE_BEATS]);
    profile_beats = int'(parameter_memory[WORD_PROFILE_BEATS]);
    restart_pixel = int'(parameter_memory[WORD_RESTART_PIXEL]);
    restart_table = int'(parameter_memory[WORD_RESTART_TABLE]);
    restart_profile = int'(parameter_memory[WORD_RESTART_PROFILE]);
    window_beat = int'(parameter_memory[WORD_WINDOW_BEAT]);
    window_from = int'(parameter_memory[WORD_WINDOW_FROM]);
    foreach (release_cycles[frame])
      release_cycles[frame] = -1;
    condition_frame = int'(parameter_memory[WORD_CONDITION_FRAME]);
    repeat_first = int'(parameter_memory[WORD_REPEAT_FIRST]);
    repeat_beats = int'(parameter_memory[WORD_REPEAT_BEATS]);
    repeat_count = int'(parameter_memory[WORD_REPEAT_COUNT]);
    repeat_end = repeat_first + repeat_beats * repeat_count;

    // a run of beats repeated in a frame is stored once
    if (files_found && repeat_count > 1 && repeat_end <= pixel_beats && repeat_end <= table_beats
        && pixel_beats <= MAX_BEATS && table_beats <= MAX_BEATS) begin
      extra = repeat_beats * (repeat_count - 1);
      for (int index = pixel_beats - 1; index >= repeat_end; index--)
        pixel_memory[index] = pixel_memory[index - extra];
      for (int index = table_beats - 1; index >= repeat_end; index--)
        table_memory[index] = table_memory[index - extra];
      for (int index = repeat_first + repeat_beats; index < repeat_end; index++) begin
        pixel_memory[index] = pixel_memory[index - repeat_beats];
        table_memory[index] = table_memory[index - repeat_beats];
      end
    end

    if (!files_found || parameter_memory[WORD_PIXEL_BEATS] === 32'hFFFF_FFFF
        || pixel_beats <= 0 || pixel_beats > MAX_BEATS
        || table_beats <= 0 || table_beats > MAX_BEATS || profile_beats <= 0 || profile_beats > MAX_BEATS
        || (repeat_count > 1 && (repeat_end > pixel_beats || repeat_end > table_beats))
        || $isunknown(pixel_memory[pixel_beats - 1]) || $isunknown(table_memory[table_beats - 1])
        || $isunknown(profile_memory[profile_beats - 1])) begin
      $display("ERROR: case files for run '%s' are missing or incomplete", test_name);
      $display("BENCH FAIL");
      $finish;
      wait (0);
    end
    index_stream(1'b1, pixel_beats);
    index_stream(1'b0, table_beats);
    cycle_limit = 36000 * (profile_beats / 128 + 2) + 4 * pixel_beats;

    // settings of each run
    pixel_gap = 40;
    table_gap = 40;
    case (test_name)
      "workload": begin
        pixel_gap = 0;
        table_gap = 16;
        table_quiet_edge = 64;
        // one stall of the condition's length while the statistics unit works on the frame before
        profile_ready_mode = 2;
        stall_beat = 128 * (condition_frame - 1) + 16;
        stall_left = CONDITION_STALL_CYCLES;
      end
      "bursts": begin
        pixel_gap = 16;
        table_gap = 0;
      end
      "wrap": begin
        // both streams without gaps, so that the lanes take the pixels in turn
        pixel_gap = 0;
        table_gap = 0;
      end
      "backpressure": begin
        pixel_gap = 0;
        table_quiet_edge = 64;
        profile_ready_mode = 1;
      end
      "short": begin
        // The profile stalls with radial 127 of frame 1 staged and its reads done, until the next
        // frame has been merged, so the statistics unit must hold that frame back.
        profile_ready_mode = 2;
        stall_beat = 128 + 124;
        stall_left = 1500;
      end
      default: ;
    endcase
    $display("run %s, seed %0d, core clock %.4f ns: %0d pixel beats, %0d table beats, %0d profile beats",
             test_name, seed, period_ns, pixel_beats, table_beats, profile_beats);

    // both resets for eight register clock cycles
    repeat (8)
      @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    running = 1'b1;
    @(posedge reg_clk);

    case (test_name)
      "workload": run_workload();
      "bursts": run_bursts();
      "edges": run_edges();
      "saturation": run_plain();
      "clipping": run_clipping();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "backpressure": run_backpressure();
      "short": run_short();
      "mismatch": run_plain();
      "wrap": run_plain();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (!concluded) begin
      concluded = 1'b1;
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
