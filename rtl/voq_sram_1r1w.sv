// One-read one-write 64-bit register file, one kit macro per instance

module voq_sram_1r1w #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [63:0]              rdata,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [63:0]              wdata,
  input  logic [63:0]              wmask
);

  if (DEPTH == 128) begin : g_d128
    fakeregfile_128x64 u_regfile (
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else if (DEPTH == 64) begin : g_d64
    fakeregfile_64x64 u_regfile (
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else begin : g_bad_depth
    $error("voq_sram_1r1w: DEPTH must be 128 or 64");
  end

endmodule
