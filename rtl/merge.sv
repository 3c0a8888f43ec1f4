module merge #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   frame_end,
  input  logic                   frame_end_error,
  output logic                   sweep_started,
  output logic                   clearing,

  input  logic [LANES-1:0]       lane_idle,
  output logic                   accumulate_hold,
  output logic                   sweep_read,
  output logic [9:0]             sweep_read_addr,
  output logic                   sweep_clear,
  output logic [9:0]             sweep_clear_addr,
  input  logic [LANES-1:0][63:0] sweep_data,

  output logic                   frame_ready,
  output logic                   frame_error,
  input  logic                   sram_busy,
  input  logic                   read_en,
  input  logic [9:0]             read_addr,
  output logic [63:0]            read_data,

  output logic [15:0]            frame_count,
  output logic [31:0]            wait_count
);

  logic       frame_pending;
  logic       pending_error;
  logic       clear_only;
  logic       word_in_flight;
  logic       word_ready;
  logic       word_captured;
  logic       merged_write;
  logic [9:0] write_address;
  logic       last_clear;
  logic       last_write;
  logic       sweep_idle;
  logic       lanes_idle;
  logic       start;

  assign lanes_idle = &lane_idle;
  assign last_clear = sweep_clear && (sweep_clear_addr == 10'd1023);
  assign last_write = merged_write && (write_address == 10'd1023);

  // frame_ready is part of the busy time, so sram_busy is looked at only after the statistics unit has seen it
  assign sweep_idle = !clear_only && !sweep_read && !sweep_clear && !word_in_flight && !word_ready
                   && !word_captured && !merged_write && !frame_ready;
  assign start = frame_pending && sweep_idle && lanes_idle && !sram_busy;

  // sweep control
  // a core reset starts the clear-only sweep at once, with the hold and the input stall already raised
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      pending_error <= 1'b0;
      frame_error <= 1'b0;
      clear_only <= 1'b1;
      clearing <= 1'b1;
      accumulate_hold <= 1'b1;
      sweep_started <= 1'b0;
      sweep_read <= 1'b0;
      sweep_read_addr <= 10'd0;
      sweep_clear <= 1'b0;
      word_in_flight <= 1'b0;
      word_ready <= 1'b0;
      word_captured <= 1'b0;
      merged_write <= 1'b0;
      write_address <= 10'd0;
      frame_ready <= 1'b0;
    end else begin
      if (frame_end) begin
        frame_pending <= 1'b1;
        pending_error <= frame_end_error;
      end else if (start) begin
        frame_pending <= 1'b0;
      end

      if (start) begin
        frame_error <= pending_error;
      end

      sweep_started <= start;

      if (start) begin
        sweep_read <= 1'b1;
      end else if (sweep_read_addr == 10'd1023) begin
        sweep_read <= 1'b0;
      end

      if (sweep_read_addr == 10'd1023) begin
        clear_only <= 1'b0;
      end

      if (sweep_read || clear_only) begin
        sweep_read_addr <= sweep_read_addr + 10'd1;
      end

      // the hold drops on the edge at which the lanes take the last clear, so the first read of the
      // next frame falls one edge after that clear is written
      if (start) begin
        accumulate_hold <= 1'b1;
      end else if (last_clear) begin
        accumulate_hold <= 1'b0;
      end

      if (last_clear) begin
        clearing <= 1'b0;
      end

      // the clear-only sweep reads nothing, so its clears carry no word on
      sweep_clear <= sweep_read || clear_only;
      word_in_flight <= sweep_clear && !clearing;
      word_ready <= word_in_flight;
      word_captured <= word_ready;
      merged_write <= word_captured;

      if (merged_write) begin
        write_address <= write_address + 10'd1;
      end

      frame_ready <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    sweep_clear_addr <= sweep_read_addr;
  end

  // lane words and their sums, clocked only while a sweep delivers words
  // the lane words are taken into registers first, because lanes 0 and 2 lie a lane's width away
  logic                   merge_clk;
  logic [LANES-1:0][63:0] lane_word;
  logic [33:0]            signal_total;
  logic [21:0]            weight_total;
  logic [13:0]            count_total;
  logic [63:0]            merged_word;
  logic [63:0]            merged_data;

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(word_ready || word_captured),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_comb begin
    signal_total = 34'd0;
    weight_total = 22'd0;
    count_total = 14'd0;
    for (int i = 0; i < LANES; i++) begin
      signal_total = signal_total + {2'b00, lane_word[i][31:0]};
      count_total = count_total + {2'b00, lane_word[i][43:32]};
      weight_total = weight_total + {2'b00, lane_word[i][63:44]};
    end
  end

  assign merged_word[31:0] = (signal_total[33:32] != 2'b00) ? 32'hffff_ffff : signal_total[31:0];
  assign merged_word[51:32] = (weight_total[21:20] != 2'b00) ? 20'hf_ffff : weight_total[19:0];
  assign merged_word[63:52] = (count_total[13:12] != 2'b00) ? 12'hfff : count_total[11:0];

  always_ff @(posedge merge_clk) begin
    lane_word <= sweep_data;
    merged_data <= merged_word;
  end

  // single-port memory, written by the sweep and read by the statistics unit in between
  logic [63:0] macro_data;

  sram_1p_1024x64 u_merged_sram (
    .clk(clk),
    .enable(merged_write || read_en),
    .write_enable(merged_write),
    .address(merged_write ? write_address : read_addr),
    .write_data(merged_data),
    .read_data(macro_data)
  );

  // read register, clocked only after a statistics read
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_en;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // counters
  logic waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      frame_count <= 16'd0;
      wait_count <= 32'd0;
    end else begin
      waiting <= frame_pending && sweep_idle && lanes_idle && sram_busy;
      if (last_write && (frame_count != 16'hffff)) begin
        frame_count <= frame_count + 16'd1;
      end
      if (waiting && (wait_count != 32'hffff_ffff)) begin
        wait_count <= wait_count + 32'd1;
      end
    end
  end

endmodule
