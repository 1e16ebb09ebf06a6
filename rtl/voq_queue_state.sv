// Per-stream queue state in flops: head, tail and count of each linked list, the fault flag and the
// number of cells still to drop for a flush. A stream's head flop trails the dequeue loop by two
// cycles: the cell after a served one is known when the next-pointer word returns, and the head flops
// load a registered copy of it, so voq_drr and voq_dequeue forward the head of a stream served at
// either of the last two edges.

module voq_queue_state
  import voq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // enqueue of an accepted cell
  input  logic              enq_valid,
  input  logic [SW-1:0]     enq_stream,
  input  logic [CELL_W-1:0] enq_cell,
  output logic [CELL_W-1:0] enq_tail,
  output logic              enq_linked,
  output logic              enq_single,

  // cell served by the dequeue loop at this edge
  input  logic              serve_valid,
  input  logic [SW-1:0]     serve_stream,
  input  logic              serve_drop,

  // cell served two edges ago, when its stream kept cells, and its successor
  input  logic              prior_valid,
  input  logic [SW-1:0]     prior_stream,
  input  logic [CELL_W-1:0] prior_next,

  // fault events of a known stream
  input  logic              event_valid,
  input  logic [SW-1:0]     event_stream,
  input  logic [1:0]        event_code,
  input  logic              event_pick_pending,

  output logic [CELL_W-1:0] head [STREAMS],
  output logic [STREAMS-1:0] nonempty,
  output logic [STREAMS-1:0] faulted,
  output logic [STREAMS-1:0] flushing,
  output logic [STREAMS-1:0] eligible
);

  logic [CELL_W-1:0]  tail [STREAMS];
  logic [COUNT_W-1:0] queued [STREAMS];
  logic [COUNT_W-1:0] flush_left [STREAMS];

  logic               fault_now;
  logic               resume_now;
  logic               flush_now;

  assign fault_now  = event_valid && (event_code == EVENT_FAULT);
  assign resume_now = event_valid && (event_code == EVENT_RESUME);
  assign flush_now  = event_valid && (event_code == EVENT_FLUSH);

  // cells a FLUSH drops: the cell served and the cell waiting in the DRR pick leave normally
  logic [COUNT_W-1:0] flush_count;

  assign flush_count = queued[event_stream] - COUNT_W'(serve_valid && (serve_stream == event_stream)) - COUNT_W'(event_pick_pending);

  // enqueue lookups
  assign enq_tail   = tail[enq_stream];
  assign enq_linked = (queued[enq_stream] != '0);
  assign enq_single = (queued[enq_stream] == COUNT_W'(1));

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic enqueued;
    logic served;
    logic dropped;
    logic refreshed;
    logic flushed;
    logic [1:0] step;

    assign enqueued  = enq_valid && (enq_stream == SW'(s));
    assign served    = serve_valid && (serve_stream == SW'(s));
    assign dropped   = served && serve_drop;
    assign refreshed = prior_valid && (prior_stream == SW'(s));
    assign flushed   = flush_now && (event_stream == SW'(s));
    assign step      = {served && !enqueued, served != enqueued};

    assign nonempty[s] = (queued[s] != '0);
    assign flushing[s] = (flush_left[s] != '0);
    // a stream that a FLUSH reaches in this cycle is not picked
    assign eligible[s] = nonempty[s] && !faulted[s] && !flushing[s] && !flushed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[s]     <= '0;
        flush_left[s] <= '0;
        faulted[s]    <= 1'b0;
      end else begin
        // step is +1, 0 or -1
        queued[s] <= queued[s] + {{(COUNT_W - 1){step[1]}}, step[0]};

        // the cell enqueued in the same cycle is kept
        if (flushed) begin
          flush_left[s] <= flush_count;
        end else if (dropped) begin
          flush_left[s] <= flush_left[s] - 1'b1;
        end

        if (fault_now && (event_stream == SW'(s))) begin
          faulted[s] <= 1'b1;
        end else if (resume_now && (event_stream == SW'(s))) begin
          faulted[s] <= 1'b0;
        end
      end
    end

    // pointers, pure data
    always_ff @(posedge clk) begin
      if (enqueued && (queued[s] == '0)) begin
        head[s] <= enq_cell;
      end else if (refreshed) begin
        head[s] <= prior_next;
      end
      if (enqueued) begin
        tail[s] <= enq_cell;
      end
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        no_serve_from_empty : assert (!served || (queued[s] != '0));
        no_drop_without_flush : assert (!dropped || (flush_left[s] != '0));
        queued_within_cap : assert (queued[s] <= COUNT_W'(CAP));
      end
    end
  end

endmodule
