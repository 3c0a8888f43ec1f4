module lane_splitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scaled_valid,
  output logic        scaled_ready,
  input  logic [19:0] scaled_count,
  input  logic [9:0]  base_bin,
  input  logic [2:0]  flags,
  input  logic [8:0]  base_weight,
  input  logic [7:0]  weight_radial,
  input  logic [7:0]  weight_sector,
  input  logic [7:0]  weight_diagonal,
  output logic        contribution_valid,
  input  logic        contribution_ready,
  output logic [9:0]  contribution_bin,
  output logic [8:0]  contribution_weight,
  output logic [19:0] contribution_count,
  output logic        busy
);

  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic [3:0]  current;
  logic [3:0]  remaining;
  logic        load;
  logic [19:0] held_count;
  logic [6:0]  held_radial;
  logic [2:0]  held_sector;
  logic [8:0]  held_base_weight;
  logic [7:0]  held_weight_radial;
  logic [7:0]  held_weight_sector;
  logic [7:0]  held_weight_diagonal;
  logic        next_radial;
  logic        next_sector;

  // pending bits: base, radial, sector, diagonal, issued lowest first
  assign current = pending & ~(pending - 4'd1);
  assign remaining = pending & ~current;

  assign contribution_valid = pending != 4'd0;
  assign scaled_ready = !contribution_valid || (contribution_ready && remaining == 4'd0);
  assign load = scaled_valid && scaled_ready;

  always_comb begin
    pending_next = pending;
    if (load) begin
      pending_next = {flags, 1'b1};
    end else if (contribution_valid && contribution_ready) begin
      pending_next = remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else begin
      pending <= pending_next;
    end
  end

  // pixel register, also the second stage of the scaling multiply
  always_ff @(posedge clk) begin
    if (load) begin
      held_count <= scaled_count;
      held_radial <= base_bin[9:3];
      held_sector <= base_bin[2:0];
      held_base_weight <= base_weight;
      held_weight_radial <= weight_radial;
      held_weight_sector <= weight_sector;
      held_weight_diagonal <= weight_diagonal;
    end
  end

  // neighbor bins
  assign next_radial = current[1] || current[3];
  assign next_sector = current[2] || current[3];
  assign contribution_bin = {held_radial + {6'd0, next_radial}, held_sector + {2'd0, next_sector}};

  assign contribution_weight = ({9{current[0]}} & held_base_weight) | ({9{current[1]}} & {1'b0, held_weight_radial}) | ({9{current[2]}} & {1'b0, held_weight_sector}) | ({9{current[3]}} & {1'b0, held_weight_diagonal});
  assign contribution_count = held_count;

  assign busy = pending_next != 4'd0;

endmodule
