// Free cell numbers of one payload bank. After reset a counter hands out fresh numbers 0 to 255, so
// the list starts empty; freed numbers are appended to a circular list in a 64x64 register file, four
// 16-bit entries to a word. A two-entry prefetch buffer is refilled from the list one entry per cycle,
// so a number can be taken every cycle while the buffer or the fresh counter has one.

module voq_free_list
  import voq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pop,
  output logic              avail,
  output logic [ADDR_W-1:0] next_addr,
  output logic [ADDR_W:0]   free_count,
  input  logic              push,
  input  logic [ADDR_W-1:0] push_addr
);

  localparam int PREFETCH = 2;

  // fresh numbers
  logic [ADDR_W:0] fresh;
  logic            fresh_left;

  assign fresh_left = !fresh[ADDR_W];

  // circular list
  logic [ADDR_W-1:0] write_pointer;
  logic [ADDR_W-1:0] read_pointer;
  logic [ADDR_W:0]   list_count;

  // prefetch buffer
  logic [ADDR_W-1:0] prefetch [PREFETCH];
  logic [1:0]        prefetch_count;
  logic              in_flight;
  logic [1:0]        in_flight_entry;

  logic              pop_prefetch;
  logic              pop_fresh;
  logic [1:0]        kept;
  logic [1:0]        occupancy;
  logic              list_read;
  logic [63:0]       list_word;
  logic [ADDR_W-1:0] arriving;

  assign avail        = (prefetch_count != 2'd0) || fresh_left;
  assign next_addr    = (prefetch_count != 2'd0) ? prefetch[0] : fresh[ADDR_W-1:0];
  assign pop_prefetch = pop && (prefetch_count != 2'd0);
  assign pop_fresh    = pop && (prefetch_count == 2'd0);
  assign kept         = prefetch_count - {1'b0, pop_prefetch};
  assign occupancy    = kept + {1'b0, in_flight};
  assign list_read    = (list_count != '0) && (occupancy < 2'(PREFETCH));
  assign arriving     = list_word[16 * in_flight_entry +: ADDR_W];

  voq_sram_1r1w #(
    .DEPTH (64)
  ) u_list (
    .clk   (clk),
    .re    (list_read),
    .raddr (read_pointer[ADDR_W-1:2]),
    .rdata (list_word),
    .we    (push),
    .waddr (write_pointer[ADDR_W-1:2]),
    .wdata ({4{8'h00, push_addr}}),
    .wmask (64'hFFFF << (16 * write_pointer[1:0]))
  );

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh           <= '0;
      write_pointer   <= '0;
      read_pointer    <= '0;
      list_count      <= '0;
      in_flight       <= 1'b0;
      in_flight_entry <= '0;
      free_count      <= (ADDR_W + 1)'(BANK_CELLS);
    end else begin
      if (pop_fresh) begin
        fresh <= fresh + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (list_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      list_count      <= list_count + {{ADDR_W{1'b0}}, push} - {{ADDR_W{1'b0}}, list_read};
      in_flight       <= list_read;
      in_flight_entry <= read_pointer[1:0];
      free_count      <= free_count + {{ADDR_W{1'b0}}, push} - {{ADDR_W{1'b0}}, pop};
    end
  end

  // prefetch buffer, head in entry 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= occupancy;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_prefetch) begin
      prefetch[0] <= prefetch[1];
    end
    if (in_flight) begin
      prefetch[kept[0]] <= arriving;
    end
  end

  // shadow of the free cells, read only by the assertions
  logic [BANK_CELLS-1:0] is_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_free <= '1;
    end else begin
      if (pop) begin
        is_free[next_addr] <= 1'b0;
      end
      if (push) begin
        is_free[push_addr] <= 1'b1;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_pop_when_empty : assert (!pop || avail);
      no_double_free : assert (!push || !is_free[push_addr]);
      no_double_allocate : assert (!pop || is_free[next_addr]);
      no_pop_and_push_same : assert (!(pop && push && next_addr == push_addr));
    end
  end

endmodule
