// Read queue between the dequeue loop and the payload banks. The first cell of a DRR turn comes from
// the pick register and is read in the same cycle when the queue is empty; every other cell is read
// from the queue a cycle or more later, so the payload address never depends on the macro output. The
// enqueue sees the candidate bank before the loop has decided, from the queue head or the pick. A read
// that meets an enqueue write to its bank waits a cycle. A drop leaves without a read. Every cell leaves
// at the queue head, one per cycle, and its departure is registered before it reaches the credit
// account and the free lists.

module voq_read_queue
  import voq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // cell served by the loop
  input  logic              serve_valid,
  input  logic [CELL_W-1:0] serve_cell,
  input  logic [SW-1:0]     serve_stream,
  input  logic              serve_drop,
  output logic              space,

  // DRR pick, read in the cycle it is taken
  input  logic              pick_valid,
  input  logic [CELL_W-1:0] pick_head,
  input  logic [SW-1:0]     pick_stream,
  input  logic              pick_take,

  // read candidate of this cycle
  output logic              read_want,
  output logic              read_bank,
  input  logic              read_blocked,

  // payload read issued
  output logic              issue_valid,
  output logic [ADDR_W-1:0] issue_addr,
  output logic [SW-1:0]     issue_stream,

  // departure
  output logic              depart_valid,
  output logic [CELL_W-1:0] depart_cell,
  output logic [SW-1:0]     depart_stream
);

  localparam int DEPTH   = READ_QUEUE_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [CELL_W-1:0]  entry_cell [DEPTH];
  logic [SW-1:0]      entry_stream [DEPTH];
  logic               entry_drop [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0]   count;
  logic               empty;

  assign empty = (count == '0);
  assign space = (count < (INDEX_W + 1)'(DEPTH));

  // candidate: queue head, or the pick when the queue is empty
  logic              candidate_valid;
  logic [CELL_W-1:0] candidate_cell;
  logic [SW-1:0]     candidate_stream;
  logic              candidate_drop;
  logic              leave;
  logic              push;
  logic              pop;

  always_comb begin
    if (!empty) begin
      candidate_valid  = 1'b1;
      candidate_cell   = entry_cell[read_index];
      candidate_stream = entry_stream[read_index];
      candidate_drop   = entry_drop[read_index];
    end else begin
      candidate_valid  = pick_take;
      candidate_cell   = pick_head;
      candidate_stream = pick_stream;
      candidate_drop   = 1'b0;
    end
  end

  // the bank the enqueue avoids, known before the loop decides
  assign read_want    = empty ? pick_valid : !candidate_drop;
  assign read_bank    = candidate_cell[CELL_W-1];
  assign leave        = candidate_valid && (candidate_drop || !read_blocked);
  assign pop          = leave && !empty;
  assign push         = serve_valid && !(leave && empty);
  assign issue_valid  = leave && !candidate_drop;
  assign issue_addr   = candidate_cell[ADDR_W-1:0];
  assign issue_stream = candidate_stream;

  // departure stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depart_valid <= 1'b0;
    end else begin
      depart_valid <= leave;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      depart_cell   <= candidate_cell;
      depart_stream <= candidate_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_cell[write_index]   <= serve_cell;
      entry_stream[write_index] <= serve_stream;
      entry_drop[write_index]   <= serve_drop;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow : assert (!push || (space || pop));
    end
  end

endmodule
