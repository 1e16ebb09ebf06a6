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
  logic [SLICES-1:0][GSW-1:0] tagged_stream;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      tagged_stream[s] = {3'(s) & {3{slice_out_valid[s]}}, slice_out_stream[s]};
    end
  end

  // west columns
  logic              west_or_valid;
  logic [GSW-1:0]    west_or_stream;
  logic [DESC_W-1:0] west_or_desc;
  logic [DATA_W-1:0] west_or_data;

  always_comb begin
    west_or_valid  = 1'b0;
    west_or_stream = '0;
    west_or_desc   = '0;
    west_or_data   = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (!east(s)) begin
        west_or_valid  = west_or_valid | slice_out_valid[s];
        west_or_stream = west_or_stream | tagged_stream[s];
        west_or_desc   = west_or_desc | slice_out_desc[s];
        west_or_data   = west_or_data | slice_out_data[s];
      end
    end
  end

  logic              west_valid;
  logic [GSW-1:0]    west_stream;
  logic [DESC_W-1:0] west_desc;
  logic [DATA_W-1:0] west_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= west_or_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_stream <= west_or_stream;
    west_desc   <= west_or_desc;
    west_data   <= west_or_data;
  end

  // east columns
  logic              east_or_valid;
  logic [GSW-1:0]    east_or_stream;
  logic [DESC_W-1:0] east_or_desc;
  logic [DATA_W-1:0] east_or_data;

  always_comb begin
    east_or_valid  = west_valid;
    east_or_stream = west_stream;
    east_or_desc   = west_desc;
    east_or_data   = west_data;
    for (int s = 0; s < SLICES; s++) begin
      if (east(s)) begin
        east_or_valid  = east_or_valid | slice_out_valid[s];
        east_or_stream = east_or_stream | tagged_stream[s];
        east_or_desc   = east_or_desc | slice_out_desc[s];
        east_or_data   = east_or_data | slice_out_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= east_or_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_stream <= east_or_stream;
    chain_desc   <= east_or_desc;
    chain_data   <= east_or_data;
  end

endmodule
