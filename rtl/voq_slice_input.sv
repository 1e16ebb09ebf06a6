// Slice input register, one flop per input pin

module voq_slice_input
  import voq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [SW-1:0]     in_stream,
  input  logic [DESC_W-1:0] in_desc,
  input  logic [DATA_W-1:0] in_data,
  input  logic              crd_ret_valid,
  input  logic [SW-1:0]     crd_ret_stream,
  input  logic              crd_taken,
  input  logic              flt_valid,
  input  logic [SW-1:0]     flt_stream,
  input  logic [1:0]        flt_event,
  input  logic              out_grant,

  output logic              cell_valid,
  output logic [SW-1:0]     cell_stream,
  output logic [DESC_W-1:0] cell_desc,
  output logic [DATA_W-1:0] cell_data,
  output logic              return_valid,
  output logic [SW-1:0]     return_stream,
  output logic              taken,
  output logic              event_valid,
  output logic [SW-1:0]     event_stream,
  output logic [1:0]        event_code,
  output logic              grant
);

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid   <= 1'b0;
      return_valid <= 1'b0;
      taken        <= 1'b0;
      event_valid  <= 1'b0;
      grant        <= 1'b0;
    end else begin
      cell_valid   <= in_valid;
      return_valid <= crd_ret_valid;
      taken        <= crd_taken;
      event_valid  <= flt_valid;
      grant        <= out_grant;
    end
  end

  // payload and fields
  always_ff @(posedge clk) begin
    cell_stream   <= in_stream;
    cell_desc     <= in_desc;
    cell_data     <= in_data;
    return_stream <= crd_ret_stream;
    event_stream  <= flt_stream;
    event_code    <= flt_event;
  end

endmodule
