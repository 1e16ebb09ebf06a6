--- a/models/fakeregfile_128x64.v
+++ b/models/fakeregfile_128x64.v
@@ -36,4 +36,36 @@
       mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
   end
 
+  // Testbench hooks of the parity runs. The slice number comes from the instance path, and the
+  // bench sees the writes and patches words only through its package.
+  integer slice;
+
+  initial begin : find_slice
+    string path;
+    path = $sformatf("%m");
+    slice = -1;
+    for (int index = 0; index + 7 < path.len(); index++)
+      if (path.substr(index, index + 6) == "u_slice" && path[index + 7] >= "0" && path[index + 7] <= "7")
+        slice = path[index + 7] - "0";
+  end
+
+  always @(posedge wclk) begin
+    if (wen_in === 1'b1 && slice >= 0)
+      voq_ref_pkg::next_writes.push_back('{slice, int'(waddr_in), wmask_in, wdata_in});
+  end
+
+  // Patches land between edges, away from the read and the write
+  always @(negedge wclk) begin : patch
+    voq_ref_pkg::next_patch_t request;
+    int count;
+    count = voq_ref_pkg::next_patches.size();
+    repeat (count) begin
+      request = voq_ref_pkg::next_patches.pop_front();
+      if (request.slice == slice)
+        mem[request.word] = (mem[request.word] & ~request.clear) ^ request.flip;
+      else
+        voq_ref_pkg::next_patches.push_back(request);
+    end
+  end
+
 endmodule
--- a/tb/voq_ref_pkg.sv
+++ b/tb/voq_ref_pkg.sv
@@ -43,6 +43,7 @@
   localparam int NO_CREDIT_BIT = 0;
   localparam int UNKNOWN_BIT = 1;
   localparam int RESERVED_BIT = 2;
+  localparam int PARITY_BIT = 3;
   localparam int RETURN_BIT = 4;
 
   // Cells that the bench sends on purpose without a credit carry this bit in their sequence number
@@ -149,8 +150,29 @@
     int left;
   } watch_t;
 
+  // Next-pointer macro of each slice, seen through its model: every write, and patches of stored
+  // words that the model applies between clock edges
+  typedef struct {
+    int slice;
+    int word;
+    logic [63:0] mask;
+    logic [63:0] data;
+  } next_write_t;
+
+  typedef struct {
+    int slice;
+    int word;
+    logic [63:0] clear;
+    logic [63:0] flip;
+  } next_patch_t;
+
+  next_write_t next_writes[$];
+  next_patch_t next_patches[$];
+
   // Scoreboard. Cells, returns and events that share a cycle at the ports meet in one cycle at
-  // the slice, so every rule below counts port cycles.
+  // the slice, so every rule below counts port cycles. A stream with a corrupt next-pointer entry
+  // sends its cells up to the one that holds the entry and then breaks: the cells behind it and
+  // every cell sent later are written off, and its events are ignored until rst_n.
   class voq_board;
     cell_t queue[CODES][$];
     int outstanding[CODES];
@@ -164,6 +186,11 @@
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
@@ -200,6 +227,10 @@
         fault_cycle[code] = 0;
         resume_cycle[code] = 0;
         drop_floor[code] = 0;
+        corrupt[code] = 0;
+        corrupt_seq[code] = 0;
+        broken[code] = 0;
+        written[code] = 0;
       end
     endfunction
 
@@ -218,6 +249,11 @@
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
@@ -229,7 +265,7 @@
     // Events
     function void event_seen(int code, logic [1:0] kind, longint cycle);
       watch_t watch;
-      if (!known(code) || kind == RESERVED_EVENT)
+      if (!known(code) || kind == RESERVED_EVENT || broken[code])
         return;
       case (kind)
         FAULT: begin
@@ -291,6 +327,10 @@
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
@@ -341,6 +381,44 @@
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
@@ -532,12 +532,14 @@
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
@@ -2119,6 +2121,847 @@
     drain_and_check();
   endtask
 
+  // ---------------------------------------------------------------- parity
+  // The bench learns which cell number holds which cell from the next-pointer writes that the
+  // macro model logs. A write links the stream's tail to the cell that reached the ports a fixed
+  // number of cycles earlier, and that number is measured once per run.
+  typedef struct {
+    int code;
+    int unsigned seq;
+    int unsigned previous;
+  } arrival_t;
+
+  arrival_t arrivals[longint];
+  int unsigned last_seq[CODES];
+  int link_delay[SLICES];
+  longint first_link[SLICES];
+  int cell_code[SLICES][CELLS];
+  int unsigned cell_seq[SLICES][CELLS];
+  logic [15:0] cell_entry[SLICES][CELLS];
+  bit cell_held[SLICES][CELLS];
+
+  initial begin
+    foreach (link_delay[slice]) begin
+      link_delay[slice] = -1;
+      first_link[slice] = -1;
+    end
+    foreach (cell_code[slice, number]) begin
+      cell_code[slice][number] = -1;
+      cell_held[slice][number] = 0;
+    end
+  end
+
+  // Departure cycles of one slice's cells at the egress
+  int depart_slice = -1;
+  longint departures[$];
+
+  always @(posedge clk)
+    if (depart_slice >= 0 && out_valid === 1'b1 && out_ready === 1'b1 && slice_of(int'(out_stream)) == depart_slice)
+      departures.push_back(cycle);
+
+  // Cells accepted at the ports, by cycle
+  always @(posedge clk) begin
+    arrival_t arrival;
+    if (rst_n !== 1'b1) begin
+      foreach (cell_held[slice, number])
+        cell_held[slice][number] = 0;
+    end else if (in_valid === 1'b1 && !ignoring && (in_desc[47:16] & REFUSED_SEQ) == 0) begin
+      arrival.code = int'(in_stream);
+      arrival.seq = in_desc[47:16];
+      arrival.previous = last_seq[arrival.code];
+      last_seq[arrival.code] = arrival.seq;
+      arrivals[cycle] = arrival;
+    end
+    if (arrivals.exists(cycle - 64))
+      arrivals.delete(cycle - 64);
+  end
+
+  // A netlist starts from a random state, so it can write the macro in the first edges of rst_n,
+  // before the reset takes hold. Writes while rst_n is low are dropped.
+  always @(negedge clk)
+    if (rst_n !== 1'b1)
+      next_writes.delete();
+    else
+      while (next_writes.size() > 0)
+        link_seen(next_writes.pop_front());
+
+  function automatic void link_seen(next_write_t write);
+    int lane;
+    int tail;
+    int number;
+    logic [15:0] entry;
+    longint arrived;
+    lane = 0;
+    for (int index = 1; index < 4; index++)
+      if (write.mask[16 * index])
+        lane = index;
+    tail = 4 * write.word + lane;
+    entry = write.data[16 * lane +: 16];
+    number = int'(entry[8:0]);
+    cell_entry[write.slice][tail] = entry;
+    if (^entry[9:0] !== 1'b0 || entry[15:10] !== 6'd0)
+      error($sformatf("slice %0d wrote next-pointer entry 0x%04h for cell number %0d, parity or spare bits wrong", write.slice, entry, tail));
+    if (link_delay[write.slice] < 0) begin
+      if (first_link[write.slice] < 0)
+        first_link[write.slice] = cycle;
+      return;
+    end
+
+    arrived = cycle - link_delay[write.slice];
+    if (!arrivals.exists(arrived) || slice_of(arrivals[arrived].code) != write.slice) begin
+      error($sformatf("slice %0d linked cell number %0d behind %0d, but no cell of the slice arrived in cycle %0d", write.slice, number, tail, arrived));
+      return;
+    end
+    if (cell_held[write.slice][number])
+      error($sformatf("slice %0d took cell number %0d for stream 0x%0h, but it still holds cell %0d of stream 0x%0h",
+                      write.slice, number, arrivals[arrived].code, cell_seq[write.slice][number], cell_code[write.slice][number]));
+    cell_code[write.slice][number] = arrivals[arrived].code;
+    cell_seq[write.slice][number] = arrivals[arrived].seq;
+    cell_code[write.slice][tail] = arrivals[arrived].code;
+    cell_seq[write.slice][tail] = arrivals[arrived].previous;
+    if (board.broken[arrivals[arrived].code])
+      cell_held[write.slice][number] = 1;
+  endfunction
+
+  // Port-to-write delay of each slice, from the second cell of a faulted stream
+  task automatic measure_link_delay();
+    int unsigned second[SLICES];
+    for (int slice = 0; slice < SLICES; slice++)
+      send_event(code_of(slice, STREAMS - 1), FAULT);
+    step(SLICES + 4);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      second[slice] = sender.next_seq[code_of(slice, STREAMS - 1)] + 1;
+      repeat (2) sender.direct.push_back(code_of(slice, STREAMS - 1));
+    end
+    wait_direct(100);
+    step(40);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      foreach (arrivals[arrived])
+        if (arrivals[arrived].code == code_of(slice, STREAMS - 1) && arrivals[arrived].seq == second[slice])
+          link_delay[slice] = int'(first_link[slice] - arrived);
+      if (link_delay[slice] < 0)
+        error($sformatf("no next-pointer write seen for slice %0d", slice));
+      send_event(code_of(slice, STREAMS - 1), RESUME);
+    end
+    $display("parity: next-pointer writes %0d cycles after the cell at the ports", link_delay[0]);
+    wait_idle();
+  endtask
+
+  function automatic int known_cell(int code, int unsigned seq);
+    for (int number = 0; number < CELLS; number++)
+      if (cell_code[slice_of(code)][number] == code && cell_seq[slice_of(code)][number] == seq)
+        return number;
+    return -1;
+  endfunction
+
+  function automatic int cell_of(int code, int unsigned seq);
+    if (known_cell(code, seq) >= 0)
+      return known_cell(code, seq);
+    error($sformatf("cell %0d of stream 0x%0h has no known cell number", seq, code));
+    return 0;
+  endfunction
+
+  // Sequence number of the cell at a position of a stream's queue, 0 being the oldest that has not
+  // left. For a stream that is not served this is its list.
+  function automatic int unsigned queued_seq(int code, int position);
+    int index;
+    index = 0;
+    foreach (board.queue[code][entry]) begin
+      if (board.queue[code][entry].flush != 0)
+        continue;
+      if (index == position)
+        return board.queue[code][entry].seq;
+      index++;
+    end
+    error($sformatf("stream 0x%0h has no cell at position %0d", code, position));
+    return 0;
+  endfunction
+
+  function automatic int list_cell(int code, int position);
+    return cell_of(code, queued_seq(code, position));
+  endfunction
+
+  // Clear, then flip, bits of the stored entry of a cell number. The model applies it at the next
+  // falling edge.
+  function automatic void entry_patch(int slice, int number, logic [15:0] clear, logic [15:0] flip);
+    next_patch_t request;
+    request.slice = slice;
+    request.word = number >> 2;
+    request.clear = 64'(clear) << (16 * (number & 3));
+    request.flip = 64'(flip) << (16 * (number & 3));
+    next_patches.push_back(request);
+  endfunction
+
+  // Flip bits of the entry of the cell at a position of a stream's queue. The entry must already
+  // link the next queued cell, and the cells behind it can never leave.
+  task automatic corrupt_entry(int code, int position, logic [15:0] bits);
+    int unsigned seq;
+    int number;
+    seq = queued_seq(code, position);
+    number = cell_of(code, seq);
+    if (int'(cell_entry[slice_of(code)][number][8:0]) != list_cell(code, position + 1))
+      error($sformatf("entry of cell %0d of stream 0x%0h does not link the next queued cell", seq, code));
+    entry_patch(slice_of(code), number, 16'h0000, bits);
+    board.corrupt_after(code, seq);
+    $display("parity: stream 0x%0h cell number %0d (sequence %0d) entry 0x%04h now 0x%04h",
+             code, number, seq, cell_entry[slice_of(code)][number], cell_entry[slice_of(code)][number] ^ bits);
+    step(2);
+  endtask
+
+  // Point the entry at another cell. Bit 9 is flipped as well when the pointer bits alone take an
+  // even number of flips, so that the parity fails.
+  task automatic aim_entry(int code, int position, int target);
+    logic [15:0] bits;
+    bits = (cell_entry[slice_of(code)][list_cell(code, position)] ^ 16'(target)) & 16'h01FF;
+    if (!(^bits))
+      bits[9] = 1'b1;
+    corrupt_entry(code, position, bits);
+  endtask
+
+  // Cell numbers of a stream's queued cells, kept out of every later write while set
+  function automatic void hold_cells(int code, bit held);
+    foreach (board.queue[code][entry])
+      if (board.queue[code][entry].flush == 0)
+        cell_held[slice_of(code)][cell_of(code, board.queue[code][entry].seq)] = held;
+  endfunction
+
+  // Wait until the cells up to the corrupt entry have left or been dropped, then take the stream as
+  // broken, with its status bit set. The cells behind the entry keep their numbers until rst_n.
+  task automatic wait_break(int code, int limit = 3000);
+    int waited;
+    int unsigned behind[$];
+    int number;
+    waited = 0;
+    while (board.ahead(code) > 0 && waited < limit) begin
+      step(8);
+      waited += 8;
+    end
+    step(100);
+    foreach (board.queue[code][entry])
+      if (board.queue[code][entry].seq > board.corrupt_seq[code] && board.queue[code][entry].flush == 0)
+        behind.push_back(board.queue[code][entry].seq);
+    board.break_seen(code);
+    foreach (behind[index]) begin
+      number = known_cell(code, behind[index]);
+      if (number >= 0)
+        cell_held[slice_of(code)][number] = 1;
+    end
+    status_expect[slice_of(code)][PARITY_BIT] = 1'b1;
+  endtask
+
+  // Cells of streams that are not faulted, which must be able to leave
+  function automatic int moving_total();
+    int total = 0;
+    for (int code = 0; code < CODES; code++)
+      if (!board.faulted[code])
+        total += board.outstanding[code];
+    return total;
+  endfunction
+
+  // Let every such cell leave and every lent credit go back
+  task automatic settle(int limit = 8000);
+    int waited;
+    int quiet;
+    sender.stop_all();
+    ready_mode = READY_HIGH;
+    waited = 0;
+    quiet = 0;
+    while (quiet < 64 && waited < limit) begin
+      step(8);
+      waited += 8;
+      if (moving_total() == 0 && sender.excess() == 0)
+        quiet += 8;
+      else
+        quiet = 0;
+    end
+    if (quiet < 64)
+      error($sformatf("traffic did not settle: %0d cells in flight, %0d credits above the reserves", moving_total(), sender.excess()));
+  endtask
+
+  // With the egress stopped and every stream of a slice backlogged, the slice takes cells until its
+  // credits run out. It then holds its 512 cells less the allocation of its broken streams, plus
+  // the cells that have left the queue and wait in the full egress buffer and output FIFO.
+  task automatic check_capacity(int slice, string when);
+    int held;
+    int last;
+    int steady;
+    int waited;
+    int expected;
+    for (int stream = 0; stream < STREAMS; stream++)
+      if (!board.broken[code_of(slice, stream)])
+        sender.set_backlog(code_of(slice, stream), -1);
+    ready_mode = READY_LOW;
+    last = -1;
+    steady = 0;
+    waited = 0;
+    held = 0;
+    while (steady < 64 && waited < 4000) begin
+      step(8);
+      waited += 8;
+      held = 0;
+      for (int stream = 0; stream < STREAMS; stream++)
+        if (!board.broken[code_of(slice, stream)])
+          held += board.outstanding[code_of(slice, stream)];
+      steady = held == last ? steady + 8 : 0;
+      last = held;
+    end
+    expected = CELLS + EGRESS_BUFFER_DEPTH + OUTPUT_FIFO_DEPTH;
+    for (int stream = 0; stream < STREAMS; stream++)
+      if (board.broken[code_of(slice, stream)])
+        expected -= board.written[code_of(slice, stream)] + sender.credits[code_of(slice, stream)];
+    $display("parity: slice %0d holds %0d cells %s with the egress stopped", slice, held, when);
+    if (held != expected)
+      error($sformatf("slice %0d holds %0d cells %s with the egress stopped, expected %0d", slice, held, when, expected));
+    settle();
+  endtask
+
+  // Events of a broken stream change nothing, and a cell that meets its RESUME is lent no credit
+  task automatic broken_events(int code);
+    int held;
+    longint delivered;
+    delivered = board.delivered_total;
+    send_event(code, RESUME);
+    step(40);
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
+  task automatic parity_reset();
+    assert_rst_n();
+    repeat (8) @(posedge clk);
+    release_rst_n();
+    wait_advertised(1);
+  endtask
+
+  // ---------------------------------------------------------------- parity: traffic
+  task automatic parity_traffic();
+    int slice;
+    int broken;
+    int others[$];
+    longint start_counts[SLICES];
+    real gbps;
+    real share;
+    int total;
+    slice = 3;
+    broken = code_of(slice, 1);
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
+    // A corrupt entry eight cells behind the oldest cell that has not left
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
+    check_capacity(slice, "after the drain");
+
+    // After rst_n the stream works again, alone at line rate
+    parity_reset();
+    sender.set_backlog(broken, -1);
+    step(700);
+    measure(400, broken, gbps);
+    $display("RESULT parity stream 0x%0h after rst_n %.1f Gb/s", broken, gbps);
+    if (gbps < 504.0)
+      error($sformatf("stream 0x%0h runs at %.1f Gb/s after rst_n, below 504", broken, gbps));
+    drain_and_check();
+    check_capacity(slice, "after rst_n");
+  endtask
+
+  // ---------------------------------------------------------------- parity: isolation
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
+    int lower;
+    victim = code_of(slice, 5);
+    neighbour = code_of(slice, 9);
+    partner = code_of(slice, 11);
+    filler = code_of(slice, 20);
+    lower = code_of(slice, 3);
+
+    send_event(victim, FAULT);
+    send_event(neighbour, FAULT);
+    if (way == WAY_FLUSH)
+      send_event(lower, FAULT);
+    step(4);
+    repeat (RESERVE) begin
+      sender.direct.push_back(victim);
+      sender.direct.push_back(neighbour);
+      if (way == WAY_FLUSH)
+        sender.direct.push_back(lower);
+    end
+    wait_direct(200);
+    step(40);
+    hold_cells(neighbour, 1);
+    aim_entry(victim, 1, list_cell(neighbour, 1));
+
+    case (way)
+      WAY_TURN: send_event(victim, RESUME);
+      // The lower stream flushes one cycle later, so the drop lane is on the victim and not on the
+      // lowest flushing stream when the word fails.
+      WAY_FLUSH: begin
+        send_event(victim, FLUSH);
+        send_event(lower, FLUSH);
+      end
+      default: begin
+        sender.set_backlog(partner, -1);
+        step(100);
+        send_event(victim, RESUME);
+      end
+    endcase
+    wait_break(victim);
+    if (way == WAY_FLUSH) begin
+      wait_stream(lower, 200);
+      send_event(lower, RESUME);
+    end
+    sender.set_backlog(partner, 0);
+    wait_stream(partner, 400);
+    if (board.outstanding[neighbour] != RESERVE)
+      error($sformatf("stream 0x%0h holds %0d of its %0d cells after the break of 0x%0h", neighbour, board.outstanding[neighbour], RESERVE, victim));
+
+    broken_events(victim);
+
+    // Enough traffic to reuse every free cell twice, then the neighbour's cells leave intact
+    sender.set_backlog(filler, 2 * CELLS);
+    while (sender.backlog[filler] != 0)
+      step(50);
+    wait_stream(filler, 400);
+    hold_cells(neighbour, 0);
+    send_event(neighbour, RESUME);
+    wait_stream(neighbour, 400);
+    if (board.outstanding[neighbour] != 0)
+      error($sformatf("stream 0x%0h still holds %0d cells after its RESUME", neighbour, board.outstanding[neighbour]));
+    check_capacity(slice, "after the neighbour drained");
+  endtask
+
+  task automatic parity_isolation();
+    int ways[3] = '{WAY_TURN, WAY_FLUSH, WAY_PICK};
+    foreach (ways[index])
+      isolation_case(5 + index, ways[index]);
+    break_beside_flush(4);
+    flush_at_break(4);
+    check_status_all();
+
+    // After rst_n each stream works again, events included
+    parity_reset();
+    for (int slice = 5; slice < SLICES; slice++) begin
+      sender.set_backlog(code_of(slice, 5), 60);
+      sender.set_backlog(code_of(slice, 9), 60);
+    end
+    step(400);
+    for (int slice = 5; slice < SLICES; slice++)
+      events_one_cell_short(code_of(slice, 5));
+    drain_and_check();
+  endtask
+
+  // Slice departures from the second on leave at most a given number of cycles apart
+  function automatic void check_gaps(int limit, string what);
+    int gap;
+    gap = 0;
+    for (int index = 2; index < departures.size(); index++)
+      if (departures[index] - departures[index - 1] > gap)
+        gap = int'(departures[index] - departures[index - 1]);
+    $display("parity: %0d cells %s, widest gap %0d cycles", departures.size(), what, gap);
+    if (gap > limit)
+      error($sformatf("cells %s left with a gap of %0d cycles, expected at most %0d", what, gap, limit));
+  endfunction
+
+  // A stream breaks in its turn while the drop lane walks another. The drop lane holds the turn in
+  // the cycle of the failed word, and the stream waiting in the pick follows, so the loop alternates
+  // without a lost cycle.
+  task automatic break_beside_flush(int slice);
+    int broken;
+    int waiting;
+    int flushed;
+    broken = code_of(slice, 6);
+    waiting = code_of(slice, 7);
+    flushed = code_of(slice, 8);
+    ring_write(slice, 8'd6, 8'd4);
+    send_event(broken, FAULT);
+    send_event(waiting, FAULT);
+    send_event(flushed, FAULT);
+    step(4);
+    repeat (RESERVE) begin
+      sender.direct.push_back(broken);
+      sender.direct.push_back(flushed);
+    end
+    repeat (2) sender.direct.push_back(waiting);
+    wait_direct(200);
+    step(40);
+    corrupt_entry(broken, 2, 16'h0004);
+
+    departures.delete();
+    depart_slice = slice;
+    send_event(broken, RESUME);
+    send_event(flushed, FLUSH);
+    send_event(waiting, RESUME);
+    wait_break(broken);
+    wait_stream(waiting, 200);
+    wait_stream(flushed, 200);
+    depart_slice = -1;
+    if (board.outstanding[waiting] != 0 || board.outstanding[flushed] != 0)
+      error($sformatf("streams 0x%0h and 0x%0h still hold %0d and %0d cells after the break", waiting, flushed, board.outstanding[waiting], board.outstanding[flushed]));
+    check_gaps(2, "of a breaking turn beside a FLUSH");
+    send_event(flushed, RESUME);
+    ring_write(slice, 8'd6, 8'd1);
+  endtask
+
+  // A FLUSH that reaches a stream near the cycle of its failed word, at each offset from its RESUME.
+  // At one of them the drop lane would start on the stream at the break.
+  task automatic flush_at_break(int slice);
+    int neighbour;
+    int victim;
+    neighbour = code_of(slice, 40);
+    send_event(neighbour, FAULT);
+    step(4);
+    repeat (RESERVE) sender.direct.push_back(neighbour);
+    wait_direct(100);
+    step(40);
+    hold_cells(neighbour, 1);
+    for (int offset = 0; offset < 8; offset++) begin
+      victim = code_of(slice, 30 + offset);
+      send_event(victim, FAULT);
+      step(4);
+      repeat (RESERVE) sender.direct.push_back(victim);
+      wait_direct(100);
+      step(40);
+      aim_entry(victim, 2, list_cell(neighbour, 1));
+      send_event(victim, RESUME);
+      step(offset);
+      send_event(victim, FLUSH);
+      wait_break(victim, 400);
+      if (board.outstanding[neighbour] != RESERVE)
+        error($sformatf("stream 0x%0h holds %0d of its %0d cells after the FLUSH of 0x%0h at offset %0d", neighbour, board.outstanding[neighbour], RESERVE, victim, offset));
+    end
+    hold_cells(neighbour, 0);
+    send_event(neighbour, RESUME);
+    wait_stream(neighbour, 400);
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
+  // ---------------------------------------------------------------- parity: unused entries
+  task automatic parity_unused();
+    int slice;
+    int lone;
+    int upper;
+    int tail;
+    int streams[$];
+    int code;
+    int choice;
+    int unsigned first;
+    slice = 2;
+    lone = code_of(slice, 9);
+    upper = code_of(slice, 13);
+    tail = code_of(slice, 14);
+    record_slice = slice;
+
+    // Every entry of the idle slice fails parity, and a list overwrites each entry that it uses
+    for (int number = 0; number < CELLS; number++)
+      entry_patch(slice, number, 16'hFFFF, 16'h0200);
+    step(2);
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
+    unused_turns(slice);
+    unused_flush(slice);
+
+    // Bits 15:10 of the entries in use are not checked
+    send_event(upper, FAULT);
+    step(4);
+    repeat (RESERVE) sender.direct.push_back(upper);
+    wait_direct(100);
+    step(40);
+    for (int position = 0; position < RESERVE - 1; position++)
+      entry_patch(slice, list_cell(upper, position), 16'h0000, 16'(1 << (10 + 2 * position)));
+    step(2);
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
+      entry_patch(slice, list_cell(tail, 1), 16'h0000, 16'(1 << bit_index));
+      step(2);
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
+    check_capacity(slice, "after the drain");
+    ring_check(slice, STATUS_ADDRESS, 8'h00);
+  endtask
+
+  // Every entry of the slice fails parity, while the slice holds no cells
+  task automatic unused_entries_fail(int slice);
+    wait_idle();
+    for (int number = 0; number < CELLS; number++)
+      entry_patch(slice, number, 16'hFFFF, 16'h0200);
+    step(2);
+  endtask
+
+  // One and two cells in every stream of the slice, queued behind a stopped egress. Each turn ends on
+  // a last cell, whose entry fails, and the loop must still serve one cell per cycle.
+  task automatic unused_turns(int slice);
+    int cells;
+    int waited;
+    longint span;
+    unused_entries_fail(slice);
+    ready_mode = READY_LOW;
+    for (int round = 0; round < 2; round++)
+      for (int stream = 0; stream < STREAMS; stream++)
+        sender.direct.push_back(code_of(slice, stream));
+    wait_direct(400);
+    step(40);
+    cells = 0;
+    for (int stream = 0; stream < STREAMS; stream++)
+      cells += board.outstanding[code_of(slice, stream)];
+    departures.delete();
+    depart_slice = slice;
+    ready_mode = READY_HIGH;
+    waited = 0;
+    while (departures.size() < cells && waited < 1000) begin
+      step(1);
+      waited++;
+    end
+    depart_slice = -1;
+    span = departures.size() > 0 ? departures[$] - departures[0] + 1 : 0;
+    $display("parity: %0d cells of one- and two-cell turns left in %0d cycles", departures.size(), span);
+    if (departures.size() != cells || span > cells + 4)
+      error($sformatf("slice %0d sent %0d of %0d cells in %0d cycles while last-cell entries fail parity", slice, departures.size(), cells, span));
+  endtask
+
+  // A FLUSH whose last cell's entry fails, beside a stream that keeps its turn. The loop alternates
+  // between the lanes and then gives the turn every cycle, so the stream's cells leave at most two
+  // cycles apart. The stream builds its queue with lent credits behind a stopped egress and keeps it
+  // under FAULT.
+  task automatic unused_flush(int slice);
+    int turn;
+    int flushed;
+    turn = code_of(slice, 40);
+    flushed = code_of(slice, 41);
+    unused_entries_fail(slice);
+    send_event(flushed, FAULT);
+    step(4);
+    repeat (RESERVE) sender.direct.push_back(flushed);
+    wait_direct(100);
+    ready_mode = READY_LOW;
+    repeat (36) sender.direct.push_back(turn);
+    wait_direct(400);
+    step(40);
+    send_event(turn, FAULT);
+    step(8);
+    ready_mode = READY_HIGH;
+    step(100);
+    if (board.outstanding[turn] < 3 * RESERVE)
+      error($sformatf("stream 0x%0h keeps only %0d cells under FAULT", turn, board.outstanding[turn]));
+
+    departures.delete();
+    depart_slice = slice;
+    send_event(turn, RESUME);
+    send_event(flushed, FLUSH);
+    wait_stream(turn, 400);
+    wait_stream(flushed, 400);
+    depart_slice = -1;
+    if (board.outstanding[turn] != 0 || board.outstanding[flushed] != 0)
+      error($sformatf("streams 0x%0h and 0x%0h still hold %0d and %0d cells after the FLUSH", turn, flushed, board.outstanding[turn], board.outstanding[flushed]));
+    check_gaps(2, "of a turn beside a FLUSH");
+    send_event(flushed, RESUME);
+    step(4);
+  endtask
+
+  // ---------------------------------------------------------------- parity: every bit
+  task automatic parity_bits();
+    int codes[10];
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
+    for (int slice = 0; slice < 2; slice++)
+      check_capacity(slice, "with two broken streams");
+    clear_status_all();
+    check_status_all();
+
+    // After rst_n every one of them works again
+    parity_reset();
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
+  // ---------------------------------------------------------------- parity
+  task automatic test_parity();
+    watchdog_cycles = 200000;
+    power_on();
+    wait_advertised(1);
+    measure_link_delay();
+    parity_traffic();
+    parity_reset();
+    parity_isolation();
+    parity_reset();
+    parity_unused();
+    parity_reset();
+    parity_bits();
+  endtask
+
   // ---------------------------------------------------------------- main
   initial begin
     watchdog_cycles = 0;
@@ -2140,6 +2983,12 @@
       "resets": test_resets();
       "ring": test_ring();
       "random": test_random();
+      "late_sender_credit_return": begin
+        test_late_sender();
+        mirror_reset();
+        test_credit_return();
+      end
+      "parity": test_parity();
       default: error($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s done in %0d cycles", test_name, cycle);
