--- a/rtl/voq_dequeue.sv
+++ b/rtl/voq_dequeue.sv
@@ -3,6 +3,8 @@
 // the drop lane walks the list of one flushing stream. When both have work they alternate. A lane served
 // at the last edge continues from the next-pointer word; otherwise its next cell waits in a flop (its
 // head flop, or the DRR pick), so the read address is a 2:1 choice between the macro word and a flop.
+// A word that fails parity while its stream still has cells breaks that stream: the lane that would go
+// on from the word serves nothing in that cycle, so the corrupt pointer is never read.
 
 module voq_dequeue
   import voq_pkg::*;
@@ -31,6 +33,7 @@
 
   // next-pointer read
   input  logic [CELL_W-1:0]    next_cell,
+  input  logic                 next_error,
   output logic                 read,
   output logic [CELL_W-1:0]    read_cell,
 
@@ -42,6 +45,7 @@
   // cell served at the last edge
   output logic                 last_valid,
   output logic [SW-1:0]        last_stream,
+  output logic                 parity_error,
 
   // cell served at the edge before, when its stream kept cells, and its successor
   output logic                 prior_valid,
@@ -94,9 +98,14 @@
   logic                 take_drop;
   logic                 take_drr;
 
+  // the lane that goes on from a corrupt word is held
+  logic                 serve_ready;
+  logic                 word_held;
+
   assign take_drop   = drop_want && (!drr_want || drop_turn);
   assign take_drr    = drr_want && !take_drop;
-  assign serve_valid = (take_drop || take_drr) && queue_space;
+  assign serve_ready = (take_drop || take_drr) && queue_space;
+  assign serve_valid = serve_ready && !word_held;
   assign serve_drop  = take_drop;
 
   always_comb begin
@@ -127,6 +136,11 @@
 
   assign read_cell = use_word ? next_cell : held_cell;
   assign read      = serve_valid;
+  assign word_held = use_word && next_error;
+
+  // Only a word that leads to a queued cell is checked; the entry of a stream's last cell is never
+  // written.
+  assign parity_error = last_valid && nonempty[last_stream] && next_error;
 
   // DRR pick handshake; the search skips the stream that holds the turn at the next edge
   assign pick_take      = serve_valid && take_drr && drr_switch;
--- a/rtl/voq_drr.sv
+++ b/rtl/voq_drr.sv
@@ -3,7 +3,8 @@
 // picked and skips the stream that holds the turn; its result is loaded when the pick register is
 // empty or being taken. A head flop is refreshed two edges after its stream was served, so for a
 // stream served at the last edge the head comes from the next-pointer word, and for one served at the
-// edge before from its registered copy (A, B, A).
+// edge before from its registered copy (A, B, A). A stream whose word fails parity is not loaded from
+// that word, because its head would be the corrupt pointer.
 
 module voq_drr
   import voq_pkg::*;
@@ -18,6 +19,7 @@
   input  logic               last_valid,
   input  logic [SW-1:0]      last_stream,
   input  logic [CELL_W-1:0]  last_next,
+  input  logic               last_error,
   input  logic               prior_valid,
   input  logic [SW-1:0]      prior_stream,
   input  logic [CELL_W-1:0]  prior_next,
@@ -79,7 +81,7 @@
       pick_valid  <= 1'b0;
       pick_stream <= '0;
     end else if (search) begin
-      pick_valid <= found;
+      pick_valid <= found && !(last_valid && last_error && (last_stream == choice));
       if (found) begin
         pick_stream <= choice;
       end
--- a/rtl/voq_next_ptr.sv
+++ b/rtl/voq_next_ptr.sv
@@ -2,6 +2,8 @@
 // The read address comes straight from the dequeue loop, and the entry of the word returned at the
 // next cycle is selected by the low address bits kept in a flop. A read that meets the write of the
 // same entry in one edge returns the written value through the bypass flop instead of the old word.
+// Bit 9 of each entry is even parity over bits 8:0, and an odd entry read from the macro raises
+// next_error. The bypass value never came from the macro, so it is not checked.
 
 module voq_next_ptr
   import voq_pkg::*;
@@ -13,20 +15,22 @@
   input  logic [CELL_W-1:0] write_cell,
   input  logic [CELL_W-1:0] write_next,
   input  logic              bypass,
-  output logic [CELL_W-1:0] next_cell
+  output logic [CELL_W-1:0] next_cell,
+  output logic              next_error
 );
 
-  // bits 15:9 of each entry (parity spare and zeros) are not read yet
+  // bits 15:10 of each entry are zeros and are not read
   /* verilator lint_off UNUSEDSIGNAL */
   logic [63:0]              word;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [NEXT_ENTRY_W-1:0]  entry;
+  logic [CELL_W:0]          read_field;
   logic [1:0]               read_entry;
   logic                     bypass_valid;
   logic [CELL_W-1:0]        bypass_cell;
 
-  // bit 9 is the parity spare, written 0
-  assign entry = {{(NEXT_ENTRY_W - CELL_W){1'b0}}, write_next};
+  // next cell and its even parity
+  assign entry = {{(NEXT_ENTRY_W - CELL_W - 1){1'b0}}, ^write_next, write_next};
 
   voq_sram_1r1w #(
     .DEPTH (128)
@@ -49,15 +53,16 @@
     end
   end
 
-  // field select and bypass
+  // field select, parity check and bypass
   always_comb begin
-    next_cell = word[CELL_W-1:0];
     case (read_entry)
-      2'd1:    next_cell = word[NEXT_ENTRY_W +: CELL_W];
-      2'd2:    next_cell = word[2 * NEXT_ENTRY_W +: CELL_W];
-      2'd3:    next_cell = word[3 * NEXT_ENTRY_W +: CELL_W];
-      default: next_cell = word[CELL_W-1:0];
+      2'd1:    read_field = word[NEXT_ENTRY_W +: CELL_W + 1];
+      2'd2:    read_field = word[2 * NEXT_ENTRY_W +: CELL_W + 1];
+      2'd3:    read_field = word[3 * NEXT_ENTRY_W +: CELL_W + 1];
+      default: read_field = word[CELL_W:0];
     endcase
+    next_cell  = read_field[CELL_W-1:0];
+    next_error = !bypass_valid && (^read_field);
     if (bypass_valid) begin
       next_cell = bypass_cell;
     end
--- a/rtl/voq_pkg.sv
+++ b/rtl/voq_pkg.sv
@@ -34,7 +34,7 @@
   localparam int READ_QUEUE_DEPTH = 4;
   localparam int EGRESS_DEPTH     = 8;
 
-  // next-pointer entry: bits 8:0 next cell, bit 9 parity spare, bits 15:10 zero
+  // next-pointer entry: bits 8:0 next cell, bit 9 even parity, bits 15:10 zero
   localparam int NEXT_ENTRY_W = 16;
 
   // fault events
--- a/rtl/voq_queue_state.sv
+++ b/rtl/voq_queue_state.sv
@@ -2,7 +2,9 @@
 // number of cells still to drop for a flush. A stream's head flop trails the dequeue loop by two
 // cycles: the cell after a served one is known when the next-pointer word returns, and the head flops
 // load a registered copy of it, so voq_drr and voq_dequeue forward the head of a stream served at
-// either of the last two edges.
+// either of the last two edges. A parity error breaks a stream until reset: it reads as faulted with
+// its cells queued, stops flushing and takes no RESUME. A FLUSH of a broken stream loads a count that
+// nothing reads.
 
 module voq_queue_state
   import voq_pkg::*;
@@ -28,15 +30,20 @@
   input  logic [SW-1:0]     prior_stream,
   input  logic [CELL_W-1:0] prior_next,
 
+  // next-pointer parity error of a stream
+  input  logic              break_valid,
+  input  logic [SW-1:0]     break_stream,
+
   // fault events of a known stream
   input  logic              event_valid,
   input  logic [SW-1:0]     event_stream,
   input  logic [1:0]        event_code,
   input  logic              event_pick_pending,
+  output logic              event_broken,
 
   output logic [CELL_W-1:0] head [STREAMS],
   output logic [STREAMS-1:0] nonempty,
-  output logic [STREAMS-1:0] faulted,
+  output logic [STREAMS-1:0] faulted_out,
   output logic [STREAMS-1:0] flushing,
   output logic [STREAMS-1:0] eligible
 );
@@ -44,13 +51,15 @@
   logic [CELL_W-1:0]  tail [STREAMS];
   logic [COUNT_W-1:0] queued [STREAMS];
   logic [COUNT_W-1:0] flush_left [STREAMS];
+  logic [STREAMS-1:0] faulted;
+  logic [STREAMS-1:0] broken;
 
   logic               fault_now;
   logic               resume_now;
   logic               flush_now;
 
   assign fault_now  = event_valid && (event_code == EVENT_FAULT);
-  assign resume_now = event_valid && (event_code == EVENT_RESUME);
+  assign resume_now = event_valid && (event_code == EVENT_RESUME) && !event_broken;
   assign flush_now  = event_valid && (event_code == EVENT_FLUSH);
 
   // cells a FLUSH drops: the cell served and the cell waiting in the DRR pick leave normally
@@ -63,12 +72,15 @@
   assign enq_linked = (queued[enq_stream] != '0);
   assign enq_single = (queued[enq_stream] == COUNT_W'(1));
 
+  assign event_broken = broken[event_stream];
+
   for (genvar s = 0; s < STREAMS; s++) begin : g_stream
     logic enqueued;
     logic served;
     logic dropped;
     logic refreshed;
     logic flushed;
+    logic breaks;
     logic [1:0] step;
 
     assign enqueued  = enq_valid && (enq_stream == SW'(s));
@@ -76,18 +88,22 @@
     assign dropped   = served && serve_drop;
     assign refreshed = prior_valid && (prior_stream == SW'(s));
     assign flushed   = flush_now && (event_stream == SW'(s));
+    assign breaks    = break_valid && (break_stream == SW'(s));
     assign step      = {served && !enqueued, served != enqueued};
 
     assign nonempty[s] = (queued[s] != '0);
-    assign flushing[s] = (flush_left[s] != '0);
+    // A broken stream reads as faulted and no longer flushes. Its flush count stays until reset.
+    assign faulted_out[s] = faulted[s] || broken[s];
+    assign flushing[s]    = (flush_left[s] != '0) && !broken[s];
     // a stream that a FLUSH reaches in this cycle is not picked
-    assign eligible[s] = nonempty[s] && !faulted[s] && !flushing[s] && !flushed;
+    assign eligible[s] = nonempty[s] && !faulted_out[s] && !flushing[s] && !flushed;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         queued[s]     <= '0;
         flush_left[s] <= '0;
         faulted[s]    <= 1'b0;
+        broken[s]     <= 1'b0;
       end else begin
         // step is +1, 0 or -1
         queued[s] <= queued[s] + {{(COUNT_W - 1){step[1]}}, step[0]};
@@ -99,10 +115,16 @@
           flush_left[s] <= flush_left[s] - 1'b1;
         end
 
+        // a broken stream's own flag follows it
         if (fault_now && (event_stream == SW'(s))) begin
           faulted[s] <= 1'b1;
         end else if (resume_now && (event_stream == SW'(s))) begin
           faulted[s] <= 1'b0;
+        end else begin
+          faulted[s] <= faulted_out[s];
+        end
+        if (breaks) begin
+          broken[s] <= 1'b1;
         end
       end
     end
--- a/rtl/voq_slice.sv
+++ b/rtl/voq_slice.sv
@@ -108,6 +108,7 @@
   logic event_known;
   logic event_reserved;
   logic event_applied;
+  logic event_broken;
 
   assign cell_known     = ({1'b0, cell_stream} < (SW + 1)'(STREAMS));
   assign return_known   = ({1'b0, return_stream} < (SW + 1)'(STREAMS));
@@ -152,6 +153,8 @@
   logic                 queue_space;
   logic                 egress_slot;
   logic [CELL_W-1:0]    next_cell;
+  logic                 next_error;
+  logic                 parity_error;
   logic                 next_read;
   logic [CELL_W-1:0]    next_read_cell;
   logic                 serve_valid;
@@ -174,7 +177,7 @@
   logic [QUANTUM_W-1:0] quantum [STREAMS];
 
   // A FAULT or RESUME in the cycle of a cell of its stream is applied first, so the cell is
-  // neither lent a credit nor placed as if the old fault state held.
+  // neither lent a credit nor placed as if the old fault state held. A broken stream stays faulted.
   logic [STREAMS-1:0] faulted_now;
 
   always_comb begin
@@ -182,7 +185,7 @@
     if (event_applied && (event_code == EVENT_FAULT)) begin
       faulted_now[event_stream] = 1'b1;
     end
-    if (event_applied && (event_code == EVENT_RESUME)) begin
+    if (event_applied && (event_code == EVENT_RESUME) && !event_broken) begin
       faulted_now[event_stream] = 1'b0;
     end
   end
@@ -283,13 +286,16 @@
     .prior_valid        (prior_valid),
     .prior_stream       (prior_stream),
     .prior_next         (prior_next),
+    .break_valid        (parity_error),
+    .break_stream       (last_stream),
     .event_valid        (event_applied),
     .event_stream       (event_stream),
     .event_code         (event_code),
     .event_pick_pending (pick_valid && (pick_stream == event_stream) && !pick_take),
+    .event_broken       (event_broken),
     .head               (head),
     .nonempty           (nonempty),
-    .faulted            (faulted),
+    .faulted_out        (faulted),
     .flushing           (flushing),
     .eligible           (eligible)
   );
@@ -303,7 +309,8 @@
     .write_cell (link_cell),
     .write_next (enq_cell),
     .bypass     (serve_valid && link_write && enq_single && (serve_stream == enq_stream)),
-    .next_cell  (next_cell)
+    .next_cell  (next_cell),
+    .next_error (next_error)
   );
 
   // DRR and the dequeue loop
@@ -318,6 +325,7 @@
     .last_valid     (last_valid),
     .last_stream    (last_stream),
     .last_next      (next_cell),
+    .last_error     (next_error),
     .prior_valid    (prior_valid),
     .prior_stream   (prior_stream),
     .prior_next     (prior_next),
@@ -343,6 +351,7 @@
     .queue_space      (queue_space),
     .egress_slot      (egress_slot),
     .next_cell        (next_cell),
+    .next_error       (next_error),
     .read             (next_read),
     .read_cell        (next_read_cell),
     .serve_valid      (serve_valid),
@@ -350,6 +359,7 @@
     .serve_drop       (serve_drop),
     .last_valid       (last_valid),
     .last_stream      (last_stream),
+    .parity_error     (parity_error),
     .prior_valid      (prior_valid),
     .prior_stream     (prior_stream),
     .prior_next       (prior_next)
@@ -435,6 +445,7 @@
     status_set[STATUS_NO_CREDIT] = no_credit;
     status_set[STATUS_UNKNOWN]   = (cell_valid && !cell_known) || (return_valid && !return_known) || (event_valid && !event_reserved && !event_known);
     status_set[STATUS_RESERVED]  = event_reserved;
+    status_set[STATUS_PARITY]    = parity_error;
     status_set[STATUS_RETURN]    = return_refused;
   end
 
