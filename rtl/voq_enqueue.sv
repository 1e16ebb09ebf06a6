// Enqueue of an accepted cell at the edge after the slice input register: bank choice, a free cell
// number from that bank, the payload write and the link behind the stream's tail. A write never
// waits. It avoids the bank of the payload read of the same cycle when the other bank has a free
// cell, except for a faulted stream, whose cells go to the emptier bank so that a long fault cannot
// fill one bank. The bank port is taken before the credit check is known, so a cell that is dropped
// for lack of credit still makes a read of its bank wait; the address then needs no credit check.

module voq_enqueue
  import voq_pkg::*;
(
  input  logic              cell_valid,
  input  logic [SW-1:0]     cell_stream,
  input  logic              cell_accept,
  input  logic              stream_faulted,
  input  logic              stream_linked,
  input  logic [CELL_W-1:0] stream_tail,

  // free lists
  input  logic [1:0]        free_avail,
  input  logic [ADDR_W:0]   free_count0,
  input  logic [ADDR_W:0]   free_count1,
  input  logic [ADDR_W-1:0] free_next0,
  input  logic [ADDR_W-1:0] free_next1,
  output logic [1:0]        free_pop,

  // payload read of this cycle
  input  logic              read_want,
  input  logic              read_bank,
  output logic              read_blocked,

  // payload write
  output logic              write_valid,
  output logic [1:0]        write_port,
  output logic              write_bank,
  output logic [ADDR_W-1:0] write_addr,

  // queue state and next pointer
  output logic              enq_valid,
  output logic [SW-1:0]     enq_stream,
  output logic [CELL_W-1:0] enq_cell,
  output logic              link_write,
  output logic [CELL_W-1:0] link_cell
);

  logic emptier;
  logic preferred;

  // bank 0 on a tie
  assign emptier = (free_count1 > free_count0);

  always_comb begin
    if (stream_faulted) begin
      preferred = emptier;
    end else if (read_want) begin
      preferred = free_avail[!read_bank] ? !read_bank : read_bank;
    end else begin
      preferred = emptier;
    end
    // a number still in the free list's prefetch pipeline cannot be taken this cycle
    write_bank = free_avail[preferred] ? preferred : !preferred;
  end

  assign enq_valid    = cell_valid && cell_accept;
  assign enq_stream   = cell_stream;
  assign write_valid  = enq_valid;
  assign write_addr   = write_bank ? free_next1 : free_next0;
  assign enq_cell     = {write_bank, write_addr};
  assign free_pop[0]  = enq_valid && !write_bank;
  assign free_pop[1]  = enq_valid && write_bank;
  assign write_port[0] = cell_valid && !write_bank;
  assign write_port[1] = cell_valid && write_bank;
  assign read_blocked  = cell_valid && read_want && (write_bank == read_bank);
  assign link_write   = enq_valid && stream_linked;
  assign link_cell    = stream_tail;

endmodule
