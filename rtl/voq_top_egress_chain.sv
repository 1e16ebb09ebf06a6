// Egress chain: slices OR'ed column by column into two chain registers. The west chain register
// collects columns 0 and 1, and the east chain register adds columns 2 and 3 to it. Grants to the
// east columns are delayed by one register, so every cell reaches the east chain register four edges
// after its grant and no chain slot ever carries two cells.

module voq_top_egress_chain
  import voq_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,

  input  logic [SLICES-1:0]              grant,
  output logic [SLICES-1:0]              out_grant,

  input  logic [SLICES-1:0]              slice_out_valid,
  input  logic [SLICES-1:0][SW-1:0]      slice_out_stream,
  input  logic [SLICES-1:0][DESC_W-1:0]  slice_out_desc,
  input  logic [SLICES-1:0][DATA_W-1:0]  slice_out_data,

  output logic                           chain_valid,
  output logic [GSW-1:0]                 chain_stream,
  output logic [DESC_W-1:0]              chain_desc,
  output logic [DATA_W-1:0]              chain_data
);

  localparam int COLUMNS = SLICES / 2;

  function automatic logic east(int s);
    return (s % COLUMNS) >= (COLUMNS / 2);
  endfunction

  // east grant delay
  logic [SLICES-1:0] grant_delayed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_delayed <= '0;
    end else begin
      grant_delayed <= grant;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      out_grant[s] = east(s) ? grant_delayed[s] : grant[s];
    end
  end

  // slice outputs with the slice number in the stream field
  localparam int WORD = 1 + GSW + DESC_W + DATA_W;

  logic [SLICES-1:0][WORD-1:0] slice_word;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_word[s] = {slice_out_valid[s], 3'(s) & {3{slice_out_valid[s]}}, slice_out_stream[s],
                       slice_out_desc[s], slice_out_data[s]};
    end
  end

  // Column stages
  // Each column ORs its own north and south slice into the chain as it passes. A north slice and its
  // MX partner put bit b at the same x on the spine, so the stage is kept as a module of its own and
  // placed at its column, and only one chain word runs along the spine between columns.
  logic [COLUMNS-1:0][WORD-1:0] column_in;
  logic [COLUMNS-1:0][WORD-1:0] column_out;
  logic [WORD-1:0]              west_word;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    if (c == 0) begin : g_first
      assign column_in[c] = '0;
    end else if (c == COLUMNS / 2) begin : g_after_west
      assign column_in[c] = west_word;
    end else begin : g_next
      assign column_in[c] = column_out[c-1];
    end

    voq_top_column_or #(
      .WIDTH (WORD)
    ) u_column_or (
      .chain_in  (column_in[c]),
      .north     (slice_word[c]),
      .south     (slice_word[c+COLUMNS]),
      .chain_out (column_out[c])
    );
  end

  // west chain register after column 1
  logic              west_valid;
  logic [GSW-1:0]    west_stream;
  logic [DESC_W-1:0] west_desc;
  logic [DATA_W-1:0] west_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= column_out[COLUMNS/2-1][WORD-1];
    end
  end

  always_ff @(posedge clk) begin
    {west_stream, west_desc, west_data} <= column_out[COLUMNS/2-1][WORD-2:0];
  end

  assign west_word = {west_valid, west_stream, west_desc, west_data};

  // east chain register after column 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= column_out[COLUMNS-1][WORD-1];
    end
  end

  always_ff @(posedge clk) begin
    {chain_stream, chain_desc, chain_data} <= column_out[COLUMNS-1][WORD-2:0];
  end

endmodule
