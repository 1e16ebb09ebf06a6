// Lowest set bit of a vector, as a binary tree of 2:1 choices so the depth grows with log2 of the width

module voq_first_set #(
  parameter int WIDTH   = 64,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 2 ** LEVELS;

  // node n has children 2n and 2n+1, leaves from LEAVES up
  logic               node_found [1:2 * LEAVES - 1];
  logic [INDEX_W-1:0] node_index [1:2 * LEAVES - 1];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < WIDTH) begin : g_bit
      assign node_found[LEAVES + leaf] = bits[leaf];
    end else begin : g_pad
      assign node_found[LEAVES + leaf] = 1'b0;
    end
    assign node_index[LEAVES + leaf] = INDEX_W'(leaf);
  end

  for (genvar node = LEAVES - 1; node >= 1; node--) begin : g_node
    assign node_found[node] = node_found[2 * node] || node_found[2 * node + 1];
    assign node_index[node] = node_found[2 * node] ? node_index[2 * node] : node_index[2 * node + 1];
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
