// Ingress and credit-return path: west input register, slice decode, one register per column

module voq_top_ingress
  import voq_pkg::*;
#(
  parameter int COLUMNS = SLICES / 2
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  logic [GSW-1:0]                  in_stream,
  input  logic [DESC_W-1:0]               in_desc,
  input  logic [DATA_W-1:0]               in_data,
  input  logic                            crd_ret_valid,
  input  logic [GSW-1:0]                  crd_ret_stream,

  output logic [SLICES-1:0]               slice_in_valid,
  output logic [COLUMNS-1:0][SW-1:0]      column_in_stream,
  output logic [COLUMNS-1:0][DESC_W-1:0]  column_in_desc,
  output logic [COLUMNS-1:0][DATA_W-1:0]  column_in_data,
  output logic [SLICES-1:0]               slice_ret_valid,
  output logic [COLUMNS-1:0][SW-1:0]      column_ret_stream
);

  // west input register
  logic              west_valid;
  logic [GSW-1:0]    west_stream;
  logic [DESC_W-1:0] west_desc;
  logic [DATA_W-1:0] west_data;
  logic              west_ret_valid;
  logic [GSW-1:0]    west_ret_stream;
  logic              west_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid     <= 1'b0;
      west_ret_valid <= 1'b0;
    end else begin
      west_valid     <= in_valid;
      west_ret_valid <= crd_ret_valid;
    end
  end

  voq_clock_gate u_west_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_stream <= in_stream;
    west_desc   <= in_desc;
    west_data   <= in_data;
  end

  always_ff @(posedge clk) begin
    if (crd_ret_valid) begin
      west_ret_stream <= crd_ret_stream;
    end
  end

  // slice decode
  logic [SLICES-1:0] cell_select;
  logic [SLICES-1:0] return_select;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      cell_select[s]   = west_valid && (west_stream[GSW-1:SW] == 3'(s));
      return_select[s] = west_ret_valid && (west_ret_stream[GSW-1:SW] == 3'(s));
    end
  end

  // column registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_in_valid  <= '0;
      slice_ret_valid <= '0;
    end else begin
      slice_in_valid  <= cell_select;
      slice_ret_valid <= return_select;
    end
  end

  // Only the column that holds the target slice loads the cell, which also keeps the four copies
  // of the bus distinct registers.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic column_cell;
    logic column_return;
    logic column_clk;

    assign column_cell   = cell_select[c] || cell_select[c + COLUMNS];
    assign column_return = return_select[c] || return_select[c + COLUMNS];

    voq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (column_cell),
      .test_enable (scan_en),
      .gclk        (column_clk)
    );

    logic [SW-1:0]     stream;
    logic [DESC_W-1:0] desc;
    logic [DATA_W-1:0] data;
    logic [SW-1:0]     ret_stream;

    always_ff @(posedge column_clk) begin
      stream <= west_stream[SW-1:0];
      desc   <= west_desc;
      data   <= west_data;
    end

    always_ff @(posedge clk) begin
      if (column_return) begin
        ret_stream <= west_ret_stream[SW-1:0];
      end
    end

    assign column_in_stream[c]  = stream;
    assign column_in_desc[c]    = desc;
    assign column_in_data[c]    = data;
    assign column_ret_stream[c] = ret_stream;
  end

endmodule
