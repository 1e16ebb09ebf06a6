// Behavioural model of the kit's ICGx1 clock gate, for simulation only

module ICGx1_ASAP7_75t_R (
  CLK,
  ENA,
  SE,
  GCLK
);

  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  // transparent while CLK is low
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
