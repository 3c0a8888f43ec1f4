module lane_repeat_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       valid,
  input logic [9:0] bin
);

  localparam int DISTANCES = 4;

  logic       history_valid [1:DISTANCES];
  logic [9:0] history_bin [1:DISTANCES];

  longint contributions = 0;
  longint hits [1:DISTANCES];
  int     run_length = 0;
  int     longest_run = 0;
  int     since_last = 0;
  logic [9:0] last_bin;
  int     burst_length = 0;
  int     longest_burst = 0;

  initial
    for (int distance = 1; distance <= DISTANCES; distance++)
      hits[distance] = 0;

  // history of the operand stage, one entry a cycle whether or not it held a contribution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int distance = 1; distance <= DISTANCES; distance++)
        history_valid[distance] <= 1'b0;
      run_length <= 0;
      since_last <= 0;
      burst_length <= 0;
    end else begin
      if (valid) begin
        contributions <= contributions + 1;
        for (int distance = 1; distance <= DISTANCES; distance++)
          if (history_valid[distance] && history_bin[distance] == bin)
            hits[distance] <= hits[distance] + 1;
      end

      if (valid && history_valid[1] && history_bin[1] == bin) begin
        run_length <= run_length + 1;
        if (run_length + 1 > longest_run)
          longest_run <= run_length + 1;
      end else begin
        run_length <= valid ? 1 : 0;
        if (valid && longest_run < 1)
          longest_run <= 1;
      end

      // A burst goes on while each contribution follows one to the same bin at most DISTANCES
      // cycles earlier, with no other bin between them.
      if (valid && burst_length > 0 && since_last < DISTANCES && last_bin == bin) begin
        burst_length <= burst_length + 1;
        if (burst_length + 1 > longest_burst)
          longest_burst <= burst_length + 1;
      end else if (valid) begin
        burst_length <= 1;
        if (longest_burst < 1)
          longest_burst <= 1;
      end
      if (valid) begin
        last_bin <= bin;
        since_last <= 0;
      end else if (since_last < DISTANCES) begin
        since_last <= since_last + 1;
      end

      history_valid[1] <= valid;
      history_bin[1] <= bin;
      for (int distance = 2; distance <= DISTANCES; distance++) begin
        history_valid[distance] <= history_valid[distance - 1];
        history_bin[distance] <= history_bin[distance - 1];
      end
    end
  end

  final
    $display("lane repeats %m: contributions %0d distance %0d %0d %0d %0d run %0d burst %0d",
             contributions, hits[1], hits[2], hits[3], hits[4], longest_run, longest_burst);

endmodule

// The operand stage is where a contribution takes its word from the sum register, a delayed copy
// or the read register, so repeats are counted there.
bind lane_accumulator lane_repeat_monitor u_repeat_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .valid(operand_valid),
  .bin(operand_bin)
);
