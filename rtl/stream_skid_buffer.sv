module stream_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic [WIDTH-1:0] s_tdata,
  input  logic             s_tvalid,
  output logic             s_tready,
  output logic [WIDTH-1:0] m_tdata,
  output logic             m_tvalid,
  input  logic             m_tready
);

  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;
  logic             head_valid;
  logic             spare_valid;
  logic             ready;
  logic             push;
  logic             pop;
  logic             head_open;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign push = s_tvalid && ready;
  assign pop = head_valid && m_tready;
  assign head_open = !head_valid || pop;

  // a push finds the spare entry empty, because ready is low while it is full
  assign head_valid_next = (head_open && (spare_valid || push)) || (head_valid && !pop);
  assign spare_valid_next = (spare_valid && !pop) || (push && !head_open);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready <= accept && !spare_valid_next;
    end
  end

  // data
  // empty entries take the input bus on every edge, so tvalid drives only the valid flags
  always_ff @(posedge clk) begin
    if (head_open) begin
      head_data <= spare_valid ? spare_data : s_tdata;
    end
    if (!spare_valid) begin
      spare_data <= s_tdata;
    end
  end

  assign s_tready = ready;
  assign m_tdata = head_data;
  assign m_tvalid = head_valid;

endmodule
