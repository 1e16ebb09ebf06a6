// DRR pick: the stream whose turn comes next, with its head cell prefetched, one cycle before the
// dequeue loop switches to it. The search runs in increasing stream number after the last stream
// picked and skips the stream that holds the turn; its result is loaded when the pick register is
// empty or being taken. A head flop is refreshed two edges after its stream was served, so for a
// stream served at the last edge the head comes from the next-pointer word, and for one served at the
// edge before from its registered copy (A, B, A).

module voq_drr
  import voq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [STREAMS-1:0] eligible,
  input  logic [CELL_W-1:0]  head [STREAMS],
  input  logic               exclude_valid,
  input  logic [SW-1:0]      exclude_stream,
  input  logic               take,
  input  logic               last_valid,
  input  logic [SW-1:0]      last_stream,
  input  logic [CELL_W-1:0]  last_next,
  input  logic               prior_valid,
  input  logic [SW-1:0]      prior_stream,
  input  logic [CELL_W-1:0]  prior_next,
  output logic               pick_valid,
  output logic [SW-1:0]      pick_stream,
  output logic [CELL_W-1:0]  pick_head
);

  logic               search;
  logic [STREAMS-1:0] candidates;
  logic [STREAMS-1:0] upper;
  logic               found;
  logic               found_upper;
  logic [SW-1:0]      first;
  logic [SW-1:0]      first_upper;
  logic [SW-1:0]      choice;
  logic [CELL_W-1:0]  choice_head;

  assign search = !pick_valid || take;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      candidates[s] = eligible[s] && !(exclude_valid && (exclude_stream == SW'(s)));
      upper[s]      = candidates[s] && (SW'(s) > pick_stream);
    end
  end

  voq_first_set #(
    .WIDTH (STREAMS)
  ) u_first (
    .bits  (candidates),
    .found (found),
    .index (first)
  );

  voq_first_set #(
    .WIDTH (STREAMS)
  ) u_first_upper (
    .bits  (upper),
    .found (found_upper),
    .index (first_upper)
  );

  assign choice = found_upper ? first_upper : first;

  // head forward
  always_comb begin
    if (last_valid && (last_stream == choice)) begin
      choice_head = last_next;
    end else if (prior_valid && (prior_stream == choice)) begin
      choice_head = prior_next;
    end else begin
      choice_head = head[choice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_stream <= '0;
    end else if (search) begin
      pick_valid <= found;
      if (found) begin
        pick_stream <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search && found) begin
      pick_head <= choice_head;
    end
  end

endmodule
