module register_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [15:0] frame_count,
  input  logic [15:0] invalid_count,
  input  logic [15:0] mismatch_count,
  input  logic [31:0] wait_count,
  output logic [7:0]  clip_k,
  output logic [1:0]  clip_passes
);

  localparam logic [31:0] IDENTIFICATION = 32'h415a_4901;

  // write channel
  logic        address_held;
  logic        address_is_clip;
  logic        data_held;
  logic [9:0]  held_data;
  logic [1:0]  held_strobe;
  logic        write_fire;
  logic        address_held_next;
  logic        data_held_next;
  logic        response_next;

  assign write_fire = address_held && data_held;
  assign address_held_next = (s_axil_awvalid && s_axil_awready) || (address_held && !write_fire);
  assign data_held_next = (s_axil_wvalid && s_axil_wready) || (data_held && !write_fire);
  assign response_next = write_fire || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axil_awready <= !address_held_next && !response_next;
      s_axil_wready <= !data_held_next && !response_next;
      s_axil_bvalid <= response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      address_is_clip <= (s_axil_awaddr[7:2] == 6'd1);
    end
    if (s_axil_wvalid && s_axil_wready) begin
      held_data <= s_axil_wdata[9:0];
      held_strobe <= s_axil_wstrb[1:0];
    end
  end

  // clip settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_k <= 8'h30;
      clip_passes <= 2'd2;
    end else if (write_fire && address_is_clip) begin
      if (held_strobe[0]) begin
        clip_k <= held_data[7:0];
      end
      if (held_strobe[1]) begin
        clip_passes <= held_data[9:8];
      end
    end
  end

  // read channel
  // the core counters are read straight from their core_clk registers over a timed single-cycle path
  logic       read_held;
  logic [5:0] read_word;
  logic       read_held_next;
  logic       read_valid_next;

  assign read_held_next = s_axil_arvalid && s_axil_arready;
  assign read_valid_next = read_held || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_held <= read_held_next;
      s_axil_arready <= !read_held_next && !read_valid_next;
      s_axil_rvalid <= read_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_held_next) begin
      read_word <= s_axil_araddr[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_held) begin
      case (read_word)
        6'd0: s_axil_rdata <= IDENTIFICATION;
        6'd1: s_axil_rdata <= {22'd0, clip_passes, clip_k};
        6'd2: s_axil_rdata <= {16'd0, frame_count};
        6'd3: s_axil_rdata <= {16'd0, invalid_count};
        6'd4: s_axil_rdata <= {16'd0, mismatch_count};
        6'd5: s_axil_rdata <= wait_count;
        default: s_axil_rdata <= 32'd0;
      endcase
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

endmodule
