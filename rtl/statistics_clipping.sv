module statistics_clipping (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stage_full,
  input  logic        stage_transfer,
  input  logic [23:0] stage_head,
  input  logic [7:0]  stage_valid,
  input  logic        stage_saturated,
  input  logic [26:0] stage_total,
  input  logic [6:0]  stage_radial,
  input  logic [7:0]  stage_k,
  input  logic [1:0]  stage_passes,
  input  logic        stage_error,
  output logic        stage_take,
  input  logic        beat_ready,
  output logic        beat_push,
  output logic [60:0] beat_data
);

  typedef enum logic [3:0] {
    IDLE,
    MEAN,
    SQUARE,
    SCALE,
    LIMIT,
    COMPARE,
    DECIDE,
    SPREAD,
    EMIT
  } state_t;

  state_t            state;
  logic [3:0]        step;
  logic [1:0]        passes_left;
  logic [3:0]        valid_count;
  logic              issue;
  logic              sweep;
  logic              mean_end;
  logic              square_end;
  logic              scale_middle;
  logic              scale_end;
  logic              limit_end;
  logic              spread_end;
  logic              continue_pass;
  logic              divide_start;
  logic              divide_wide;
  logic [58:0]       divide_dividend;
  logic              divide_busy;
  logic [63:0]       divide_quotient;

  logic [7:0][23:0]  bank;
  logic [7:0]        kept;
  logic [3:0]        kept_count;
  logic [7:0]        new_kept;
  logic [3:0]        new_count;
  logic [7:0]        k;
  logic [6:0]        radial;
  logic              saturated;
  logic              error;
  logic [23:0]       mu;
  logic [26:0]       sum;
  logic [23:0]       sum_addend;
  logic [26:0]       sum_next;

  logic [23:0]       difference;
  logic [23:0]       deviation;
  logic              member_deviation;
  logic              valid_deviation;
  logic [47:0]       square;
  logic              member_square;
  logic              valid_square;
  logic              keep;

  logic [58:0]       square_sum;
  logic [66:0]       product;
  logic              scale_bit;
  logic [58:0]       adder_left;
  logic [58:0]       adder_right;
  logic [59:0]       adder_sum;
  logic [66:0]       next_product;

  logic              bank_clock;
  logic              clip_clock;
  logic              mean_clock;
  logic              square_clock;
  logic              product_clock;

  // sequence
  assign stage_take = stage_full && (state == IDLE || (state == EMIT && beat_ready));
  assign beat_push = (state == EMIT) && beat_ready;
  assign issue = (state == SQUARE || state == COMPARE) && !step[3];
  assign sweep = issue || (state == COMPARE && step < 4'd10);
  assign mean_end = (state == MEAN) && (step != 4'd0) && !divide_busy && !stage_transfer;
  assign square_end = (state == SQUARE) && (step == 4'd9);
  assign scale_middle = (state == SCALE) && (step == 4'd7);
  assign scale_end = (state == SCALE) && (step == 4'd15);
  assign limit_end = (state == LIMIT) && (step == 4'd5);
  assign spread_end = (state == SPREAD) && (step != 4'd0) && !divide_busy;
  assign continue_pass = (state == DECIDE) && (new_count != kept_count) && (new_count != 4'd0);

  always_comb begin
    valid_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      valid_count = valid_count + {3'd0, stage_valid[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
    end else begin
      case (state)
        IDLE,
        EMIT: begin
          step <= 4'd0;
          if (stage_take) begin
            state <= (valid_count == 4'd0) ? EMIT : MEAN;
          end else if (state == EMIT && beat_ready) begin
            state <= IDLE;
          end
        end
        MEAN: begin
          step <= 4'd1;
          if (mean_end) begin
            state <= SQUARE;
            step <= 4'd0;
          end
        end
        SQUARE: begin
          step <= step + 4'd1;
          if (square_end) begin
            state <= (passes_left == 2'd0) ? SPREAD : SCALE;
            step <= 4'd0;
          end
        end
        SCALE: begin
          step <= step + 4'd1;
          if (scale_end) begin
            state <= LIMIT;
          end
        end
        LIMIT: begin
          step <= step + 4'd1;
          if (limit_end) begin
            state <= COMPARE;
            step <= 4'd0;
          end
        end
        COMPARE: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          step <= 4'd1;
          state <= continue_pass ? MEAN : EMIT;
        end
        SPREAD: begin
          step <= 4'd1;
          if (spread_end) begin
            state <= EMIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      passes_left <= stage_passes;
    end else if (continue_pass) begin
      passes_left <= passes_left - 2'd1;
    end
  end

  // sector means
  // a compare sweep rotates ten times so that each sector is at position 6 in stage three, which leaves
  // the bank and the kept set two places on
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (stage_take || stage_transfer || sweep || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank <= {(sweep ? bank[0] : stage_head), bank[7:1]};
  end

  clock_gate u_clip_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || stage_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clip_clock)
  );

  // radial bin settings and kept set
  always_ff @(posedge clip_clock) begin
    if (stage_take) begin
      k <= stage_k;
      radial <= stage_radial;
      saturated <= stage_saturated;
      error <= stage_error;
    end
  end

  always_ff @(posedge clip_clock) begin
    if (stage_take) begin
      kept <= stage_valid;
      kept_count <= valid_count;
    end else if (sweep) begin
      kept <= {kept[0], kept[7:1]};
    end else if (continue_pass) begin
      kept <= {new_kept[1:0], new_kept[7:2]};
      kept_count <= new_count;
    end
  end

  // divisions by the kept count
  assign divide_start = ((state == MEAN || state == SCALE || state == SPREAD) && step == 4'd0) || scale_end || continue_pass;
  assign divide_wide = scale_end;
  assign divide_dividend = scale_end ? next_product[66:8] : {32'd0, (state == MEAN) ? stage_total : sum};

  statistics_count_divider u_count_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .wide     (divide_wide),
    .dividend (divide_dividend),
    .divisor  (continue_pass ? new_count : kept_count),
    .busy     (divide_busy),
    .quotient (divide_quotient)
  );

  clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (mean_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mean_clock)
  );

  always_ff @(posedge mean_clock) begin
    mu <= divide_quotient[23:0];
  end

  // deviation, square, then sums or the test
  assign difference = (bank[0] >= mu) ? (bank[0] - mu) : (mu - bank[0]);

  always_ff @(posedge clip_clock) begin
    if (!rst_n) begin
      valid_deviation <= 1'b0;
      member_deviation <= 1'b0;
      valid_square <= 1'b0;
      member_square <= 1'b0;
    end else begin
      valid_deviation <= issue;
      member_deviation <= issue && kept[0];
      valid_square <= valid_deviation;
      member_square <= member_deviation;
    end
  end

  always_ff @(posedge clip_clock) begin
    deviation <= difference;
    square <= deviation * deviation;
  end

  // (n * q) << 8 > k2 * SS is tested as q > floor(floor(k2 * SS / 256) / n), which is the same for integers
  assign keep = member_square && ({16'd0, square} <= divide_quotient);

  // sum of deviations, then sum of the means that stay
  assign sum_addend = (state == SQUARE) ? (member_deviation ? deviation : 24'd0) : bank[6];
  assign sum_next = ((step == 4'd0) ? 27'd0 : sum) + {3'd0, sum_addend};

  always_ff @(posedge clip_clock) begin
    if (state == COMPARE && step == 4'd0) begin
      sum <= 27'd0;
    end else if (state == SQUARE || (state == COMPARE && keep)) begin
      sum <= sum_next;
    end
  end

  always_ff @(posedge clip_clock) begin
    if (state == COMPARE && step == 4'd0) begin
      new_count <= 4'd0;
    end else if (state == COMPARE && valid_square) begin
      new_kept <= {keep, new_kept[7:1]};
      new_count <= new_count + {3'd0, keep};
    end
  end

  // sum of squares, k * k * sum of squares, then the spread
  assign scale_bit = k[step[2:0]];
  assign adder_left = (state == SCALE) ? ((step[2:0] == 3'd0) ? 59'd0 : product[66:8]) : (member_square ? {11'd0, square} : 59'd0);
  assign adder_right = ((state == SCALE && !scale_bit) || (state == SQUARE && step == 4'd0)) ? 59'd0 : square_sum;
  assign adder_sum = {1'b0, adder_left} + {1'b0, adder_right};
  assign next_product = {adder_sum, product[7:1]};

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (state == SQUARE || scale_middle || scale_end || spread_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    if (state == SQUARE) begin
      square_sum <= adder_sum[58:0];
    end else if (scale_middle) begin
      square_sum <= next_product[58:0];
    end else begin
      square_sum <= {35'd0, divide_quotient[23:0]};
    end
  end

  // the low bits left in product from an earlier pass are shifted out within the eight steps of a round
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (state == SCALE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product <= next_product;
  end

  // profile beat
  assign beat_data = {error, saturated, radial, kept_count, (kept_count == 4'd0) ? 24'd0 : square_sum[23:0], (kept_count == 4'd0) ? 24'd0 : mu};

endmodule
