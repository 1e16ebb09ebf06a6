// Transaction-level reference model and scoreboard of the queue block

package voq_ref_pkg;

  // Sizes
  localparam int STREAMS = voq_pkg::STREAMS;
  localparam int SW = $clog2(STREAMS);
  localparam int GSW = SW + 3;
  localparam int SLICES = 8;
  localparam int CODES = SLICES << SW;
  localparam int CELLS = 512;
  localparam int RESERVE = 4;
  localparam int CAP = 32;
  localparam int POOL = CELLS - RESERVE * STREAMS;
  localparam int ADVERTISE_DELAY = 64;
  localparam int ADVERTISEMENT = SLICES * STREAMS * RESERVE;

  // Port timing and the egress sizes behind the bound on cells that leave after an event
  localparam int IDLE_LATENCY_MAX = 16;
  localparam int EGRESS_BUFFER_DEPTH = 8;
  localparam int CHAIN_REGISTERS = 3;
  localparam int OUTPUT_FIFO_DEPTH = 9;
  localparam int PICK_REGISTER = 1;
  localparam int LEAVE_AFTER_EVENT_MAX = PICK_REGISTER + EGRESS_BUFFER_DEPTH + CHAIN_REGISTERS + OUTPUT_FIFO_DEPTH;
  localparam int EVENT_REACH = 3;
  localparam int RESET_HOLD = 2;
  localparam int RING_LATENCY = 10;
  localparam int RING_RESET_HOLD = 2;

  // Events
  localparam logic [1:0] FAULT = 2'd0;
  localparam logic [1:0] RESUME = 2'd1;
  localparam logic [1:0] FLUSH = 2'd2;
  localparam logic [1:0] RESERVED_EVENT = 2'd3;

  // Ring commands and registers
  localparam logic [1:0] COLLECT = 2'b00;
  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] READ = 2'b10;
  localparam logic [1:0] RESERVED_COMMAND = 2'b11;
  localparam logic [7:0] STATUS_ADDRESS = 8'h80;
  localparam logic [7:0] STREAMS_ADDRESS = 8'h81;
  localparam int NO_CREDIT_BIT = 0;
  localparam int UNKNOWN_BIT = 1;
  localparam int RESERVED_BIT = 2;
  localparam int RETURN_BIT = 4;

  // Cells that the bench sends on purpose without a credit carry this bit in their sequence number
  localparam int unsigned REFUSED_SEQ = 32'h8000_0000;

  function automatic int slice_of(int code);
    return code >> SW;
  endfunction

  function automatic int local_of(int code);
    return code & ((1 << SW) - 1);
  endfunction

  function automatic int code_of(int slice, int stream);
    return (slice << SW) | stream;
  endfunction

  function automatic bit known(int code);
    return local_of(code) < STREAMS;
  endfunction

  // Payload
  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
    logic [31:0] x;
    x = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77) ^ 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Descriptor: hashed top bits, stream, sequence number and a check field. The top bits keep every
  // descriptor bit toggling, since the stream field alone leaves them at 0.
  function automatic logic [63:0] cell_desc(int code, int unsigned seq);
    logic [31:0] check;
    check = mix(32'(code), seq);
    return {check[31:26], 10'(code), seq, check[15:0]};
  endfunction

  function automatic int desc_code(logic [63:0] desc);
    return int'(desc[57:48]);
  endfunction

  function automatic logic [511:0] cell_data(int code, int unsigned seq);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++)
      data[32*lane +: 32] = mix(32'((code << 8) | lane), seq);
    return data;
  endfunction

  // Random numbers of our own, so that a seed gives the same run in every simulator
  class voq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned range);
      return next() % range;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Ring frames
  typedef struct {
    int id;
    logic [7:0] bytes[4];
    int length;
    longint start;
  } frame_t;

  typedef struct {
    bit lost;
    logic ack;
    logic rvalid;
    logic [7:0] data;
  } result_t;

  typedef struct {
    int unsigned seq;
    longint sent;
    longint flush;
    bit must_drop;
  } cell_t;

  typedef struct {
    longint cycle;
    logic [1:0] kind;
    int left;
  } watch_t;

  // Scoreboard. Cells, returns and events that share a cycle at the ports meet in one cycle at
  // the slice, so every rule below counts port cycles.
  class voq_board;
    cell_t queue[CODES][$];
    int outstanding[CODES];
    bit faulted[CODES];
    longint fault_cycle[CODES];
    longint resume_cycle[CODES];
    longint flushes[CODES][$];
    longint drop_floor[CODES];
    watch_t watches[CODES][$];
    bit refused[longint];
    longint delivered[CODES];
    longint delivered_total;
    longint dropped_total;
    int watch_worst;
    int errors;
    int error_limit = 20;
    string name = "board";

    // Outcome of the latest FLUSH of each stream: the cells it found in the block, those of them
    // that still left, and the cells sent from its cycle on that left
    longint tally_flush[CODES];
    int tally_found[CODES];
    int tally_kept[CODES];
    int tally_later[CODES];

    function new();
      clear();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR %s: %s", name, text);
    endfunction

    function void clear();
      for (int code = 0; code < CODES; code++) begin
        queue[code].delete();
        flushes[code].delete();
        watches[code].delete();
        tally_flush[code] = 0;
        tally_found[code] = 0;
        tally_kept[code] = 0;
        tally_later[code] = 0;
        outstanding[code] = 0;
        faulted[code] = 0;
        fault_cycle[code] = 0;
        resume_cycle[code] = 0;
        drop_floor[code] = 0;
      end
    endfunction

    function longint key(int code, int unsigned seq);
      return (longint'(code) << 32) | longint'(seq);
    endfunction

    function int pending(int code);
      return queue[code].size();
    endfunction

    // Ingress
    function void sent(int code, int unsigned seq, longint cycle, bit refuse);
      cell_t entry;
      if (refuse || !known(code)) begin
        refused[key(code, seq)] = 1;
        return;
      end
      entry.seq = seq;
      entry.sent = cycle;
      entry.flush = 0;
      entry.must_drop = 0;
      queue[code].push_back(entry);
      outstanding[code]++;
    endfunction

    // Events
    function void event_seen(int code, logic [1:0] kind, longint cycle);
      watch_t watch;
      if (!known(code) || kind == RESERVED_EVENT)
        return;
      case (kind)
        FAULT: begin
          if (!faulted[code]) begin
            faulted[code] = 1;
            fault_cycle[code] = cycle;
          end
        end
        RESUME: begin
          if (faulted[code]) begin
            faulted[code] = 0;
            resume_cycle[code] = cycle;
          end
          for (int index = watches[code].size() - 1; index >= 0; index--)
            if (watches[code][index].kind == FAULT)
              watches[code].delete(index);
        end
        FLUSH: begin
          flushes[code].push_back(cycle);
          tally_flush[code] = cycle;
          tally_found[code] = 0;
          tally_kept[code] = 0;
          tally_later[code] = 0;
          for (int index = 0; index < queue[code].size(); index++) begin
            if (queue[code][index].sent < cycle && queue[code][index].flush == 0) begin
              tally_found[code]++;
              queue[code][index].flush = cycle;
              queue[code][index].must_drop = faulted[code] && queue[code][index].sent >= fault_cycle[code];
              outstanding[code]--;
            end
          end
        end
        default: ;
      endcase
      if (kind == FAULT || kind == FLUSH) begin
        watch.cycle = cycle;
        watch.kind = kind;
        watch.left = 0;
        watches[code].push_back(watch);
      end
    endfunction

    // Egress, giving the cell's latency or -1 when it matched nothing
    function longint received(int code, logic [63:0] desc, logic [511:0] data, longint cycle);
      int unsigned seq;
      cell_t entry;
      cell_t head;
      longint latency;
      seq = desc[47:16];
      if (desc_code(desc) != code) begin
        error($sformatf("cycle %0d: out_stream 0x%0h carries a descriptor of stream 0x%0h", cycle, code, desc_code(desc)));
        return -1;
      end
      if (desc != cell_desc(code, seq) || data != cell_data(code, seq)) begin
        error($sformatf("cycle %0d: stream 0x%0h cell %0d has a corrupt descriptor or payload", cycle, code, seq));
        return -1;
      end
      if (refused.exists(key(code, seq))) begin
        error($sformatf("cycle %0d: stream 0x%0h cell 0x%0h left although it was sent without a credit or during reset", cycle, code, seq));
        return -1;
      end
      while (queue[code].size() > 0 && queue[code][0].seq != seq) begin
        head = queue[code].pop_front();
        if (head.flush == 0) begin
          error($sformatf("cycle %0d: stream 0x%0h cell %0d (sent in cycle %0d) lost or overtaken by cell %0d", cycle, code, head.seq, head.sent, seq));
          outstanding[code]--;
        end else begin
          dropped_total++;
          if (head.flush > drop_floor[code])
            drop_floor[code] = head.flush;
        end
      end
      if (queue[code].size() == 0) begin
        error($sformatf("cycle %0d: stream 0x%0h cell %0d left twice or was never sent", cycle, code, seq));
        return -1;
      end
      entry = queue[code].pop_front();
      if (entry.flush == 0)
        outstanding[code]--;
      delivered[code]++;
      delivered_total++;
      latency = cycle - entry.sent;
      if (tally_flush[code] != 0 && entry.flush == tally_flush[code])
        tally_kept[code]++;
      else if (tally_flush[code] != 0 && entry.sent >= tally_flush[code])
        tally_later[code]++;

      if (entry.must_drop)
        error($sformatf("cycle %0d: stream 0x%0h cell %0d left although it sat in a faulted stream at FLUSH (cycle %0d)", cycle, code, seq, entry.flush));
      if (entry.sent < drop_floor[code])
        error($sformatf("cycle %0d: stream 0x%0h cell %0d left although an older cell was dropped by the FLUSH of cycle %0d", cycle, code, seq, drop_floor[code]));
      if (faulted[code] && entry.sent >= fault_cycle[code])
        error($sformatf("cycle %0d: stream 0x%0h cell %0d (sent in cycle %0d) left while the stream was faulted since cycle %0d", cycle, code, seq, entry.sent, fault_cycle[code]));
      if (!faulted[code] && entry.sent >= fault_cycle[code] && fault_cycle[code] != 0 && cycle <= resume_cycle[code])
        error($sformatf("cycle %0d: stream 0x%0h cell %0d left before the RESUME of cycle %0d", cycle, code, seq, resume_cycle[code]));

      // Cells dequeued before a FAULT or FLUSH still leave, within the bound
      while (watches[code].size() > 0 && entry.sent >= watches[code][0].cycle)
        void'(watches[code].pop_front());
      for (int index = 0; index < watches[code].size(); index++) begin
        if (cycle >= watches[code][index].cycle + EVENT_REACH) begin
          watches[code][index].left++;
          if (watches[code][index].left > watch_worst)
            watch_worst = watches[code][index].left;
          if (watches[code][index].left == LEAVE_AFTER_EVENT_MAX + 1)
            error($sformatf("cycle %0d: stream 0x%0h has had more than %0d cells leave after its event of cycle %0d", cycle, code, LEAVE_AFTER_EVENT_MAX, watches[code][index].cycle));
        end
      end
      return latency;
    endfunction

    // Everything in the block is lost in rst_n
    function void reset_seen();
      clear();
    endfunction

    // After a full drain every cell has left or was dropped by a FLUSH
    function void finish();
      for (int code = 0; code < CODES; code++) begin
        while (queue[code].size() > 0) begin
          cell_t head;
          head = queue[code].pop_front();
          if (head.flush == 0)
            error($sformatf("stream 0x%0h cell %0d (sent in cycle %0d) never left", code, head.seq, head.sent));
          else
            dropped_total++;
        end
        outstanding[code] = 0;
      end
    endfunction
  endclass

endpackage
