`timescale 1ns/1ps
module stream_window_monitor (
  input logic core_clk,
  input logic s_pix_tvalid,
  input logic s_pix_tready,
  input logic s_pix_tuser,
  input logic s_pix_tlast
);

  int  frame = -1;
  real first_ns = -1.0;
  real last_ns = -1.0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  longint cycle = 0;

  // frame 1 of the workload, from its first pixel beat taken to its last
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (s_pix_tvalid && s_pix_tready) begin
      if (s_pix_tuser)
        frame = frame + 1;
      if (frame == 1) begin
        if (first_ns < 0.0) begin
          first_ns = $realtime;
          first_cycle = cycle;
        end
        if (s_pix_tlast) begin
          last_ns = $realtime;
          last_cycle = cycle;
        end
      end
    end
  end

  final
    $display("stream window: frame 1 from %.3f ns to %.3f ns, %0d cycles", first_ns, last_ns, last_cycle - first_cycle);

endmodule

bind tb_azimuthal_integrator stream_window_monitor u_stream_window (.*);
