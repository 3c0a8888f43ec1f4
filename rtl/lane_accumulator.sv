module lane_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        contribution_valid,
  output logic        contribution_ready,
  input  logic [9:0]  contribution_bin,
  input  logic [8:0]  contribution_weight,
  input  logic [19:0] contribution_count,
  input  logic        accumulate_hold,
  input  logic        sweep_read,
  input  logic [9:0]  sweep_read_addr,
  input  logic        sweep_clear,
  input  logic [9:0]  sweep_clear_addr,
  output logic [63:0] sweep_data,
  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] signal_read_data,
  input  logic [31:0] weight_read_data,
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] signal_write_data,
  output logic [31:0] weight_write_data,
  output logic        busy
);

  logic        enter;
  logic        read_collision;
  logic        address_valid;
  logic [19:0] address_count;
  logic [8:0]  address_weight;
  logic [28:0] weighted_product;
  logic        multiply_valid;
  logic [9:0]  multiply_bin;
  logic [23:0] multiply_signal;
  logic [8:0]  multiply_weight;
  logic        operand_valid;
  logic [9:0]  operand_bin;
  logic [23:0] operand_signal;
  logic [8:0]  operand_weight;
  logic [31:0] signal_read_word;
  logic [31:0] weight_read_word;
  logic        select_sum;
  logic        select_delayed1;
  logic        select_delayed2;
  logic        select_memory;
  logic        match_sum;
  logic        match_delayed1;
  logic        match_delayed2;
  logic [63:0] forward_word;
  logic [63:0] operand_word;
  logic [31:0] signal_total;
  logic [19:0] weight_total;
  logic [11:0] count_total;
  logic        signal_overflow;
  logic        weight_overflow;
  logic        count_overflow;
  logic        sum_valid;
  logic [9:0]  sum_bin;
  logic [63:0] sum_word;
  logic        delayed1_valid;
  logic [9:0]  delayed1_bin;
  logic [63:0] delayed1_word;
  logic [63:0] delayed2_word;
  logic        clear_pending;
  logic [9:0]  clear_bin;

  // address stage, shared by contributions and sweep reads
  assign contribution_ready = !accumulate_hold && !sweep_read;
  assign enter = contribution_valid && contribution_ready;

  // The contribution now in the operand stage writes its bin on the edge at which this one
  // would read it. The macro leaves that undefined, so the read is dropped and the word is forwarded.
  assign read_collision = operand_valid && (operand_bin == contribution_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      address_valid <= enter;
      read_enable <= sweep_read || (enter && !read_collision);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= sweep_read ? sweep_read_addr : contribution_bin;
    address_count <= contribution_count;
    address_weight <= contribution_weight;
  end

  // multiply stage, macro reading
  assign weighted_product = address_count * address_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_bin <= read_address;
    multiply_signal <= weighted_product[27:4];
    multiply_weight <= address_weight;
  end

  // forwarding selects, one stage ahead of their use
  assign match_sum = operand_valid && (operand_bin == multiply_bin);
  assign match_delayed1 = sum_valid && (sum_bin == multiply_bin);
  assign match_delayed2 = delayed1_valid && (delayed1_bin == multiply_bin);

  always_ff @(posedge clk) begin
    select_sum <= match_sum;
    select_delayed1 <= !match_sum && match_delayed1;
    select_delayed2 <= !match_sum && !match_delayed1 && match_delayed2;
    select_memory <= !match_sum && !match_delayed1 && !match_delayed2;
  end

  // operand stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_bin <= multiply_bin;
    operand_signal <= multiply_signal;
    operand_weight <= multiply_weight;
  end

  // read registers, straight from the macro pins
  always_ff @(posedge clk) begin
    signal_read_word <= signal_read_data;
    weight_read_word <= weight_read_data;
  end

  assign sweep_data = {weight_read_word, signal_read_word};

  // accumulate loop
  assign forward_word = ({64{select_delayed1}} & delayed1_word) | ({64{select_delayed2}} & delayed2_word) | ({64{select_memory}} & {weight_read_word, signal_read_word});
  assign operand_word = select_sum ? sum_word : forward_word;

  cla_adder #(
    .WIDTH(32)
  ) u_signal_adder (
    .augend(operand_word[31:0]),
    .addend({8'd0, operand_signal}),
    .sum(signal_total),
    .carry_out(signal_overflow)
  );

  cla_adder #(
    .WIDTH(12)
  ) u_count_adder (
    .augend(operand_word[43:32]),
    .addend(12'd1),
    .sum(count_total),
    .carry_out(count_overflow)
  );

  cla_adder #(
    .WIDTH(20)
  ) u_weight_adder (
    .augend(operand_word[63:44]),
    .addend({11'd0, operand_weight}),
    .sum(weight_total),
    .carry_out(weight_overflow)
  );

  // sum stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_bin <= operand_bin;
    sum_word <= {weight_total | {20{weight_overflow}}, count_total | {12{count_overflow}}, signal_total | {32{signal_overflow}}};
  end

  // delayed copies of the written words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed1_valid <= 1'b0;
    end else begin
      delayed1_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    delayed1_bin <= sum_bin;
    delayed1_word <= sum_word;
    delayed2_word <= delayed1_word;
  end

  // write port: sum stage, or a sweep clear one edge after it is sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= sweep_clear;
    end
  end

  always_ff @(posedge clk) begin
    clear_bin <= sweep_clear_addr;
  end

  assign write_enable = sum_valid || clear_pending;
  assign write_address = clear_pending ? clear_bin : sum_bin;
  assign signal_write_data = sum_word[31:0] & {32{!clear_pending}};
  assign weight_write_data = sum_word[63:32] & {32{!clear_pending}};

  assign busy = enter || address_valid || multiply_valid || operand_valid;

endmodule
