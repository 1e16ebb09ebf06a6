// Behavioural model of the kit's 64x64 1R1W register file

module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         ren_in;
  input  [5:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] mem [0:63];
  reg [63:0] rdata_out;

  // read samples the array before this edge's write lands
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // The free lists write whole 16-bit entries. A partial entry mask leaves stale bits that the
  // design never reads back, so only this check can see it.
  integer entry;
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      for (entry = 0; entry < 4; entry = entry + 1) begin
        if (wmask_in[16 * entry +: 16] !== 16'h0000 && wmask_in[16 * entry +: 16] !== 16'hFFFF)
          $fatal(1, "write to word %0d masks part of entry %0d (%h)", waddr_in, entry, wmask_in);
      end
    end
  end

endmodule
