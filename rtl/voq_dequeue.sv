// Dequeue loop. Each cycle at most one cell is served: its next-pointer read is issued and the cell
// goes to the read queue. Two lanes share the loop: the DRR lane serves the stream whose turn it is, and
// the drop lane walks the list of one flushing stream. When both have work they alternate. A lane served
// at the last edge continues from the next-pointer word; otherwise its next cell waits in a flop (its
// head flop, or the DRR pick), so the read address is a 2:1 choice between the macro word and a flop.

module voq_dequeue
  import voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // stream state
  input  logic [STREAMS-1:0]   nonempty,
  input  logic [STREAMS-1:0]   faulted,
  input  logic [STREAMS-1:0]   flushing,
  input  logic [CELL_W-1:0]    head [STREAMS],
  input  logic [QUANTUM_W-1:0] quantum [STREAMS],

  // DRR pick
  input  logic                 pick_valid,
  input  logic [SW-1:0]        pick_stream,
  input  logic [CELL_W-1:0]    pick_head,
  output logic                 pick_take,
  output logic                 exclude_valid,
  output logic [SW-1:0]        exclude_stream,

  // room downstream
  input  logic                 queue_space,
  input  logic                 egress_slot,

  // next-pointer read
  input  logic [CELL_W-1:0]    next_cell,
  output logic                 read,
  output logic [CELL_W-1:0]    read_cell,

  // cell served at this edge
  output logic                 serve_valid,
  output logic [SW-1:0]        serve_stream,
  output logic                 serve_drop,

  // cell served at the last edge
  output logic                 last_valid,
  output logic [SW-1:0]        last_stream,

  // cell served at the edge before, when its stream kept cells, and its successor
  output logic                 prior_valid,
  output logic [SW-1:0]        prior_stream,
  output logic [CELL_W-1:0]    prior_next
);

  // lane state
  logic                 last_drop;
  logic                 drr_active;
  logic [SW-1:0]        drr_stream;
  logic [QUANTUM_W-1:0] drr_used;
  logic [QUANTUM_W-1:0] drr_limit;
  logic                 drr_fresh;
  logic [CELL_W-1:0]    drr_head;
  logic                 drop_active;
  logic [SW-1:0]        drop_stream;
  logic [CELL_W-1:0]    drop_head;
  logic                 drop_turn;

  // DRR lane
  logic                 drr_ok;
  logic                 drr_quota;
  logic                 drr_continue;
  logic                 drr_switch;
  logic                 drr_want;
  logic                 drr_last;

  // Turn length: the quantum is read by the registered stream in the cycle after the turn's first
  // cell and kept for the rest of the turn. Quantum 0 acts as 1.
  logic [QUANTUM_W-1:0] quantum_now;

  assign quantum_now  = quantum[drr_stream];
  assign drr_ok       = drr_active && nonempty[drr_stream] && !faulted[drr_stream] && !flushing[drr_stream];
  assign drr_quota    = drr_fresh ? (quantum_now > QUANTUM_W'(1)) : (drr_used < drr_limit);
  // with no other stream picked, the turn renews
  assign drr_continue = drr_ok && (drr_quota || !pick_valid);
  assign drr_switch   = pick_valid && !(drr_ok && drr_quota);
  assign drr_want     = (drr_continue || drr_switch) && egress_slot;
  assign drr_last     = last_valid && !last_drop;

  // drop lane
  logic                 drop_want;
  logic                 drop_last;

  assign drop_want = drop_active && flushing[drop_stream];
  assign drop_last = last_valid && last_drop;

  // alternate when both lanes have work
  logic                 take_drop;
  logic                 take_drr;

  assign take_drop   = drop_want && (!drr_want || drop_turn);
  assign take_drr    = drr_want && !take_drop;
  assign serve_valid = (take_drop || take_drr) && queue_space;
  assign serve_drop  = take_drop;

  always_comb begin
    if (take_drop) begin
      serve_stream = drop_stream;
    end else if (drr_switch) begin
      serve_stream = pick_stream;
    end else begin
      serve_stream = drr_stream;
    end
  end

  // read address: the 2:1 choice of the loop
  logic                 use_word;
  logic [CELL_W-1:0]    held_cell;

  assign use_word = take_drop ? drop_last : (drr_continue && drr_last);

  always_comb begin
    if (take_drop) begin
      held_cell = drop_head;
    end else if (drr_switch) begin
      held_cell = pick_head;
    end else begin
      held_cell = drr_head;
    end
  end

  assign read_cell = use_word ? next_cell : held_cell;
  assign read      = serve_valid;

  // DRR pick handshake; the search skips the stream that holds the turn at the next edge
  assign pick_take      = serve_valid && take_drr && drr_switch;
  assign exclude_valid  = pick_valid || drr_active;
  assign exclude_stream = pick_valid ? pick_stream : drr_stream;

  // next flushing stream for the drop lane; a stream still waiting in the pick keeps its picked cell
  logic [STREAMS-1:0]   drop_candidates;
  logic                 drop_found;
  logic [SW-1:0]        drop_choice;
  logic [CELL_W-1:0]    drop_choice_head;
  logic                 drop_start;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      drop_candidates[s] = flushing[s] && !(pick_valid && (pick_stream == SW'(s)));
    end
  end

  voq_first_set #(
    .WIDTH (STREAMS)
  ) u_drop_first (
    .bits  (drop_candidates),
    .found (drop_found),
    .index (drop_choice)
  );

  assign drop_start = !drop_want && drop_found;

  // head forward, as in voq_drr
  always_comb begin
    if (last_valid && (last_stream == drop_choice)) begin
      drop_choice_head = next_cell;
    end else if (prior_valid && (prior_stream == drop_choice)) begin
      drop_choice_head = prior_next;
    end else begin
      drop_choice_head = head[drop_choice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid  <= 1'b0;
      prior_valid <= 1'b0;
      last_drop   <= 1'b0;
      drop_turn   <= 1'b0;
      drr_active  <= 1'b0;
      drr_fresh   <= 1'b0;
      drop_active <= 1'b0;
    end else begin
      last_valid  <= serve_valid;
      prior_valid <= last_valid && nonempty[last_stream];
      if (serve_valid) begin
        last_drop <= take_drop;
        drop_turn <= !take_drop;
      end
      if (serve_valid && take_drr) begin
        drr_active <= 1'b1;
      end else if (!drr_ok) begin
        drr_active <= 1'b0;
      end
      drr_fresh <= serve_valid && take_drr && (drr_switch || !drr_quota);
      if (drop_start) begin
        drop_active <= 1'b1;
      end else if (!drop_want) begin
        drop_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve_valid) begin
      last_stream <= serve_stream;
    end
    // a registered copy keeps the many head flops off the next-pointer word
    if (last_valid) begin
      prior_stream <= last_stream;
      prior_next   <= next_cell;
    end
    if (serve_valid && take_drr) begin
      drr_stream <= serve_stream;
      drr_used   <= (drr_switch || !drr_quota) ? QUANTUM_W'(1) : drr_used + 1'b1;
    end
    if (drr_fresh) begin
      drr_limit <= (quantum_now == '0) ? QUANTUM_W'(1) : quantum_now;
    end
    if (drr_last) begin
      drr_head <= next_cell;
    end
    if (drop_start) begin
      drop_stream <= drop_choice;
      drop_head   <= drop_choice_head;
    end else if (drop_last) begin
      drop_head <= next_cell;
    end
  end

endmodule
