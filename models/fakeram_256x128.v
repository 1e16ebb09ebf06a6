// Behavioural model of the kit's 256x128 single-port SRAM

module fakeram_256x128 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [127:0] wd_in;
  output [127:0] rd_out;

  reg [127:0] mem [0:255];
  reg [127:0] rd_out;

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
