// Ring registers at the south edge, on either side of the slice chain

module voq_top_ring (
  input  logic       ring_clk,
  input  logic       ring_reset_n,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_sof,
  output logic [7:0] first_in_data,
  output logic       first_in_sof,

  input  logic [7:0] last_out_data,
  input  logic       last_out_sof,
  output logic [7:0] ring_out_data,
  output logic       ring_out_sof
);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      first_in_data <= 8'd0;
      first_in_sof  <= 1'b0;
      ring_out_data <= 8'd0;
      ring_out_sof  <= 1'b0;
    end else begin
      first_in_data <= ring_in_data;
      first_in_sof  <= ring_in_sof;
      ring_out_data <= last_out_data;
      ring_out_sof  <= last_out_sof;
    end
  end

endmodule
