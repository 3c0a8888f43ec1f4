`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int REPORT_LIMIT = 4;
  localparam int WINDOW = 64;

  logic       core_clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // shift mode, resets released at their pins, every functional input low
  azimuthal_integrator dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_pix_tdata(32'd0),
    .s_pix_tuser(1'b0),
    .s_pix_tlast(1'b0),
    .s_pix_tvalid(1'b0),
    .s_pix_tready(),
    .s_tab_tdata(128'd0),
    .s_tab_tuser(1'b0),
    .s_tab_tlast(1'b0),
    .s_tab_tvalid(1'b0),
    .s_tab_tready(),
    .m_prof_tdata(),
    .m_prof_tlast(),
    .m_prof_tvalid(),
    .m_prof_tready(1'b0),
    .s_axil_awaddr(8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0)
  );

  // both clocks in phase, rising at 20 ns into each period
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    reg_clk = ~reg_clk;
  end

  int          length [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  logic        received [CHAINS][$];
  int          compared [CHAINS];
  int          mismatches [CHAINS];

  // chain lengths in shift cycles, one "chain length" pair a line
  task automatic read_lengths();
    string path;
    int    handle;
    int    chain;
    int    cycles;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    for (int index = 0; index < CHAINS; index++) length[index] = 0;
    while ($fscanf(handle, "%d %d", chain, cycles) == 2) begin
      if (chain < 0 || chain >= CHAINS || cycles < 1) $fatal(1, "bad line in %s: %0d %0d", path, chain, cycles);
      length[chain] = cycles;
    end
    $fclose(handle);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) $fatal(1, "%s gives no length for chain %0d", path, index);
    end
  endtask

  // each chain runs its own 32-bit Galois sequence, so chains that are crossed or joined differ
  function automatic bit next_bit(int chain);
    bit out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  function automatic bit pattern_bit(int chain, int cycle);
    if (cycle < length[chain]) return 1'b0;
    if (cycle < 2 * length[chain]) return 1'b1;
    return next_bit(chain);
  endfunction

  // for a failing output, the input and delay that explain its random part, if any
  task automatic explain(int chain);
    int last = received[chain].size() - 1;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay < last - WINDOW; delay++) begin
        int first = last - WINDOW;
        bit match = 1'b1;
        if (first - delay < 2 * length[source]) continue;
        for (int cycle = first; cycle <= last && match; cycle++) begin
          if (received[chain][cycle] !== sent[source][cycle - delay]) match = 1'b0;
        end
        if (match) begin
          $display("scan_out[%0d] carries scan_in[%0d] after %0d cycles, not scan_in[%0d] after %0d",
                   chain, source, delay, chain, length[chain]);
          return;
        end
      end
    end
    $display("scan_out[%0d] follows no scan input at any delay", chain);
  endtask

  int cycles;
  int failed_chains;

  initial begin
    read_lengths();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1357_9BDF ^ (32'h0101_0101 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (5 * length[chain] > cycles) cycles = 5 * length[chain];
    end

    // at each falling edge the output after n rising edges is compared with the input of edge
    // n - length, and then the input of edge n is applied
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]]);
            end
          end
        end
        sent[chain].push_back(pattern_bit(chain, cycle));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0) begin
        failed_chains++;
        explain(chain);
      end
    end
    if (failed_chains > 0) $fatal(1, "scan shift failed on %0d of %0d chains", failed_chains, CHAINS);
    $display("scan shift passed: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
