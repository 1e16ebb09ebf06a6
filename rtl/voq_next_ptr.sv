// Next-pointer store: 512 entries of 16 bits in one 128x64 register file, four entries to a word.
// The read address comes straight from the dequeue loop, and the entry of the word returned at the
// next cycle is selected by the low address bits kept in a flop. A read that meets the write of the
// same entry in one edge returns the written value through the bypass flop instead of the old word.

module voq_next_ptr
  import voq_pkg::*;
(
  input  logic              clk,
  input  logic              read,
  input  logic [CELL_W-1:0] read_cell,
  input  logic              write,
  input  logic [CELL_W-1:0] write_cell,
  input  logic [CELL_W-1:0] write_next,
  input  logic              bypass,
  output logic [CELL_W-1:0] next_cell
);

  // bits 15:9 of each entry (parity spare and zeros) are not read yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NEXT_ENTRY_W-1:0]  entry;
  logic [1:0]               read_entry;
  logic                     bypass_valid;
  logic [CELL_W-1:0]        bypass_cell;

  // bit 9 is the parity spare, written 0
  assign entry = {{(NEXT_ENTRY_W - CELL_W){1'b0}}, write_next};

  voq_sram_1r1w #(
    .DEPTH (128)
  ) u_next (
    .clk   (clk),
    .re    (read),
    .raddr (read_cell[CELL_W-1:2]),
    .rdata (word),
    .we    (write),
    .waddr (write_cell[CELL_W-1:2]),
    .wdata ({4{entry}}),
    .wmask (64'hFFFF << (NEXT_ENTRY_W * write_cell[1:0]))
  );

  always_ff @(posedge clk) begin
    if (read) begin
      read_entry   <= read_cell[1:0];
      bypass_valid <= bypass;
      bypass_cell  <= write_next;
    end
  end

  // field select and bypass
  always_comb begin
    next_cell = word[CELL_W-1:0];
    case (read_entry)
      2'd1:    next_cell = word[NEXT_ENTRY_W +: CELL_W];
      2'd2:    next_cell = word[2 * NEXT_ENTRY_W +: CELL_W];
      2'd3:    next_cell = word[3 * NEXT_ENTRY_W +: CELL_W];
      default: next_cell = word[CELL_W-1:0];
    endcase
    if (bypass_valid) begin
      next_cell = bypass_cell;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    // Case equality so that the unknown state before reset does not trip it in four-state simulation
    bypass_matches : assert ((read !== 1'b1) || (bypass === (write && write_cell == read_cell)));
  end

endmodule
