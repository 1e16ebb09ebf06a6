// Fault sideband: north edge register, slice decode, one register per column

module voq_top_fault_decode
  import voq_pkg::*;
#(
  parameter int COLUMNS = SLICES / 2
) (
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       flt_valid,
  input  logic [GSW-1:0]             flt_stream,
  input  logic [1:0]                 flt_event,

  output logic [SLICES-1:0]          slice_flt_valid,
  output logic [COLUMNS-1:0][SW-1:0] column_flt_stream,
  output logic [COLUMNS-1:0][1:0]    column_flt_event
);

  // north edge register
  logic           north_valid;
  logic [GSW-1:0] north_stream;
  logic [1:0]     north_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= flt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flt_valid) begin
      north_stream <= flt_stream;
      north_event  <= flt_event;
    end
  end

  // slice decode
  logic [SLICES-1:0] select;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      select[s] = north_valid && (north_stream[GSW-1:SW] == 3'(s));
    end
  end

  // column registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_flt_valid <= '0;
    end else begin
      slice_flt_valid <= select;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (select[c] || select[c + COLUMNS]) begin
        column_flt_stream[c] <= north_stream[SW-1:0];
        column_flt_event[c]  <= north_event;
      end
    end
  end

endmodule
