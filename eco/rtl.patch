--- a/rtl/voq_dequeue.sv
+++ b/rtl/voq_dequeue.sv
@@ -3,6 +3,8 @@
 // the drop lane walks the list of one flushing stream. When both have work they alternate. A lane served
 // at the last edge continues from the next-pointer word; otherwise its next cell waits in a flop (its
 // head flop, or the DRR pick), so the read address is a 2:1 choice between the macro word and a flop.
+// A word that fails parity breaks its stream: the lane that would go on from the word serves nothing in
+// that cycle, so the corrupt pointer is never read, and the drop lane leaves and skips broken streams.
 
 module voq_dequeue
   import voq_pkg::*;
@@ -14,6 +16,7 @@
   input  logic [STREAMS-1:0]   nonempty,
   input  logic [STREAMS-1:0]   faulted,
   input  logic [STREAMS-1:0]   flushing,
+  input  logic [STREAMS-1:0]   broken,
   input  logic [CELL_W-1:0]    head [STREAMS],
   input  logic [QUANTUM_W-1:0] quantum [STREAMS],
 
@@ -31,6 +34,7 @@
 
   // next-pointer read
   input  logic [CELL_W-1:0]    next_cell,
+  input  logic                 next_error,
   output logic                 read,
   output logic [CELL_W-1:0]    read_cell,
 
@@ -42,6 +46,7 @@
   // cell served at the last edge
   output logic                 last_valid,
   output logic [SW-1:0]        last_stream,
+  output logic                 parity_error,
 
   // cell served at the edge before, when its stream kept cells, and its successor
   output logic                 prior_valid,
@@ -94,9 +99,13 @@
   logic                 take_drop;
   logic                 take_drr;
 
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
@@ -128,6 +137,15 @@
   assign read_cell = use_word ? next_cell : held_cell;
   assign read      = serve_valid;
 
+  // Hold on a failed word when every lane that has work goes on from it. With both lanes busy the turn
+  // passes to the lane not served at the last edge, which never goes on from the word, so this is the
+  // lane that the loop takes. The form keeps the lane choice out of the hold.
+  assign word_held = next_error && (!drop_want || drop_last) && (!drr_want || (drr_continue && drr_last));
+
+  // Only a word that leads to a queued cell is checked; the entry of a stream's last cell is never
+  // written.
+  assign parity_error = last_valid && nonempty[last_stream] && next_error;
+
   // DRR pick handshake; the search skips the stream that holds the turn at the next edge
   assign pick_take      = serve_valid && take_drr && drr_switch;
   assign exclude_valid  = pick_valid || drr_active;
@@ -139,10 +157,11 @@
   logic [SW-1:0]        drop_choice;
   logic [CELL_W-1:0]    drop_choice_head;
   logic                 drop_start;
+  logic                 drop_leaves;
 
   always_comb begin
     for (int s = 0; s < STREAMS; s++) begin
-      drop_candidates[s] = flushing[s] && !(pick_valid && (pick_stream == SW'(s)));
+      drop_candidates[s] = flushing[s] && !broken[s] && !(pick_valid && (pick_stream == SW'(s)));
     end
   end
 
@@ -156,6 +175,10 @@
 
   assign drop_start = !drop_want && drop_found;
 
+  // The drop lane leaves a stream that breaks at this edge, also one that it starts on, so it never
+  // walks a broken stream.
+  assign drop_leaves = parity_error && (last_stream == (drop_start ? drop_choice : drop_stream));
+
   // head forward, as in voq_drr
   always_comb begin
     if (last_valid && (last_stream == drop_choice)) begin
@@ -194,6 +217,9 @@
       end else if (!drop_want) begin
         drop_active <= 1'b0;
       end
+      if (drop_leaves) begin
+        drop_active <= 1'b0;
+      end
     end
   end
 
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
+// either of the last two edges. A parity error breaks a stream until reset: its fault flag is set at the
+// break and stays set, and the drop lane skips it, so a FLUSH of a broken stream loads a count that
+// nothing reads.
 
 module voq_queue_state
   import voq_pkg::*;
@@ -28,6 +30,10 @@
   input  logic [SW-1:0]     prior_stream,
   input  logic [CELL_W-1:0] prior_next,
 
+  // next-pointer parity error of a stream
+  input  logic              break_valid,
+  input  logic [SW-1:0]     break_stream,
+
   // fault events of a known stream
   input  logic              event_valid,
   input  logic [SW-1:0]     event_stream,
@@ -38,6 +44,7 @@
   output logic [STREAMS-1:0] nonempty,
   output logic [STREAMS-1:0] faulted,
   output logic [STREAMS-1:0] flushing,
+  output logic [STREAMS-1:0] broken,
   output logic [STREAMS-1:0] eligible
 );
 
@@ -69,6 +76,7 @@
     logic dropped;
     logic refreshed;
     logic flushed;
+    logic breaks;
     logic [1:0] step;
 
     assign enqueued  = enq_valid && (enq_stream == SW'(s));
@@ -76,6 +84,7 @@
     assign dropped   = served && serve_drop;
     assign refreshed = prior_valid && (prior_stream == SW'(s));
     assign flushed   = flush_now && (event_stream == SW'(s));
+    assign breaks    = break_valid && (break_stream == SW'(s));
     assign step      = {served && !enqueued, served != enqueued};
 
     assign nonempty[s] = (queued[s] != '0);
@@ -88,6 +97,7 @@
         queued[s]     <= '0;
         flush_left[s] <= '0;
         faulted[s]    <= 1'b0;
+        broken[s]     <= 1'b0;
       end else begin
         // step is +1, 0 or -1
         queued[s] <= queued[s] + {{(COUNT_W - 1){step[1]}}, step[0]};
@@ -104,6 +114,14 @@
         end else if (resume_now && (event_stream == SW'(s))) begin
           faulted[s] <= 1'b0;
         end
+
+        // The break wins over an event of the same cycle, and a broken stream takes no RESUME.
+        if (breaks || broken[s]) begin
+          faulted[s] <= 1'b1;
+        end
+        if (breaks) begin
+          broken[s] <= 1'b1;
+        end
       end
     end
 
--- a/rtl/voq_slice.sv
+++ b/rtl/voq_slice.sv
@@ -152,6 +152,8 @@
   logic                 queue_space;
   logic                 egress_slot;
   logic [CELL_W-1:0]    next_cell;
+  logic                 next_error;
+  logic                 parity_error;
   logic                 next_read;
   logic [CELL_W-1:0]    next_read_cell;
   logic                 serve_valid;
@@ -176,6 +178,7 @@
   // A FAULT or RESUME in the cycle of a cell of its stream is applied first, so the cell is
   // neither lent a credit nor placed as if the old fault state held.
   logic [STREAMS-1:0] faulted_now;
+  logic [STREAMS-1:0] broken;
 
   always_comb begin
     faulted_now = faulted;
@@ -185,6 +188,11 @@
     if (event_applied && (event_code == EVENT_RESUME)) begin
       faulted_now[event_stream] = 1'b0;
     end
+    // A broken stream takes no RESUME. Only the arriving cell's stream is read here, and a stream
+    // number past the last stream meets no broken flag.
+    if (cell_known && broken[cell_stream]) begin
+      faulted_now[cell_stream] = 1'b1;
+    end
   end
 
   // credit account
@@ -283,6 +291,8 @@
     .prior_valid        (prior_valid),
     .prior_stream       (prior_stream),
     .prior_next         (prior_next),
+    .break_valid        (parity_error),
+    .break_stream       (last_stream),
     .event_valid        (event_applied),
     .event_stream       (event_stream),
     .event_code         (event_code),
@@ -291,6 +301,7 @@
     .nonempty           (nonempty),
     .faulted            (faulted),
     .flushing           (flushing),
+    .broken             (broken),
     .eligible           (eligible)
   );
 
@@ -303,7 +314,8 @@
     .write_cell (link_cell),
     .write_next (enq_cell),
     .bypass     (serve_valid && link_write && enq_single && (serve_stream == enq_stream)),
-    .next_cell  (next_cell)
+    .next_cell  (next_cell),
+    .next_error (next_error)
   );
 
   // DRR and the dequeue loop
@@ -318,6 +330,7 @@
     .last_valid     (last_valid),
     .last_stream    (last_stream),
     .last_next      (next_cell),
+    .last_error     (next_error),
     .prior_valid    (prior_valid),
     .prior_stream   (prior_stream),
     .prior_next     (prior_next),
@@ -332,6 +345,7 @@
     .nonempty         (nonempty),
     .faulted          (faulted),
     .flushing         (flushing),
+    .broken           (broken),
     .head             (head),
     .quantum          (quantum),
     .pick_valid       (pick_valid),
@@ -343,6 +357,7 @@
     .queue_space      (queue_space),
     .egress_slot      (egress_slot),
     .next_cell        (next_cell),
+    .next_error       (next_error),
     .read             (next_read),
     .read_cell        (next_read_cell),
     .serve_valid      (serve_valid),
@@ -350,6 +365,7 @@
     .serve_drop       (serve_drop),
     .last_valid       (last_valid),
     .last_stream      (last_stream),
+    .parity_error     (parity_error),
     .prior_valid      (prior_valid),
     .prior_stream     (prior_stream),
     .prior_next       (prior_next)
@@ -435,6 +451,7 @@
     status_set[STATUS_NO_CREDIT] = no_credit;
     status_set[STATUS_UNKNOWN]   = (cell_valid && !cell_known) || (return_valid && !return_known) || (event_valid && !event_reserved && !event_known);
     status_set[STATUS_RESERVED]  = event_reserved;
+    status_set[STATUS_PARITY]    = parity_error;
     status_set[STATUS_RETURN]    = return_refused;
   end
 
