module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_valid,
  input  logic [68:0] pixel,
  output logic        pixel_taken,
  output logic        idle,
  input  logic        accumulate_hold,
  input  logic        sweep_read,
  input  logic [9:0]  sweep_read_addr,
  output logic [63:0] sweep_data,
  input  logic        sweep_clear,
  input  logic [9:0]  sweep_clear_addr
);

  logic        head_valid;
  logic        head_ready;
  logic [68:0] head_pixel;
  logic        scaled_valid;
  logic        scaled_ready;
  logic [19:0] scaled_count;
  logic [9:0]  base_bin;
  logic [2:0]  flags;
  logic [8:0]  base_weight;
  logic [7:0]  weight_radial;
  logic [7:0]  weight_sector;
  logic [7:0]  weight_diagonal;
  logic        contribution_valid;
  logic        contribution_ready;
  logic [9:0]  contribution_bin;
  logic [8:0]  contribution_weight;
  logic [19:0] contribution_count;
  logic        read_enable;
  logic [9:0]  read_address;
  logic [31:0] signal_read_data;
  logic [31:0] weight_read_data;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] signal_write_data;
  logic [31:0] weight_write_data;
  logic        queue_busy;
  logic        scaler_busy;
  logic        splitter_busy;
  logic        accumulator_busy;

  lane_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .head_ready(head_ready),
    .head_valid(head_valid),
    .head_pixel(head_pixel),
    .pixel_taken(pixel_taken),
    .busy(queue_busy)
  );

  lane_scaler u_scaler (
    .clk(clk),
    .rst_n(rst_n),
    .pixel_valid(head_valid),
    .pixel(head_pixel),
    .pixel_ready(head_ready),
    .scaled_valid(scaled_valid),
    .scaled_ready(scaled_ready),
    .scaled_count(scaled_count),
    .base_bin(base_bin),
    .flags(flags),
    .base_weight(base_weight),
    .weight_radial(weight_radial),
    .weight_sector(weight_sector),
    .weight_diagonal(weight_diagonal),
    .busy(scaler_busy)
  );

  lane_splitter u_splitter (
    .clk(clk),
    .rst_n(rst_n),
    .scaled_valid(scaled_valid),
    .scaled_ready(scaled_ready),
    .scaled_count(scaled_count),
    .base_bin(base_bin),
    .flags(flags),
    .base_weight(base_weight),
    .weight_radial(weight_radial),
    .weight_sector(weight_sector),
    .weight_diagonal(weight_diagonal),
    .contribution_valid(contribution_valid),
    .contribution_ready(contribution_ready),
    .contribution_bin(contribution_bin),
    .contribution_weight(contribution_weight),
    .contribution_count(contribution_count),
    .busy(splitter_busy)
  );

  lane_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .contribution_valid(contribution_valid),
    .contribution_ready(contribution_ready),
    .contribution_bin(contribution_bin),
    .contribution_weight(contribution_weight),
    .contribution_count(contribution_count),
    .accumulate_hold(accumulate_hold),
    .sweep_read(sweep_read),
    .sweep_read_addr(sweep_read_addr),
    .sweep_clear(sweep_clear),
    .sweep_clear_addr(sweep_clear_addr),
    .sweep_data(sweep_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .signal_read_data(signal_read_data),
    .weight_read_data(weight_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .signal_write_data(signal_write_data),
    .weight_write_data(weight_write_data),
    .busy(accumulator_busy)
  );

  // S[31:0]
  sram_2p_1024x32 u_signal_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(signal_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(signal_write_data)
  );

  // {W[19:0], N[11:0]}
  sram_2p_1024x32 u_weight_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(weight_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(weight_write_data)
  );

  // empty after this edge, last write included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(queue_busy || scaler_busy || splitter_busy || accumulator_busy);
    end
  end

endmodule
