module statistics_sector_means (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_ready,
  input  logic             frame_error,
  input  logic [7:0]       clip_k,
  input  logic [1:0]       clip_passes,
  output logic             sram_busy,
  output logic             read_en,
  output logic [9:0]       read_addr,
  input  logic [63:0]      read_data,
  input  logic             stage_take,
  output logic             stage_full,
  output logic             stage_transfer,
  output logic [23:0]      stage_head,
  output logic [7:0]       stage_valid,
  output logic             stage_saturated,
  output logic [26:0]      stage_total,
  output logic [6:0]       stage_radial,
  output logic [7:0]       stage_k,
  output logic [1:0]       stage_passes,
  output logic             stage_error
);

  localparam int DIGITS_PER_CYCLE = 2;
  localparam logic [3:0] DIVIDE_CYCLES = 4'(12 / DIGITS_PER_CYCLE);

  logic        pending;
  logic [7:0]  pending_k;
  logic [1:0]  pending_passes;
  logic        pending_error;
  logic        active;
  logic        reading;
  logic        start;
  logic        last_read;
  logic        issue;
  logic        read_wait;
  logic        read_arrive;

  logic        word_valid;
  logic [31:0] word_sum;
  logic [19:0] word_weight;
  logic        word_empty;
  logic        word_over;
  logic        word_saturated;
  logic        consume;

  logic [3:0]  divide_count;
  logic [19:0] divide_remainder;
  logic [23:0] divide_bits;
  logic [19:0] divide_weight;
  logic [21:0] divide_weight3;
  logic        divide_saturated;
  logic [19:0] next_remainder;
  logic [23:0] next_bits;
  logic        divide_last;
  logic        divide_step;
  logic        divide_load;
  logic        direct_write;

  logic [3:0]  stage_fill;
  logic [2:0]  transfer_count;
  logic [7:0][23:0] stage_means;
  logic [7:0]  stage_sat;
  logic        stage_accept;
  logic        stage_write;
  logic        stage_first;
  logic        total_add;
  logic        total_first;
  logic [23:0] write_mean;
  logic        write_valid;
  logic        write_saturated;

  logic        word_clock;
  logic        load_clock;
  logic        divide_clock;
  logic        stage_clock;
  logic        total_clock;

  // frame start and reads
  assign start = pending && !active;
  assign last_read = (read_addr == 10'd1022);
  assign issue = reading && !read_en && !read_wait && !read_arrive && (!word_valid || consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      reading <= 1'b0;
      sram_busy <= 1'b0;
      read_en <= 1'b0;
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      read_addr <= 10'd0;
    end else begin
      if (frame_ready) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
      end else if (stage_take && stage_radial == 7'd127) begin
        active <= 1'b0;
      end

      if (start) begin
        reading <= 1'b1;
      end else if (issue && last_read) begin
        reading <= 1'b0;
      end

      if (frame_ready) begin
        sram_busy <= 1'b1;
      end else if (issue && last_read) begin
        sram_busy <= 1'b0;
      end

      read_en <= issue;
      read_wait <= read_en;
      read_arrive <= read_wait;

      if (start) begin
        read_addr <= 10'h3ff;
      end else if (issue) begin
        read_addr <= read_addr + 10'd1;
      end
    end
  end

  // frame settings
  always_ff @(posedge clk) begin
    if (frame_ready) begin
      pending_k <= clip_k;
      pending_passes <= clip_passes;
      pending_error <= frame_error;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage_k <= pending_k;
      stage_passes <= pending_passes;
      stage_error <= pending_error;
    end
  end

  // word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (read_arrive) begin
      word_valid <= 1'b1;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_arrive || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_sum <= read_data[31:0];
    word_weight <= read_data[51:32];
    word_empty <= (read_data[51:32] == 20'd0);
    word_over <= ({4'd0, read_data[31:16]} >= read_data[51:32]);
    word_saturated <= (&read_data[31:0]) || (&read_data[51:32]) || (&read_data[63:52]);
  end

  // sector division
  assign stage_full = (stage_fill == 4'd8);
  assign stage_transfer = (transfer_count != 3'd0);
  assign stage_accept = !stage_full && !stage_transfer;
  assign divide_last = (divide_count == 4'd1);
  assign divide_step = (divide_count > 4'd1) || (divide_last && stage_accept);
  assign divide_load = word_valid && !word_empty && !word_over && (divide_count == 4'd0 || (divide_last && stage_accept));
  assign direct_write = word_valid && (word_empty || word_over) && divide_count == 4'd0 && stage_accept;
  assign consume = divide_load || direct_write;

  always_comb begin
    logic [21:0] partial;
    logic [22:0] minus_one;
    logic [22:0] minus_two;
    logic [22:0] minus_three;
    next_remainder = divide_remainder;
    next_bits = divide_bits;
    for (int i = 0; i < DIGITS_PER_CYCLE; i++) begin
      partial = {next_remainder, next_bits[23:22]};
      minus_one = {1'b0, partial} - {3'd0, divide_weight};
      minus_two = {1'b0, partial} - {2'd0, divide_weight, 1'b0};
      minus_three = {1'b0, partial} - {1'b0, divide_weight3};
      if (!minus_three[22]) begin
        next_remainder = minus_three[19:0];
        next_bits = {next_bits[21:0], 2'd3};
      end else if (!minus_two[22]) begin
        next_remainder = minus_two[19:0];
        next_bits = {next_bits[21:0], 2'd2};
      end else if (!minus_one[22]) begin
        next_remainder = minus_one[19:0];
        next_bits = {next_bits[21:0], 2'd1};
      end else begin
        next_remainder = partial[19:0];
        next_bits = {next_bits[21:0], 2'd0};
      end
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (divide_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    divide_weight <= word_weight;
    divide_weight3 <= {1'b0, word_weight, 1'b0} + {2'd0, word_weight};
    divide_saturated <= word_saturated;
  end

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load || divide_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (divide_clock)
  );

  // the quotient is known to fit 24 bits once word_over is clear, so the division starts with S[31:16] as its remainder
  always_ff @(posedge divide_clock) begin
    if (!rst_n) begin
      divide_count <= 4'd0;
    end else if (divide_load) begin
      divide_count <= DIVIDE_CYCLES;
    end else begin
      divide_count <= divide_count - 4'd1;
    end
  end

  always_ff @(posedge divide_clock) begin
    if (divide_load) begin
      divide_remainder <= {4'd0, word_sum[31:16]};
      divide_bits <= {word_sum[15:0], 8'd0};
    end else begin
      divide_remainder <= next_remainder;
      divide_bits <= next_bits;
    end
  end

  // staging of one radial bin
  assign stage_write = direct_write || (divide_last && stage_accept);
  assign stage_first = (stage_fill == 4'd0);
  assign write_mean = direct_write ? {24{!word_empty}} : next_bits;
  assign write_valid = direct_write ? !word_empty : 1'b1;
  assign write_saturated = direct_write ? word_saturated : divide_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_fill <= 4'd0;
    end else if (stage_take) begin
      stage_fill <= 4'd0;
    end else if (stage_write) begin
      stage_fill <= stage_fill + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage_radial <= 7'd0;
    end else if (stage_take) begin
      stage_radial <= stage_radial + 7'd1;
    end
  end

  // transfer, one mean a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_count <= 3'd0;
    end else if (stage_take) begin
      transfer_count <= 3'd7;
    end else if (stage_transfer) begin
      transfer_count <= transfer_count - 3'd1;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_write || stage_take || stage_transfer || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_means <= {write_mean, stage_means[7:1]};
    stage_valid <= {write_valid, stage_valid[7:1]};
    stage_sat <= {write_saturated, stage_sat[7:1]};
  end

  // each mean is added one cycle after it is written, to keep the adder off the divider path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_add <= 1'b0;
    end else begin
      total_add <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      total_first <= stage_first;
    end
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_add || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    stage_total <= (total_first ? 27'd0 : stage_total) + {3'd0, stage_means[7]};
  end

  assign stage_saturated = |stage_sat;
  assign stage_head = stage_means[0];

endmodule
