Probe ports on the frozen slice for the parity ECO's rectification points
--- a/rtl/voq_dequeue.sv
+++ b/rtl/voq_dequeue.sv
@@ -46,7 +46,10 @@
   // cell served at the edge before, when its stream kept cells, and its successor
   output logic                 prior_valid,
   output logic [SW-1:0]        prior_stream,
-  output logic [CELL_W-1:0]    prior_next
+  output logic [CELL_W-1:0]    prior_next,
+  output logic                 probe_drr_word,
+  output logic                 probe_drop_want,
+  output logic                 probe_drr_want
 );
 
   // lane state
@@ -126,6 +129,9 @@
   end
 
   assign read_cell = use_word ? next_cell : held_cell;
+  assign probe_drr_word  = drr_continue && drr_last;
+  assign probe_drop_want = drop_want;
+  assign probe_drr_want  = drr_want;
   assign read      = serve_valid;
 
   // DRR pick handshake; the search skips the stream that holds the turn at the next edge
--- a/rtl/voq_drr.sv
+++ b/rtl/voq_drr.sv
@@ -23,7 +23,8 @@
   input  logic [CELL_W-1:0]  prior_next,
   output logic               pick_valid,
   output logic [SW-1:0]      pick_stream,
-  output logic [CELL_W-1:0]  pick_head
+  output logic [CELL_W-1:0]  pick_head,
+  output logic               probe_hit
 );
 
   logic               search;
@@ -62,6 +63,7 @@
   );
 
   assign choice = found_upper ? first_upper : first;
+  assign probe_hit = last_valid && (last_stream == choice);
 
   // head forward
   always_comb begin
--- a/rtl/voq_slice.sv
+++ b/rtl/voq_slice.sv
@@ -46,7 +46,23 @@
   input  logic [7:0]        ring_in_data,
   input  logic              ring_in_sof,
   output logic [7:0]        ring_out_data,
-  output logic              ring_out_sof
+  output logic              ring_out_sof,
+
+  // rectification points of the parity ECO
+  output logic              probe_serve_valid,
+  output logic              probe_drr_word,
+  output logic              probe_drop_want,
+  output logic              probe_drr_want,
+  output logic              probe_queue_space,
+  output logic [47:0]       probe_nonempty,
+  output logic [5:0]        probe_last_stream,
+  output logic              probe_hit,
+  output logic              probe_pick_take,
+  output logic [47:0]       probe_flushing,
+  output logic              probe_reset_n,
+  output logic [5:0]        probe_cell_stream,
+  output logic              probe_faulted_cell,
+  output logic              probe_write_bank
 );
 
   // chains are stitched after placement
@@ -323,7 +339,8 @@
     .prior_next     (prior_next),
     .pick_valid     (pick_valid),
     .pick_stream    (pick_stream),
-    .pick_head      (pick_head)
+    .pick_head      (pick_head),
+    .probe_hit      (probe_hit)
   );
 
   voq_dequeue u_dequeue (
@@ -352,7 +369,10 @@
     .last_stream      (last_stream),
     .prior_valid      (prior_valid),
     .prior_stream     (prior_stream),
-    .prior_next       (prior_next)
+    .prior_next       (prior_next),
+    .probe_drr_word   (probe_drr_word),
+    .probe_drop_want  (probe_drop_want),
+    .probe_drr_want   (probe_drr_want)
   );
 
   voq_read_queue u_read_queue (
@@ -483,4 +503,15 @@
     end
   end
 
+  assign probe_serve_valid  = serve_valid;
+  assign probe_queue_space  = queue_space;
+  assign probe_last_stream  = last_stream;
+  assign probe_pick_take    = pick_take;
+  assign probe_flushing     = flushing;
+  assign probe_nonempty     = nonempty;
+  assign probe_reset_n      = reset_n;
+  assign probe_cell_stream  = cell_stream;
+  assign probe_faulted_cell = faulted_now[cell_stream];
+  assign probe_write_bank   = write_bank;
+
 endmodule
