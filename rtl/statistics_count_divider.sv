module statistics_count_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        wide,
  input  logic [58:0] dividend,
  input  logic [3:0]  divisor,
  output logic        busy,
  output logic [63:0] quotient
);

  localparam int DIGITS_PER_CYCLE = 4;

  logic [3:0]  count;
  logic [2:0]  remainder;
  logic [3:0]  divisor_one;
  logic [4:0]  divisor_two;
  logic [4:0]  divisor_three;
  logic [2:0]  next_remainder;
  logic [63:0] next_quotient;
  logic        divide_clock;

  assign busy = (count != 4'd0);

  // radix-4 digits
  always_comb begin
    logic [4:0] partial;
    next_remainder = remainder;
    next_quotient = quotient;
    for (int i = 0; i < DIGITS_PER_CYCLE; i++) begin
      partial = {next_remainder, next_quotient[63:62]};
      if (partial >= divisor_three) begin
        next_remainder = 3'(partial - divisor_three);
        next_quotient = {next_quotient[61:0], 2'd3};
      end else if (partial >= divisor_two) begin
        next_remainder = 3'(partial - divisor_two);
        next_quotient = {next_quotient[61:0], 2'd2};
      end else if (partial >= {1'b0, divisor_one}) begin
        next_remainder = 3'(partial - {1'b0, divisor_one});
        next_quotient = {next_quotient[61:0], 2'd1};
      end else begin
        next_remainder = partial[2:0];
        next_quotient = {next_quotient[61:0], 2'd0};
      end
    end
  end

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (start) begin
      count <= wide ? 4'd8 : 4'd4;
    end else begin
      count <= count - 4'd1;
    end
  end

  // a narrow dividend of 27 bits is placed so that four cycles leave its quotient in the low 32 bits
  always_ff @(posedge divide_clock) begin
    if (start) begin
      remainder <= 3'd0;
      quotient <= wide ? {5'd0, dividend} : {5'd0, dividend[26:0], 32'd0};
      divisor_one <= divisor;
      divisor_two <= {divisor, 1'b0};
      divisor_three <= {divisor, 1'b0} + {1'b0, divisor};
    end else begin
      remainder <= next_remainder;
      quotient <= next_quotient;
    end
  end

endmodule
