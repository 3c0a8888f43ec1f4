module statistics_profile_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [60:0] push_data,
  output logic        ready,
  output logic [63:0] m_prof_tdata,
  output logic        m_prof_tlast,
  output logic        m_prof_tvalid,
  input  logic        m_prof_tready
);

  logic [60:0] out_data;
  logic        out_last;
  logic [60:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        push_last;
  logic        out_load;
  logic        skid_clock;

  assign ready = !skid_valid;
  assign push_last = (push_data[58:52] == 7'd127);

  // m_prof_tready reaches only the enables of this register and of the two valid flags
  assign out_load = !m_prof_tvalid || m_prof_tready;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_prof_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      m_prof_tvalid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (out_load) begin
      out_last <= skid_valid ? skid_last : push && push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
  end

  // the skid entry takes every beat, and counts only when the output register is held
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
    skid_last <= push_last;
  end

  assign m_prof_tdata = {3'd0, out_data};
  assign m_prof_tlast = out_last;

endmodule
