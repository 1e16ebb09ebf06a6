// Egress OR of one column: the chain passing the column picks up its north and south slice

module voq_top_column_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] chain_in,
  input  logic [WIDTH-1:0] north,
  input  logic [WIDTH-1:0] south,
  output logic [WIDTH-1:0] chain_out
);

  assign chain_out = chain_in | north | south;

endmodule
