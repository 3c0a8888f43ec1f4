`timescale 1ns / 1ps

module tb_four_state;

  localparam real CORE_PERIOD_NS = 9.7087;
  localparam int EFFECT_EDGES = 4;
  localparam int REG_RELEASE_EDGES = 16;
  localparam int CORE_RELEASE_EDGES = 24;
  localparam int RUN_CYCLES = 1200;
  localparam int CONTROLS = 12;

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

  // reg_clk rises with every other core_clk edge
  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // idle inputs
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    s_pix_tdata = '0;
    s_pix_tuser = 1'b0;
    s_pix_tlast = 1'b0;
    s_pix_tvalid = 1'b0;
    s_tab_tdata = '0;
    s_tab_tuser = 1'b0;
    s_tab_tlast = 1'b0;
    s_tab_tvalid = 1'b0;
    m_prof_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
  end

  // control outputs
  string control_names [CONTROLS] = '{
    "s_pix_tready", "s_tab_tready", "m_prof_tvalid", "m_prof_tlast",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "scan_out"
  };

  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    unknown[0] = $isunknown(s_pix_tready);
    unknown[1] = $isunknown(s_tab_tready);
    unknown[2] = $isunknown(m_prof_tvalid);
    unknown[3] = $isunknown(m_prof_tlast);
    unknown[4] = $isunknown(s_axil_awready);
    unknown[5] = $isunknown(s_axil_wready);
    unknown[6] = $isunknown(s_axil_bvalid);
    unknown[7] = $isunknown(s_axil_bresp);
    unknown[8] = $isunknown(s_axil_arready);
    unknown[9] = $isunknown(s_axil_rvalid);
    unknown[10] = $isunknown(s_axil_rresp);
    unknown[11] = $isunknown(scan_out);
    return unknown;
  endfunction

  // sampled at every falling core_clk edge once both resets have acted
  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;
  int core_cycle = 0;
  logic [CONTROLS-1:0] ever_unknown = '0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(negedge core_clk) begin : sample
    logic [CONTROLS-1:0] unknown;
    if (checking) begin
      samples++;
      unknown = unknown_controls();
      ever_unknown |= unknown;
      for (int index = 0; index < CONTROLS; index++)
        if (unknown[index]) begin
          failures++;
          if (failures <= 20)
            $display("cycle %0d: %s is unknown (core_rst_n %b, reg_rst_n %b)",
                     core_cycle, control_names[index], core_rst_n, reg_rst_n);
        end
    end
  end

  // both resets from time zero, the register reset released first
  initial begin
    repeat (EFFECT_EDGES)
      @(posedge reg_clk);
    @(negedge core_clk);
    checking = 1'b1;
    $display("checking from cycle %0d", core_cycle);

    repeat (REG_RELEASE_EDGES - EFFECT_EDGES)
      @(posedge reg_clk);
    @(negedge core_clk);
    reg_rst_n = 1'b1;
    $display("reg_rst_n released at cycle %0d", core_cycle);

    repeat (CORE_RELEASE_EDGES - REG_RELEASE_EDGES)
      @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core_rst_n released at cycle %0d", core_cycle);

    repeat (RUN_CYCLES)
      @(posedge core_clk);
    @(negedge core_clk);

    $display("s_pix_tready %b, s_tab_tready %b, m_prof_tvalid %b, awready %b, wready %b, arready %b at cycle %0d",
             s_pix_tready, s_tab_tready, m_prof_tvalid, s_axil_awready, s_axil_wready, s_axil_arready,
             core_cycle);
    for (int index = 0; index < CONTROLS; index++)
      if (ever_unknown[index])
        $display("%s was unknown", control_names[index]);
    if (samples == 0 || failures != 0) begin
      $display("four-state check FAILED: %0d unknown values in %0d samples", failures, samples);
      $error("control outputs unknown after reset");
    end else begin
      $display("four-state check PASSED: %0d samples, no control output unknown", samples);
    end
    $finish;
  end

endmodule
