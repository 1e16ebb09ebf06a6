--- a/tb/voq_ref_pkg.sv
+++ b/tb/voq_ref_pkg.sv
@@ -43,6 +43,7 @@
   localparam int NO_CREDIT_BIT = 0;
   localparam int UNKNOWN_BIT = 1;
   localparam int RESERVED_BIT = 2;
+  localparam int PARITY_BIT = 3;
   localparam int RETURN_BIT = 4;
 
   // Cells that the bench sends on purpose without a credit carry this bit in their sequence number
@@ -150,7 +151,9 @@
   } watch_t;
 
   // Scoreboard. Cells, returns and events that share a cycle at the ports meet in one cycle at
-  // the slice, so every rule below counts port cycles.
+  // the slice, so every rule below counts port cycles. A stream with a corrupt next-pointer entry
+  // sends its cells up to the one that holds the entry and then breaks: the cells behind it and
+  // every cell sent later are written off, and its events are ignored until rst_n.
   class voq_board;
     cell_t queue[CODES][$];
     int outstanding[CODES];
@@ -164,6 +167,11 @@
     longint delivered[CODES];
     longint delivered_total;
     longint dropped_total;
+    bit corrupt[CODES];
+    int unsigned corrupt_seq[CODES];
+    bit broken[CODES];
+    int written[CODES];
+    longint written_total;
     int watch_worst;
     int errors;
     int error_limit = 20;
@@ -189,6 +197,10 @@
         fault_cycle[code] = 0;
         resume_cycle[code] = 0;
         drop_floor[code] = 0;
+        corrupt[code] = 0;
+        corrupt_seq[code] = 0;
+        broken[code] = 0;
+        written[code] = 0;
       end
     endfunction
 
@@ -207,6 +219,11 @@
         refused[key(code, seq)] = 1;
         return;
       end
+      if (broken[code]) begin
+        written[code]++;
+        written_total++;
+        return;
+      end
       entry.seq = seq;
       entry.sent = cycle;
       entry.flush = 0;
@@ -218,7 +235,7 @@
     // Events
     function void event_seen(int code, logic [1:0] kind, longint cycle);
       watch_t watch;
-      if (!known(code) || kind == RESERVED_EVENT)
+      if (!known(code) || kind == RESERVED_EVENT || broken[code])
         return;
       case (kind)
         FAULT: begin
@@ -275,6 +292,10 @@
         error($sformatf("cycle %0d: stream 0x%0h cell 0x%0h left although it was sent without a credit or during reset", cycle, code, seq));
         return -1;
       end
+      if (corrupt[code] && seq > corrupt_seq[code]) begin
+        error($sformatf("cycle %0d: stream 0x%0h cell %0d left although it sits behind the corrupt entry of cell %0d", cycle, code, seq, corrupt_seq[code]));
+        return -1;
+      end
       while (queue[code].size() > 0 && queue[code][0].seq != seq) begin
         head = queue[code].pop_front();
         if (head.flush == 0) begin
@@ -321,6 +342,44 @@
       return latency;
     endfunction
 
+    // The entry of the stream's cell seq was corrupted, so no later cell of the stream may leave
+    function void corrupt_after(int code, int unsigned seq);
+      corrupt[code] = 1;
+      corrupt_seq[code] = seq;
+    endfunction
+
+    // Cells up to the corrupt entry that have still to leave
+    function int ahead(int code);
+      int count = 0;
+      foreach (queue[code][index])
+        if (queue[code][index].seq <= corrupt_seq[code] && queue[code][index].flush == 0)
+          count++;
+      return count;
+    endfunction
+
+    // The stream has met its corrupt entry: what it still holds is written off
+    function void break_seen(int code);
+      cell_t entry;
+      if (ahead(code) > 0)
+        error($sformatf("stream 0x%0h broke with %0d cells ahead of its corrupt entry still queued", code, ahead(code)));
+      while (queue[code].size() > 0) begin
+        entry = queue[code].pop_front();
+        if (entry.seq <= corrupt_seq[code]) begin
+          if (entry.flush == 0)
+            outstanding[code]--;
+          else
+            dropped_total++;
+        end else begin
+          if (entry.flush == 0)
+            outstanding[code]--;
+          written[code]++;
+          written_total++;
+        end
+      end
+      watches[code].delete();
+      broken[code] = 1;
+    endfunction
+
     // Everything in the block is lost in rst_n
     function void reset_seen();
       clear();
--- a/tb/voq_tb.sv
+++ b/tb/voq_tb.sv
@@ -521,12 +521,14 @@
       error($sformatf("drain did not settle: %0d cells in flight, %0d credits above the reserves", outstanding_total(), sender.excess()));
     board.finish();
     for (int code = 0; code < CODES; code++) begin
-      if (known(code) && sender.credits[code] != RESERVE)
+      if (known(code) && !board.broken[code] && sender.credits[code] != RESERVE)
         error($sformatf("stream 0x%0h holds %0d credits after the drain, expected its reserve of %0d", code, sender.credits[code], RESERVE));
     end
     check_status_all();
     $display("drain: %0d cells delivered, %0d dropped by FLUSH, worst count after an event %0d",
              board.delivered_total, board.dropped_total, board.watch_worst);
+    if (board.written_total > 0)
+      $display("drain: %0d cells written off behind corrupt next pointers", board.written_total);
   endtask
 
   // Ring accesses
@@ -2006,6 +2008,510 @@
     drain_and_check();
   endtask
 
+  // ---------------------------------------------------------------- parity
+  // The parity runs reach into the slices: the next-pointer macro's array to corrupt an entry, the
+  // head flops to walk a list, the enqueue to learn which cell number holds which cell, and the free
+  // lists to count the cells in use.
+  `define SLICE(k) dut.u_slice``k
+  `define NEXT_WORDS(k) dut.u_slice``k.u_next_ptr.u_next.g_d128.u_regfile.mem
+
+  int unsigned cell_seq[SLICES][CELLS];
+
+  `define ENQUEUE_MONITOR(k) \
+    always @(negedge clk) \
+      if (`SLICE(k).enq_valid === 1'b1) \
+        cell_seq[k][`SLICE(k).enq_cell] = `SLICE(k).cell_desc[47:16];
+
+  `ENQUEUE_MONITOR(0)
+  `ENQUEUE_MONITOR(1)
+  `ENQUEUE_MONITOR(2)
+  `ENQUEUE_MONITOR(3)
+  `ENQUEUE_MONITOR(4)
+  `ENQUEUE_MONITOR(5)
+  `ENQUEUE_MONITOR(6)
+  `ENQUEUE_MONITOR(7)
+
+  function automatic logic [63:0] next_word(int slice, int index);
+    case (slice)
+      0: return `NEXT_WORDS(0)[index];
+      1: return `NEXT_WORDS(1)[index];
+      2: return `NEXT_WORDS(2)[index];
+      3: return `NEXT_WORDS(3)[index];
+      4: return `NEXT_WORDS(4)[index];
+      5: return `NEXT_WORDS(5)[index];
+      6: return `NEXT_WORDS(6)[index];
+      default: return `NEXT_WORDS(7)[index];
+    endcase
+  endfunction
+
+  task automatic next_word_write(int slice, int index, logic [63:0] word);
+    case (slice)
+      0: `NEXT_WORDS(0)[index] = word;
+      1: `NEXT_WORDS(1)[index] = word;
+      2: `NEXT_WORDS(2)[index] = word;
+      3: `NEXT_WORDS(3)[index] = word;
+      4: `NEXT_WORDS(4)[index] = word;
+      5: `NEXT_WORDS(5)[index] = word;
+      6: `NEXT_WORDS(6)[index] = word;
+      default: `NEXT_WORDS(7)[index] = word;
+    endcase
+  endtask
+
+  function automatic int head_of(int slice, int stream);
+    case (slice)
+      0: return int'(`SLICE(0).u_queue_state.head[stream]);
+      1: return int'(`SLICE(1).u_queue_state.head[stream]);
+      2: return int'(`SLICE(2).u_queue_state.head[stream]);
+      3: return int'(`SLICE(3).u_queue_state.head[stream]);
+      4: return int'(`SLICE(4).u_queue_state.head[stream]);
+      5: return int'(`SLICE(5).u_queue_state.head[stream]);
+      6: return int'(`SLICE(6).u_queue_state.head[stream]);
+      default: return int'(`SLICE(7).u_queue_state.head[stream]);
+    endcase
+  endfunction
+
+  function automatic int free_cells(int slice);
+    case (slice)
+      0: return int'(`SLICE(0).free_count0) + int'(`SLICE(0).free_count1);
+      1: return int'(`SLICE(1).free_count0) + int'(`SLICE(1).free_count1);
+      2: return int'(`SLICE(2).free_count0) + int'(`SLICE(2).free_count1);
+      3: return int'(`SLICE(3).free_count0) + int'(`SLICE(3).free_count1);
+      4: return int'(`SLICE(4).free_count0) + int'(`SLICE(4).free_count1);
+      5: return int'(`SLICE(5).free_count0) + int'(`SLICE(5).free_count1);
+      6: return int'(`SLICE(6).free_count0) + int'(`SLICE(6).free_count1);
+      default: return int'(`SLICE(7).free_count0) + int'(`SLICE(7).free_count1);
+    endcase
+  endfunction
+
+  function automatic logic [15:0] entry_of(int slice, int number);
+    logic [63:0] word;
+    word = next_word(slice, number >> 2);
+    return word[16 * (number & 3) +: 16];
+  endfunction
+
+  task automatic entry_flip(int slice, int number, logic [15:0] bits);
+    logic [63:0] word;
+    word = next_word(slice, number >> 2);
+    word[16 * (number & 3) +: 16] = word[16 * (number & 3) +: 16] ^ bits;
+    next_word_write(slice, number >> 2, word);
+  endtask
+
+  // Cell number of the cell at a position of a stream's list, 0 being the head
+  function automatic int list_cell(int code, int position);
+    int number;
+    number = head_of(slice_of(code), local_of(code));
+    repeat (position)
+      number = int'(entry_of(slice_of(code), number) & 16'h01FF);
+    return number;
+  endfunction
+
+  // Flip bits of the entry of the cell at a position of a stream's list. The cells behind it can
+  // never leave.
+  task automatic corrupt_entry(int code, int position, logic [15:0] bits);
+    int number;
+    number = list_cell(code, position);
+    entry_flip(slice_of(code), number, bits);
+    board.corrupt_after(code, cell_seq[slice_of(code)][number]);
+    $display("parity: stream 0x%0h cell number %0d (sequence %0d) entry 0x%04h now 0x%04h",
+             code, number, cell_seq[slice_of(code)][number], entry_of(slice_of(code), number) ^ bits, entry_of(slice_of(code), number));
+  endtask
+
+  // Point the entry at another cell. Bit 9 is flipped as well when the pointer bits alone take an
+  // even number of flips, so that the parity fails.
+  task automatic aim_entry(int code, int position, int target);
+    logic [15:0] bits;
+    bits = (entry_of(slice_of(code), list_cell(code, position)) ^ 16'(target)) & 16'h01FF;
+    if (!(^bits))
+      bits[9] = 1'b1;
+    corrupt_entry(code, position, bits);
+  endtask
+
+  // Wait until the cells up to the corrupt entry have left or been dropped, then take the stream as
+  // broken, with its status bit set
+  task automatic wait_break(int code, int limit = 3000);
+    int waited;
+    waited = 0;
+    while (board.ahead(code) > 0 && waited < limit) begin
+      step(8);
+      waited += 8;
+    end
+    step(100);
+    board.break_seen(code);
+    status_expect[slice_of(code)][PARITY_BIT] = 1'b1;
+  endtask
+
+  // With nothing in flight, the free lists hold every cell that no list holds
+  task automatic check_free_cells(int slice, string when);
+    int used;
+    step(40);
+    used = 0;
+    for (int stream = 0; stream < STREAMS; stream++)
+      used += board.outstanding[code_of(slice, stream)] + board.written[code_of(slice, stream)];
+    if (free_cells(slice) != CELLS - used)
+      error($sformatf("slice %0d has %0d free cells %s, expected %0d", slice, free_cells(slice), when, CELLS - used));
+  endtask
+
+  // Events of a broken stream change nothing, and a cell that meets its RESUME is lent no credit
+  task automatic broken_events(int code);
+    int held;
+    longint delivered;
+    delivered = board.delivered_total;
+    send_event(code, FLUSH);
+    step(40);
+    send_event(code, RESUME);
+    step(40);
+    send_event(code, FAULT);
+    step(5);
+    send_event(code, RESUME);
+    step(5);
+    send_event(code, FLUSH);
+    step(40);
+    held = sender.credits[code];
+    if (held > 0 && held <= RESERVE) begin
+      cell_and_event(code, RESUME, 0);
+      step(60);
+      if (sender.credits[code] != held - 1)
+        error($sformatf("broken stream 0x%0h holds %0d credits after a cell met its RESUME, expected %0d", code, sender.credits[code], held - 1));
+    end else
+      error($sformatf("broken stream 0x%0h holds %0d credits, so its RESUME is not met by a cell", code, held));
+    if (board.delivered_total != delivered)
+      error($sformatf("%0d cells left while only the broken stream 0x%0h had events", board.delivered_total - delivered, code));
+  endtask
+
+  // ---------------------------------------------------------------- parity_traffic
+  task automatic test_parity_traffic();
+    int slice;
+    int broken;
+    int others[$];
+    longint start_counts[SLICES];
+    real gbps;
+    real share;
+    int total;
+    watchdog_cycles = 20000;
+    slice = 3;
+    broken = code_of(slice, 1);
+    power_on();
+    wait_advertised(1);
+
+    // Four streams of every slice backlogged at line rate. The ingress carries no more than the
+    // egress, so a stalled egress first builds the queues up.
+    for (int slice_index = 0; slice_index < SLICES; slice_index++)
+      for (int stream = 0; stream < 4; stream++)
+        sender.set_backlog(code_of(slice_index, stream), -1);
+    for (int stream = 0; stream < 4; stream++)
+      if (stream != 1)
+        others.push_back(code_of(slice, stream));
+    ready_mode = READY_LOW;
+    step(700);
+    ready_mode = READY_HIGH;
+    step(300);
+    if (board.outstanding[broken] < 12)
+      error($sformatf("stream 0x%0h has only %0d cells queued", broken, board.outstanding[broken]));
+
+    // A corrupt entry eight cells behind the head
+    corrupt_entry(broken, 8, 16'h0010);
+    wait_break(broken);
+    step(200);
+
+    // Every other stream keeps the line rate and its share
+    served.delete();
+    record_slice = slice;
+    record_on = 1;
+    slice_counts(start_counts);
+    measure(2000, -1, gbps);
+    record_on = 0;
+    $display("FIGURE parity_egress_gbps %.1f", gbps);
+    if (gbps < 504.0)
+      error($sformatf("egress %.1f Gb/s after a parity error, below 504", gbps));
+    check_slice_shares(start_counts, '{0, 1, 2, 3, 4, 5, 6, 7});
+    if (served.exists(broken))
+      error($sformatf("broken stream 0x%0h sent %0d cells", broken, served[broken]));
+    total = 0;
+    foreach (others[index])
+      total += served.exists(others[index]) ? served[others[index]] : 0;
+    foreach (others[index]) begin
+      share = total > 0 ? real'(served.exists(others[index]) ? served[others[index]] : 0) / real'(total) : 0.0;
+      $display("RESULT parity stream 0x%0h share %.3f of %0d cells of slice %0d", others[index], share, total, slice);
+      if (share < 1.0 / 3.0 - 0.04 || share > 1.0 / 3.0 + 0.04)
+        error($sformatf("stream 0x%0h got %.3f of its slice after the parity error, expected 0.333", others[index], share));
+    end
+    record_codes.delete();
+    record_seqs.delete();
+
+    // Status bit 3 in slice 3 alone, sticky until written 1
+    check_status_all();
+    ring_check(slice, STATUS_ADDRESS, 8'h08);
+    ring_write(slice, STATUS_ADDRESS, 8'h08);
+    check_status_all();
+    step(200);
+    check_status_all();
+
+    drain_and_check();
+    check_free_cells(slice, "after the drain");
+
+    // After rst_n the stream works again, alone at line rate
+    assert_rst_n();
+    repeat (8) @(posedge clk);
+    release_rst_n();
+    wait_advertised(1);
+    sender.set_backlog(broken, -1);
+    step(700);
+    measure(400, broken, gbps);
+    $display("RESULT parity stream 0x%0h after rst_n %.1f Gb/s", broken, gbps);
+    if (gbps < 504.0)
+      error($sformatf("stream 0x%0h runs at %.1f Gb/s after rst_n, below 504", broken, gbps));
+    drain_and_check();
+    check_free_cells(slice, "after rst_n");
+  endtask
+
+  // ---------------------------------------------------------------- parity_isolation
+  // Stream 5's list points into stream 9's cells. The corrupt word reaches the DRR lane going on
+  // from it, the drop lane of a FLUSH, or the pick of a stream that alternates with another.
+  localparam int WAY_TURN = 0;
+  localparam int WAY_FLUSH = 1;
+  localparam int WAY_PICK = 2;
+
+  task automatic isolation_case(int slice, int way);
+    int victim;
+    int neighbour;
+    int partner;
+    int filler;
+    victim = code_of(slice, 5);
+    neighbour = code_of(slice, 9);
+    partner = code_of(slice, 11);
+    filler = code_of(slice, 20);
+
+    send_event(victim, FAULT);
+    send_event(neighbour, FAULT);
+    step(4);
+    repeat (RESERVE) begin
+      sender.direct.push_back(victim);
+      sender.direct.push_back(neighbour);
+    end
+    wait_direct(200);
+    step(40);
+    aim_entry(victim, 1, list_cell(neighbour, 1));
+
+    case (way)
+      WAY_TURN: send_event(victim, RESUME);
+      WAY_FLUSH: send_event(victim, FLUSH);
+      default: begin
+        sender.set_backlog(partner, -1);
+        step(100);
+        send_event(victim, RESUME);
+      end
+    endcase
+    wait_break(victim);
+    sender.set_backlog(partner, 0);
+    wait_stream(partner, 400);
+    check_free_cells(slice, "after the break");
+    if (board.outstanding[neighbour] != RESERVE)
+      error($sformatf("stream 0x%0h holds %0d of its %0d cells after the break of 0x%0h", neighbour, board.outstanding[neighbour], RESERVE, victim));
+
+    broken_events(victim);
+    check_free_cells(slice, "after events of the broken stream");
+
+    // Enough traffic to reuse every free cell twice, then the neighbour's cells leave intact
+    sender.set_backlog(filler, 2 * CELLS);
+    while (sender.backlog[filler] != 0)
+      step(50);
+    wait_stream(filler, 400);
+    send_event(neighbour, RESUME);
+    wait_stream(neighbour, 400);
+    if (board.outstanding[neighbour] != 0)
+      error($sformatf("stream 0x%0h still holds %0d cells after its RESUME", neighbour, board.outstanding[neighbour]));
+    check_free_cells(slice, "after the neighbour drained");
+  endtask
+
+  task automatic test_parity_isolation();
+    int ways[3] = '{WAY_TURN, WAY_FLUSH, WAY_PICK};
+    watchdog_cycles = 30000;
+    power_on();
+    wait_advertised(1);
+    foreach (ways[index])
+      isolation_case(5 + index, ways[index]);
+    check_status_all();
+
+    // After rst_n each stream works again, events included
+    assert_rst_n();
+    repeat (8) @(posedge clk);
+    release_rst_n();
+    wait_advertised(1);
+    for (int slice = 5; slice < SLICES; slice++) begin
+      sender.set_backlog(code_of(slice, 5), 60);
+      sender.set_backlog(code_of(slice, 9), 60);
+    end
+    step(400);
+    for (int slice = 5; slice < SLICES; slice++) begin
+      events_one_cell_short(code_of(slice, 5));
+      check_free_cells(slice, "after rst_n");
+    end
+    drain_and_check();
+  endtask
+
+  // FAULT, cells held, FLUSH drops them, RESUME, and cells flow again
+  task automatic events_one_cell_short(int code);
+    wait_idle();
+    send_event(code, FAULT);
+    step(4);
+    repeat (3) sender.direct.push_back(code);
+    step(40);
+    if (board.outstanding[code] != 3)
+      error($sformatf("stream 0x%0h holds %0d of 3 cells under FAULT", code, board.outstanding[code]));
+    send_event(code, FLUSH);
+    step(40);
+    if (board.outstanding[code] != 0)
+      error($sformatf("stream 0x%0h holds %0d cells after FLUSH", code, board.outstanding[code]));
+    send_event(code, RESUME);
+    repeat (3) sender.direct.push_back(code);
+    step(60);
+    if (board.outstanding[code] != 0)
+      error($sformatf("stream 0x%0h holds %0d cells after RESUME", code, board.outstanding[code]));
+  endtask
+
+  // ---------------------------------------------------------------- parity_unused
+  task automatic test_parity_unused();
+    int slice;
+    int lone;
+    int upper;
+    int tail;
+    int streams[$];
+    int code;
+    int choice;
+    int unsigned first;
+    watchdog_cycles = 20000;
+    slice = 2;
+    lone = code_of(slice, 9);
+    upper = code_of(slice, 13);
+    tail = code_of(slice, 14);
+    power_on();
+    wait_advertised(1);
+    record_slice = slice;
+
+    // Every entry of the idle slice fails parity; a list overwrites each entry that it uses
+    for (int number = 0; number < CELLS; number++)
+      entry_flip(slice, number, 16'h0200);
+
+    // One-cell streams, and a cell that arrives as the last one is served
+    record_on = 1;
+    for (int gap = 0; gap <= 5; gap++) begin
+      wait_idle();
+      first = sender.next_seq[lone];
+      sender.direct.push_back(lone);
+      step(gap + 1);
+      sender.direct.push_back(lone);
+      step(1);
+      sender.direct.push_back(lone);
+      step(40);
+      expect_order('{lone, lone, lone}, '{first, first + 1, first + 2}, $sformatf("one-cell stream, second cell %0d cycles later", gap + 1));
+    end
+    record_on = 0;
+
+    // Bits 15:10 of the entries in use are not checked
+    send_event(upper, FAULT);
+    step(4);
+    repeat (RESERVE) sender.direct.push_back(upper);
+    wait_direct(100);
+    step(40);
+    for (int position = 0; position < RESERVE - 1; position++)
+      entry_flip(slice, list_cell(upper, position), 16'(1 << (10 + 2 * position)));
+    send_event(upper, RESUME);
+    wait_stream(upper);
+
+    // The entry of the last cell, in every bit
+    for (int bit_index = 0; bit_index < 10; bit_index++) begin
+      send_event(tail, FAULT);
+      step(4);
+      repeat (2) sender.direct.push_back(tail);
+      wait_direct(100);
+      step(40);
+      entry_flip(slice, list_cell(tail, 1), 16'(1 << bit_index));
+      send_event(tail, RESUME);
+      wait_stream(tail);
+    end
+
+    // Mixed traffic and events on the slice
+    for (int stream = 0; stream < 12; stream++)
+      streams.push_back(code_of(slice, 24 + stream));
+    for (int tick = 0; tick < 120; tick++) begin
+      code = streams[traffic_random.below(streams.size())];
+      choice = int'(traffic_random.below(100));
+      if (choice < 50)
+        sender.set_backlog(code, sender.backlog[code] < 0 ? -1 : sender.backlog[code] + 1 + int'(traffic_random.below(20)));
+      else if (choice < 60)
+        sender.set_backlog(code, 0);
+      else if (choice < 72)
+        send_event(code, FAULT);
+      else if (choice < 88)
+        send_event(code, RESUME);
+      else
+        send_event(code, FLUSH);
+      step(25);
+    end
+    drain_and_check();
+    check_free_cells(slice, "after the drain");
+    ring_check(slice, STATUS_ADDRESS, 8'h00);
+  endtask
+
+  // ---------------------------------------------------------------- parity_bits
+  task automatic test_parity_bits();
+    int codes[10];
+    watchdog_cycles = 20000;
+    power_on();
+    wait_advertised(1);
+
+    // Stream 12 + b of slice b mod 8 gets bit b of its second or third entry flipped
+    foreach (codes[bit_index]) begin
+      codes[bit_index] = code_of(bit_index % SLICES, 12 + bit_index);
+      send_event(codes[bit_index], FAULT);
+    end
+    step(20);
+    repeat (RESERVE)
+      foreach (codes[bit_index])
+        sender.direct.push_back(codes[bit_index]);
+    wait_direct(400);
+    step(40);
+    foreach (codes[bit_index])
+      corrupt_entry(codes[bit_index], 1 + bit_index % 2, 16'(1 << bit_index));
+    foreach (codes[bit_index])
+      send_event(codes[bit_index], RESUME);
+    foreach (codes[bit_index])
+      wait_break(codes[bit_index]);
+    check_status_all();
+
+    // The other streams of every slice still run
+    for (int slice = 0; slice < SLICES; slice++)
+      sender.set_backlog(code_of(slice, 30), 100);
+    step(200);
+    wait_idle(2000);
+    for (int slice = 0; slice < SLICES; slice++)
+      if (board.outstanding[code_of(slice, 30)] != 0)
+        error($sformatf("stream 0x%0h holds %0d cells beside a broken stream", code_of(slice, 30), board.outstanding[code_of(slice, 30)]));
+    foreach (codes[bit_index]) begin
+      send_event(codes[bit_index], FLUSH);
+      send_event(codes[bit_index], RESUME);
+    end
+    step(100);
+    for (int slice = 0; slice < SLICES; slice++)
+      check_free_cells(slice, "with broken streams");
+    clear_status_all();
+    check_status_all();
+
+    // After rst_n every one of them works again
+    assert_rst_n();
+    repeat (8) @(posedge clk);
+    release_rst_n();
+    wait_advertised(1);
+    foreach (codes[bit_index])
+      sender.set_backlog(codes[bit_index], 50);
+    step(200);
+    wait_idle(2000);
+    foreach (codes[bit_index])
+      if (board.outstanding[codes[bit_index]] != 0 || sender.backlog[codes[bit_index]] != 0)
+        error($sformatf("stream 0x%0h did not send its 50 cells after rst_n", codes[bit_index]));
+    drain_and_check();
+  endtask
+
   // ---------------------------------------------------------------- main
   initial begin
     watchdog_cycles = 0;
@@ -2027,6 +2533,10 @@
       "resets": test_resets();
       "ring": test_ring();
       "random": test_random();
+      "parity_traffic": test_parity_traffic();
+      "parity_isolation": test_parity_isolation();
+      "parity_unused": test_parity_unused();
+      "parity_bits": test_parity_bits();
       default: error($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s done in %0d cycles", test_name, cycle);
