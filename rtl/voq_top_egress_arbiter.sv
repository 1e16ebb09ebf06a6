// Egress arbiter in the middle of the spine. It keeps each slice's commits that have not been granted
// yet and grants one slice per cycle, round-robin, while it holds a credit of the output FIFO. A commit
// is granted at the edge where it arrives, so only the grant register sits behind the commit pins, and
// the counters and credits catch up with that grant one edge later.

module voq_top_egress_arbiter
  import voq_pkg::*;
#(
  parameter int CREDITS = 9
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [SLICES-1:0] commit,
  input  logic              credit_return,
  output logic [SLICES-1:0] grant
);

  localparam int COMMIT_W = $clog2(EGRESS_DEPTH + 2);
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [SLICES-1:0] commit_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_last <= '0;
    end else begin
      commit_last <= commit;
    end
  end

  // commits not granted yet
  logic [COMMIT_W-1:0] count [SLICES];
  logic [COMMIT_W-1:0] count_now [SLICES];
  logic [SLICES-1:0]   pending;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      count_now[s] = count[s] + COMMIT_W'(commit_last[s]) - COMMIT_W'(grant[s]);
      pending[s]   = (count_now[s] != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!reset_n) begin
        count[s] <= '0;
      end else begin
        count[s] <= count_now[s];
      end
    end
  end

  // output FIFO credits
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_now;
  logic                credit_ok;

  assign credits_now = credits - CREDIT_W'(grant != '0);
  assign credit_ok   = (credits_now != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits_now + CREDIT_W'(credit_return);
    end
  end

  // grant register
  logic [SLICES-1:0] grant_next;

  voq_top_round_robin #(
    .N (SLICES)
  ) u_round_robin (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (credit_ok),
    .request    (commit | pending),
    .grant_last (grant),
    .grant      (grant_next)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

endmodule
