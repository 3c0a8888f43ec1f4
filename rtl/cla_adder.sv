module cla_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int lookahead_levels(input int width);
    int levels;
    int span;
    levels = 1;
    span = 4;
    while (span < width) begin
      span = span * 4;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = lookahead_levels(WIDTH);
  localparam int PADDED = 4 ** LEVELS;

  // level 0 holds the bits, level k the 4**k-bit groups
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = PADDED >> (2 * level);

    logic [NODES-1:0] generate_term;
    logic [NODES-1:0] propagate_term;
    logic [NODES-1:0] carry_in;

    // bit generate and propagate (half adders)
    if (level == 0) begin : g_bits
      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (node < WIDTH) begin : g_used
          assign generate_term[node] = augend[node] & addend[node];
          assign propagate_term[node] = augend[node] ^ addend[node];
        end else begin : g_pad
          assign generate_term[node] = 1'b0;
          assign propagate_term[node] = 1'b0;
        end
      end
    end

    // group generate and propagate of four children
    if (level > 0) begin : g_groups
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic [3:0] child_generate;
        logic [3:0] child_propagate;

        assign child_generate = g_level[level-1].generate_term[4*node +: 4];
        assign child_propagate = g_level[level-1].propagate_term[4*node +: 4];
        assign generate_term[node] = child_generate[3] | (child_propagate[3] & child_generate[2]) | (child_propagate[3] & child_propagate[2] & child_generate[1]) | (child_propagate[3] & child_propagate[2] & child_propagate[1] & child_generate[0]);
        assign propagate_term[node] = &child_propagate;
      end
    end

    // carries into each node from its parent group
    if (level == LEVELS) begin : g_root
      assign carry_in[0] = 1'b0;
    end else begin : g_carries
      for (genvar node = 0; node < NODES; node++) begin : g_node
        localparam int FIRST = node - node % 4;

        logic parent_carry;
        logic [3:0] sibling_generate;
        logic [3:0] sibling_propagate;

        assign parent_carry = g_level[level+1].carry_in[node / 4];
        assign sibling_generate = generate_term[FIRST +: 4];
        assign sibling_propagate = propagate_term[FIRST +: 4];

        if (node % 4 == 0) begin : g_first
          assign carry_in[node] = parent_carry;
        end else if (node % 4 == 1) begin : g_second
          assign carry_in[node] = sibling_generate[0] | (sibling_propagate[0] & parent_carry);
        end else if (node % 4 == 2) begin : g_third
          assign carry_in[node] = sibling_generate[1] | (sibling_propagate[1] & sibling_generate[0]) | (sibling_propagate[1] & sibling_propagate[0] & parent_carry);
        end else begin : g_fourth
          assign carry_in[node] = sibling_generate[2] | (sibling_propagate[2] & sibling_generate[1]) | (sibling_propagate[2] & sibling_propagate[1] & sibling_generate[0]) | (sibling_propagate[2] & sibling_propagate[1] & sibling_propagate[0] & parent_carry);
        end
      end
    end
  end

  assign sum = g_level[0].propagate_term[WIDTH-1:0] ^ g_level[0].carry_in[WIDTH-1:0];

  // the padding bits never generate, so the carry into the first of them is the carry out
  if (WIDTH < PADDED) begin : g_carry_from_padding
    assign carry_out = g_level[0].carry_in[WIDTH];
  end else begin : g_carry_from_root
    assign carry_out = g_level[LEVELS].generate_term[0];
  end

endmodule
