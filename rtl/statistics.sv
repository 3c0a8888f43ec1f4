module statistics (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_ready,
  input  logic        frame_error,
  output logic        sram_busy,
  output logic        read_en,
  output logic [9:0]  read_addr,
  input  logic [63:0] read_data,
  input  logic [7:0]  clip_k,
  input  logic [1:0]  clip_passes,
  output logic [63:0] m_prof_tdata,
  output logic        m_prof_tlast,
  output logic        m_prof_tvalid,
  input  logic        m_prof_tready
);

  logic             stage_take;
  logic             stage_full;
  logic             stage_transfer;
  logic [23:0]      stage_head;
  logic [7:0]       stage_valid;
  logic             stage_saturated;
  logic [26:0]      stage_total;
  logic [6:0]       stage_radial;
  logic [7:0]       stage_k;
  logic [1:0]       stage_passes;
  logic             stage_error;
  logic             beat_ready;
  logic             beat_push;
  logic [60:0]      beat_data;

  statistics_sector_means u_sector_means (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_ready     (frame_ready),
    .frame_error     (frame_error),
    .clip_k          (clip_k),
    .clip_passes     (clip_passes),
    .sram_busy       (sram_busy),
    .read_en         (read_en),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .stage_take      (stage_take),
    .stage_full      (stage_full),
    .stage_transfer  (stage_transfer),
    .stage_head      (stage_head),
    .stage_valid     (stage_valid),
    .stage_saturated (stage_saturated),
    .stage_total     (stage_total),
    .stage_radial    (stage_radial),
    .stage_k         (stage_k),
    .stage_passes    (stage_passes),
    .stage_error     (stage_error)
  );

  statistics_clipping u_clipping (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stage_full      (stage_full),
    .stage_transfer  (stage_transfer),
    .stage_head      (stage_head),
    .stage_valid     (stage_valid),
    .stage_saturated (stage_saturated),
    .stage_total     (stage_total),
    .stage_radial    (stage_radial),
    .stage_k         (stage_k),
    .stage_passes    (stage_passes),
    .stage_error     (stage_error),
    .stage_take      (stage_take),
    .beat_ready      (beat_ready),
    .beat_push       (beat_push),
    .beat_data       (beat_data)
  );

  statistics_profile_output u_profile_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (beat_push),
    .push_data     (beat_data),
    .ready         (beat_ready),
    .m_prof_tdata  (m_prof_tdata),
    .m_prof_tlast  (m_prof_tlast),
    .m_prof_tvalid (m_prof_tvalid),
    .m_prof_tready (m_prof_tready)
  );

endmodule
