// Owed credits toward the top's credit merge. After reset the slice waits ADVERTISE_DELAY cycles, then
// sends one owed credit per cycle while its slot counter shows a free entry in the top's FIFO for this
// slice; each crd_taken pulse returns one slot. Streams take turns of up to their DRR quantum of credits,
// because at line rate the credit port, not the dequeue, sets each stream's rate: lending keeps a
// backlog of owed credits in front of the port, and plain round-robin would split the rate evenly.

module voq_credit_out
  import voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STREAMS-1:0]   owed,
  input  logic [QUANTUM_W-1:0] quantum [STREAMS],
  input  logic                 crd_taken,
  output logic                 crd_valid,
  output logic [SW-1:0]        crd_stream
);

  localparam int DELAY_W = $clog2(ADVERTISE_DELAY + 1);
  localparam int SLOT_W  = $clog2(CRD_FIFO_DEPTH + 1);

  logic [DELAY_W-1:0] delay;
  logic               advertising;
  logic [SLOT_W-1:0]  slots;
  logic               send_valid;
  logic [SW-1:0]      send_stream;

  assign advertising = (delay == DELAY_W'(ADVERTISE_DELAY));

  // next stream after the last one sent
  logic [STREAMS-1:0]   upper;
  logic                 found;
  logic                 found_upper;
  logic [SW-1:0]        first;
  logic [SW-1:0]        first_upper;
  logic [SW-1:0]        choice;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      upper[s] = owed[s] && (SW'(s) > crd_stream);
    end
  end

  voq_first_set #(
    .WIDTH (STREAMS)
  ) u_first (
    .bits  (owed),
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

  // Turn length: the quantum is read by the registered stream in the cycle after a turn's first
  // credit and kept for the rest of the turn. Quantum 0 acts as 1.
  logic [QUANTUM_W-1:0] turn_used;
  logic [QUANTUM_W-1:0] turn_limit;
  logic                 turn_fresh;
  logic [QUANTUM_W-1:0] quantum_now;
  logic                 more;
  logic                 stay;

  assign quantum_now = quantum[crd_stream];
  assign more        = turn_fresh ? (quantum_now > QUANTUM_W'(1)) : (turn_used < turn_limit);
  assign stay        = owed[crd_stream] && more;
  assign send_valid  = advertising && (slots != '0) && found;
  assign send_stream = stay ? crd_stream : choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay      <= '0;
      slots      <= SLOT_W'(CRD_FIFO_DEPTH);
      crd_valid  <= 1'b0;
      crd_stream <= '0;
      turn_used  <= '0;
      turn_limit <= '0;
      turn_fresh <= 1'b0;
    end else begin
      if (!advertising) begin
        delay <= delay + 1'b1;
      end
      slots     <= slots - SLOT_W'(send_valid) + SLOT_W'(crd_taken);
      crd_valid <= send_valid;
      if (turn_fresh) begin
        turn_limit <= (quantum_now == '0) ? QUANTUM_W'(1) : quantum_now;
      end
      if (send_valid) begin
        crd_stream <= send_stream;
        turn_used  <= stay ? turn_used + 1'b1 : QUANTUM_W'(1);
        turn_fresh <= !stay;
      end else begin
        turn_fresh <= 1'b0;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      slots_within_depth : assert (slots <= SLOT_W'(CRD_FIFO_DEPTH));
    end
  end

endmodule
