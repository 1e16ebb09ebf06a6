// One payload bank: four 128-bit payload lanes and the descriptor, 256 cells

module voq_payload_bank
  import voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [ADDR_W-1:0]        addr,
  input  logic [DESC_W+DATA_W-1:0] wdata,
  output logic [DESC_W+DATA_W-1:0] rdata
);

  voq_sram_sp #(
    .WIDTH (LANE_W)
  ) u_lane0 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[0 +: LANE_W]),
    .rdata (rdata[0 +: LANE_W])
  );

  voq_sram_sp #(
    .WIDTH (LANE_W)
  ) u_lane1 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[LANE_W +: LANE_W]),
    .rdata (rdata[LANE_W +: LANE_W])
  );

  voq_sram_sp #(
    .WIDTH (LANE_W)
  ) u_lane2 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[2 * LANE_W +: LANE_W]),
    .rdata (rdata[2 * LANE_W +: LANE_W])
  );

  voq_sram_sp #(
    .WIDTH (LANE_W)
  ) u_lane3 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[3 * LANE_W +: LANE_W]),
    .rdata (rdata[3 * LANE_W +: LANE_W])
  );

  voq_sram_sp #(
    .WIDTH (DESC_W)
  ) u_desc (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[DATA_W +: DESC_W]),
    .rdata (rdata[DATA_W +: DESC_W])
  );

endmodule
