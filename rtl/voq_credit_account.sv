// Credit account of the slice: per stream the credits owed to the sender (owe), the credits it holds
// (held) and the allocation (alloc), and the shared pool. Events of one cycle are applied in the order
// departure, arrival with lending, credit return, each condition seeing the values left by the ones
// before it. A credit is moved from owe to held at the edge after the crd output register took it, so
// the return check does not count it yet, and owed already leaves it out.

module voq_credit_account
  import voq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // arrival of a cell of a known stream
  input  logic               arrive_valid,
  input  logic [SW-1:0]      arrive_stream,
  output logic               arrive_accept,
  input  logic [STREAMS-1:0] faulted,

  // departure: payload read issued, or a flush drop
  input  logic               depart_valid,
  input  logic [SW-1:0]      depart_stream,

  // credit return of a known stream
  input  logic               return_valid,
  input  logic [SW-1:0]      return_stream,

  // credit in the crd output register
  input  logic               sent_valid,
  input  logic [SW-1:0]      sent_stream,
  output logic [STREAMS-1:0] owed,

  output logic               no_credit,
  output logic               return_refused
);

  logic [COUNT_W-1:0] owe [STREAMS];
  logic [COUNT_W-1:0] held [STREAMS];
  logic [COUNT_W-1:0] alloc [STREAMS];
  logic [POOL_W-1:0]  pool;

  // departure first
  logic               to_pool;
  logic               pool_after_departure;

  assign to_pool              = depart_valid && (alloc[depart_stream] > COUNT_W'(RESERVE)) && (pool == '0);
  assign pool_after_departure = (pool != '0) || to_pool;

  // arrival and lending
  logic               arrive_same_departure;
  logic [COUNT_W-1:0] arrive_alloc;
  logic               lend;

  assign arrive_accept         = arrive_valid && (held[arrive_stream] != '0);
  assign arrive_same_departure = to_pool && (depart_stream == arrive_stream);
  assign arrive_alloc          = alloc[arrive_stream] - COUNT_W'(arrive_same_departure);
  assign lend                  = arrive_accept && !faulted[arrive_stream] && (arrive_alloc < COUNT_W'(CAP)) && pool_after_departure;

  // credit return
  logic [COUNT_W-1:0] return_held;
  logic [COUNT_W-1:0] return_alloc;
  logic               return_accept;

  assign return_held    = held[return_stream] - COUNT_W'(arrive_accept && (arrive_stream == return_stream));
  assign return_alloc   = alloc[return_stream] - COUNT_W'(to_pool && (depart_stream == return_stream)) + COUNT_W'(lend && (arrive_stream == return_stream));
  assign return_accept  = return_valid && (return_held != '0) && (return_alloc > COUNT_W'(RESERVE));

  assign no_credit      = arrive_valid && !arrive_accept;
  assign return_refused = return_valid && !return_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool <= POOL_W'(POOL_RESET);
    end else begin
      pool <= pool + POOL_W'(to_pool) - POOL_W'(lend) + POOL_W'(return_accept);
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic       departed;
    logic       arrived;
    logic       returned;
    logic       sent;
    logic       owe_up;
    logic       lent;
    logic       to_pool_here;
    logic [2:0] owe_step;
    logic [2:0] held_step;
    logic [2:0] alloc_step;

    assign departed     = depart_valid && (depart_stream == SW'(s));
    assign arrived      = arrive_accept && (arrive_stream == SW'(s));
    assign returned     = return_accept && (return_stream == SW'(s));
    assign sent         = sent_valid && (sent_stream == SW'(s));
    assign owe_up       = departed && !to_pool;
    assign lent         = arrived && lend;
    assign to_pool_here = departed && to_pool;
    assign owed[s]      = sent ? (owe[s] > COUNT_W'(1)) : (owe[s] != '0);

    // steps from -2 to +2, one add per counter
    assign owe_step   = 3'(owe_up) + 3'(lent) - 3'(sent);
    assign held_step  = 3'(sent) - 3'(arrived) - 3'(returned);
    assign alloc_step = 3'(lent) - 3'(to_pool_here) - 3'(returned);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owe[s]   <= COUNT_W'(RESERVE);
        held[s]  <= '0;
        alloc[s] <= COUNT_W'(RESERVE);
      end else begin
        owe[s]   <= owe[s] + {{(COUNT_W - 3){owe_step[2]}}, owe_step};
        held[s]  <= held[s] + {{(COUNT_W - 3){held_step[2]}}, held_step};
        alloc[s] <= alloc[s] + {{(COUNT_W - 3){alloc_step[2]}}, alloc_step};
      end
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        alloc_within_cap : assert (alloc[s] <= COUNT_W'(CAP));
        alloc_keeps_reserve : assert (alloc[s] >= COUNT_W'(RESERVE));
        parts_within_alloc : assert ((7'(owe[s]) + 7'(held[s])) <= 7'(alloc[s]));
        send_only_owed : assert (!sent || (owe[s] != '0));
      end
    end
  end

  // credit conservation: allocations and pool add up to the cells of the slice
  logic [15:0] alloc_total;

  always_comb begin
    alloc_total = 16'(pool);
    for (int s = 0; s < STREAMS; s++) begin
      alloc_total = alloc_total + 16'(alloc[s]);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      credits_conserved : assert (alloc_total == 16'(CELLS));
    end
  end

endmodule
