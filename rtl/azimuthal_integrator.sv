module azimuthal_integrator #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [31:0]  s_pix_tdata,
  input  logic         s_pix_tuser,
  input  logic         s_pix_tlast,
  input  logic         s_pix_tvalid,
  output logic         s_pix_tready,

  input  logic [127:0] s_tab_tdata,
  input  logic         s_tab_tuser,
  input  logic         s_tab_tlast,
  input  logic         s_tab_tvalid,
  output logic         s_tab_tready,

  output logic [63:0]  m_prof_tdata,
  output logic         m_prof_tlast,
  output logic         m_prof_tvalid,
  input  logic         m_prof_tready,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // scan chains are stitched after placement and take over these ports
  assign scan_out = 8'd0;

  // resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  reset_synchronizer u_core_reset (
    .clk(core_clk),
    .reset_pin_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_sync_n(core_rst_sync_n)
  );

  reset_synchronizer u_reg_reset (
    .clk(reg_clk),
    .reset_pin_n(reg_rst_n),
    .scan_mode(scan_mode),
    .reset_sync_n(reg_rst_sync_n)
  );

  // dispatcher
  logic [LANES-1:0]       pixel_valid;
  logic [LANES-1:0][68:0] pixel;
  logic [LANES-1:0]       pixel_taken;
  logic                   clearing;
  logic                   sweep_started;
  logic                   frame_end;
  logic                   frame_end_error;
  logic [15:0]            invalid_count;
  logic [15:0]            mismatch_count;

  dispatcher #(
    .LANES(LANES)
  ) u_dispatcher (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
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
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .pixel_taken(pixel_taken),
    .merge_clearing(clearing),
    .sweep_started(sweep_started),
    .frame_end(frame_end),
    .frame_end_error(frame_end_error),
    .invalid_count(invalid_count),
    .mismatch_count(mismatch_count)
  );

  // lanes
  logic [LANES-1:0]       lane_idle;
  logic                   accumulate_hold;
  logic                   sweep_read;
  logic [9:0]             sweep_read_addr;
  logic                   sweep_clear;
  logic [9:0]             sweep_clear_addr;
  logic [LANES-1:0][63:0] sweep_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .pixel_valid(pixel_valid[i]),
      .pixel(pixel[i]),
      .pixel_taken(pixel_taken[i]),
      .idle(lane_idle[i]),
      .accumulate_hold(accumulate_hold),
      .sweep_read(sweep_read),
      .sweep_read_addr(sweep_read_addr),
      .sweep_clear(sweep_clear),
      .sweep_clear_addr(sweep_clear_addr),
      .sweep_data(sweep_data[i])
    );
  end

  // merge
  logic        frame_ready;
  logic        frame_error;
  logic        sram_busy;
  logic        read_en;
  logic [9:0]  read_addr;
  logic [63:0] read_data;
  logic [15:0] frame_count;
  logic [31:0] wait_count;

  merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .frame_end(frame_end),
    .frame_end_error(frame_end_error),
    .sweep_started(sweep_started),
    .clearing(clearing),
    .lane_idle(lane_idle),
    .accumulate_hold(accumulate_hold),
    .sweep_read(sweep_read),
    .sweep_read_addr(sweep_read_addr),
    .sweep_clear(sweep_clear),
    .sweep_clear_addr(sweep_clear_addr),
    .sweep_data(sweep_data),
    .frame_ready(frame_ready),
    .frame_error(frame_error),
    .sram_busy(sram_busy),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data),
    .frame_count(frame_count),
    .wait_count(wait_count)
  );

  // statistics
  logic [7:0] clip_k;
  logic [1:0] clip_passes;

  statistics u_statistics (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .frame_ready(frame_ready),
    .frame_error(frame_error),
    .sram_busy(sram_busy),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data),
    .clip_k(clip_k),
    .clip_passes(clip_passes),
    .m_prof_tdata(m_prof_tdata),
    .m_prof_tlast(m_prof_tlast),
    .m_prof_tvalid(m_prof_tvalid),
    .m_prof_tready(m_prof_tready)
  );

  // registers
  register_bank u_register_bank (
    .clk(reg_clk),
    .rst_n(reg_rst_sync_n),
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
    .s_axil_rready(s_axil_rready),
    .frame_count(frame_count),
    .invalid_count(invalid_count),
    .mismatch_count(mismatch_count),
    .wait_count(wait_count),
    .clip_k(clip_k),
    .clip_passes(clip_passes)
  );

endmodule
