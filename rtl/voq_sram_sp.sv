// Single-port 256-word SRAM, one kit macro per instance

module voq_sram_sp #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  if (WIDTH == 128) begin : g_w128
    fakeram_256x128 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WIDTH == 64) begin : g_w64
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_bad_width
    $error("voq_sram_sp: WIDTH must be 128 or 64");
  end

endmodule
