module dispatcher #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [31:0]            s_pix_tdata,
  input  logic                   s_pix_tuser,
  input  logic                   s_pix_tlast,
  input  logic                   s_pix_tvalid,
  output logic                   s_pix_tready,

  input  logic [127:0]           s_tab_tdata,
  input  logic                   s_tab_tuser,
  input  logic                   s_tab_tlast,
  input  logic                   s_tab_tvalid,
  output logic                   s_tab_tready,

  output logic [LANES-1:0]       pixel_valid,
  output logic [LANES-1:0][68:0] pixel,
  input  logic [LANES-1:0]       pixel_taken,

  input  logic                   merge_clearing,
  input  logic                   sweep_started,
  output logic                   frame_end,
  output logic                   frame_end_error,

  output logic [15:0]            invalid_count,
  output logic [15:0]            mismatch_count
);

  logic [33:0]  pix_head;
  logic         pix_valid;
  logic         pix_pop;
  logic [129:0] tab_head;
  logic         tab_valid;
  logic         tab_pop;

  // input buffers
  stream_skid_buffer #(
    .WIDTH(34)
  ) u_pix_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .accept(!merge_clearing),
    .s_tdata({s_pix_tuser, s_pix_tlast, s_pix_tdata}),
    .s_tvalid(s_pix_tvalid),
    .s_tready(s_pix_tready),
    .m_tdata(pix_head),
    .m_tvalid(pix_valid),
    .m_tready(pix_pop)
  );

  stream_skid_buffer #(
    .WIDTH(130)
  ) u_tab_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .accept(!merge_clearing),
    .s_tdata({s_tab_tuser, s_tab_tlast, s_tab_tdata}),
    .s_tvalid(s_tab_tvalid),
    .s_tready(s_tab_tready),
    .m_tdata(tab_head),
    .m_tvalid(tab_valid),
    .m_tready(tab_pop)
  );

  logic pix_first;
  logic pix_last;
  logic tab_first;
  logic tab_last;

  assign pix_first = pix_head[33];
  assign pix_last = pix_head[32];
  assign tab_first = tab_head[129];
  assign tab_last = tab_head[128];

  // record checks per pixel
  logic [1:0]       keep;
  logic [1:0]       invalid;
  logic [1:0][68:0] pixel_word;

  for (genvar p = 0; p < 2; p++) begin : g_record
    logic [63:0] record;
    logic [15:0] count;
    logic [9:0]  weight_total;
    logic        outer_neighbor;

    assign record = tab_head[64*p +: 64];
    assign count = pix_head[16*p +: 16];

    assign weight_total = (record[26] ? {2'b00, record[37:30]} : 10'd0)
                        + (record[27] ? {2'b00, record[45:38]} : 10'd0)
                        + (record[28] ? {2'b00, record[53:46]} : 10'd0);
    assign outer_neighbor = (record[26] || record[28]) && (record[25:19] == 7'd127);

    assign invalid[p] = !record[29] && (outer_neighbor || (weight_total > 10'd256));
    assign keep[p] = !record[29] && !outer_neighbor && (weight_total <= 10'd256);
    assign pixel_word[p] = {record[53:30], record[28:26], record[25:0], count};
  end

  // frame pairing
  logic frame_open;
  logic frame_blocked;
  logic both_valid;
  logic pair_active;
  logic restart_close;
  logic pix_discard;
  logic tab_discard;

  assign both_valid = pix_valid && tab_valid;
  assign pair_active = frame_open ? both_valid && !pix_first && !tab_first
                                  : both_valid && pix_first && tab_first && !frame_blocked;
  assign restart_close = frame_open && both_valid && (pix_first || tab_first);

  // a closed frame drops every head without tuser, which is the hunt after a reset or an error close
  assign pix_discard = !frame_open && pix_valid && !pix_first;
  assign tab_discard = !frame_open && tab_valid && !tab_first;

  // lane order by free credits
  // a credit that comes back in this cycle is spent at once, because the lane queue refills a cycle sooner
  logic [LANES-1:0][2:0] credit;
  logic [LANES-1:0][2:0] credit_free;
  logic [LANES-1:0][1:0] rank;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      credit_free[i] = credit[i] + {2'b00, pixel_taken[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < LANES; j++) begin
        if ((credit_free[j] > credit_free[i]) || ((credit_free[j] == credit_free[i]) && (j < i))) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  // lane choice
  logic [1:0]            sent;
  logic [1:0]            pending;
  logic                  first_ready;
  logic                  second_ready;
  logic [LANES-1:0]      send;
  logic [68:0]           first_word;
  logic [LANES-1:0][68:0] send_word;
  logic [1:0]            dispatched;
  logic                  pair_done;

  assign pending[0] = pair_active && keep[0] && !sent[0];
  assign pending[1] = pair_active && keep[1] && !sent[1];

  always_comb begin
    first_ready = 1'b0;
    second_ready = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if ((rank[i] == 2'd0) && (credit_free[i] != 3'd0)) begin
        first_ready = 1'b1;
      end
      if ((rank[i] == 2'd1) && (credit_free[i] != 3'd0)) begin
        second_ready = 1'b1;
      end
    end
  end

  // the lane with the most credits takes pixel 0, or pixel 1 once pixel 0 is dropped or sent, and the
  // next lane takes pixel 1; the word selects leave out the pairing terms, so the wide multiplexers wait
  // only for the record checks
  assign first_word = (keep[0] && !sent[0]) ? pixel_word[0] : pixel_word[1];

  for (genvar i = 0; i < LANES; i++) begin : g_send
    assign send[i] = (rank[i] == 2'd0) ? (pending[0] || pending[1]) && (credit_free[i] != 3'd0)
                                       : (rank[i] == 2'd1) && pending[0] && pending[1] && (credit_free[i] != 3'd0);
    assign send_word[i] = (rank[i] == 2'd0) ? first_word : pixel_word[1];
  end

  assign dispatched[0] = pending[0] && first_ready;
  assign dispatched[1] = pending[1] && (pending[0] ? second_ready : first_ready);
  assign pair_done = pair_active && (!pending[0] || dispatched[0]) && (!pending[1] || dispatched[1]);

  assign pix_pop = pair_done || pix_discard;
  assign tab_pop = pair_done || tab_discard;

  // frame close
  logic close_now;
  logic close_error;

  assign close_now = (pair_done && (pix_last || tab_last)) || restart_close;
  assign close_error = (pair_done && (pix_last != tab_last)) || restart_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_blocked <= 1'b0;
      sent <= 2'b00;
    end else begin
      if (close_now) begin
        frame_open <= 1'b0;
      end else if (pair_done) begin
        frame_open <= 1'b1;
      end

      if (close_now) begin
        frame_blocked <= 1'b1;
      end else if (sweep_started) begin
        frame_blocked <= 1'b0;
      end

      if (pair_done) begin
        sent <= 2'b00;
      end else begin
        sent <= sent | dispatched;
      end
    end
  end

  // frame end towards the merge
  // the pulse leaves two edges after the last pixel of the frame enters the output registers, so every
  // lane, the sliced one included, shows it in its idle flag before the merge looks
  logic [1:0] end_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay <= 2'b00;
      frame_end <= 1'b0;
      frame_end_error <= 1'b0;
    end else begin
      end_delay <= {end_delay[0], close_now};
      frame_end <= end_delay[1];
      if (close_now) begin
        frame_end_error <= close_error;
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n) begin
        credit[i] <= 3'd4;
      end else begin
        credit[i] <= credit_free[i] - {2'b00, send[i]};
      end
    end
  end

  // lane outputs
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][68:0] out_word;
  logic                   slice_valid;
  logic [68:0]            slice_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      slice_valid <= 1'b0;
    end else begin
      out_valid <= send;
      slice_valid <= out_valid[LANES-1];
    end
  end

  always_ff @(posedge clk) begin
    out_word <= send_word;
    slice_word <= out_word[LANES-1];
  end

  // the farthest lane gets one more register on its way
  always_comb begin
    pixel_valid = out_valid;
    pixel = out_word;
    pixel_valid[LANES-1] = slice_valid;
    pixel[LANES-1] = slice_word;
  end

  // error counters, one cycle behind the beats they count
  logic [1:0]  invalid_step;
  logic        mismatch_step;
  logic [16:0] invalid_sum;

  assign invalid_sum = {1'b0, invalid_count} + {15'd0, invalid_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalid_step <= 2'd0;
      mismatch_step <= 1'b0;
      invalid_count <= 16'd0;
      mismatch_count <= 16'd0;
    end else begin
      invalid_step <= pair_done ? {1'b0, invalid[0]} + {1'b0, invalid[1]} : 2'd0;
      mismatch_step <= close_now && close_error;
      invalid_count <= invalid_sum[16] ? 16'hffff : invalid_sum[15:0];
      if (mismatch_step && (mismatch_count != 16'hffff)) begin
        mismatch_count <= mismatch_count + 16'd1;
      end
    end
  end

endmodule
