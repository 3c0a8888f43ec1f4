module lane_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_valid,
  input  logic [68:0] pixel,
  input  logic        head_ready,
  output logic        head_valid,
  output logic [68:0] head_pixel,
  output logic        pixel_taken,
  output logic        busy
);

  logic        input_valid;
  logic [68:0] input_pixel;
  logic [68:0] entries [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer_next;
  logic        pop;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_pixel <= pixel;
  end

  // four entries, never overrun because the dispatcher holds one credit per entry
  always_ff @(posedge clk) begin
    if (input_valid) begin
      entries[write_pointer[1:0]] <= input_pixel;
    end
  end

  assign head_valid = read_pointer != write_pointer;
  assign head_pixel = entries[read_pointer[1:0]];
  assign pop = head_valid && head_ready;

  assign write_pointer_next = write_pointer + {2'd0, input_valid};
  assign read_pointer_next = read_pointer + {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      pixel_taken <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      pixel_taken <= pop;
    end
  end

  assign busy = pixel_valid || (write_pointer_next != read_pointer_next);

endmodule
