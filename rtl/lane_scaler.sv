module lane_scaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_valid,
  input  logic [68:0] pixel,
  output logic        pixel_ready,
  output logic        scaled_valid,
  input  logic        scaled_ready,
  output logic [19:0] scaled_count,
  output logic [9:0]  base_bin,
  output logic [2:0]  flags,
  output logic [8:0]  base_weight,
  output logic [7:0]  weight_radial,
  output logic [7:0]  weight_sector,
  output logic [7:0]  weight_diagonal,
  output logic        busy
);

  logic [15:0] count;
  logic [15:0] factor;
  logic [9:0]  flagged_weight;
  logic [9:0]  remainder_weight;
  logic        load;
  logic        stage_valid_next;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [31:0] rounded_product;

  assign count = pixel[15:0];
  assign factor = pixel[31:16];

  // base bin takes what the flagged neighbors leave
  assign flagged_weight = ({2'd0, pixel[52:45]} & {10{pixel[42]}}) + ({2'd0, pixel[60:53]} & {10{pixel[43]}}) + ({2'd0, pixel[68:61]} & {10{pixel[44]}});
  assign remainder_weight = 10'd256 - flagged_weight;

  assign pixel_ready = !scaled_valid || scaled_ready;
  assign load = pixel_valid && pixel_ready;
  assign stage_valid_next = pixel_ready ? pixel_valid : scaled_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= stage_valid_next;
    end
  end

  // first half of the multiply: two 16 x 8 partial products
  always_ff @(posedge clk) begin
    if (load) begin
      product_low <= count * factor[7:0];
      product_high <= count * factor[15:8];
      base_bin <= pixel[41:32];
      flags <= pixel[44:42];
      base_weight <= remainder_weight[8:0];
      weight_radial <= pixel[52:45];
      weight_sector <= pixel[60:53];
      weight_diagonal <= pixel[68:61];
    end
  end

  // second half: sum, round half up, drop ten fraction bits, saturate to 16.4
  assign rounded_product = {product_high, 8'd0} + {8'd0, product_low} + 32'd512;
  assign scaled_count = (rounded_product[31:30] != 2'd0) ? 20'hFFFFF : rounded_product[29:10];

  assign busy = stage_valid_next;

endmodule
