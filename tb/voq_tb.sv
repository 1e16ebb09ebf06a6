// Self-checking top-level testbench of voq_top

module voq_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import voq_ref_pkg::*;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic sender_rst_n;
  longint cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk keeps its edges 0.3 ns away from those of clk at the default period
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ports
  logic           in_valid;
  logic [GSW-1:0] in_stream;
  logic [63:0]    in_desc;
  logic [511:0]   in_data;
  logic           crd_valid;
  logic [GSW-1:0] crd_stream;
  logic           crd_ret_valid;
  logic [GSW-1:0] crd_ret_stream;
  logic           out_valid;
  logic [GSW-1:0] out_stream;
  logic [63:0]    out_desc;
  logic [511:0]   out_data;
  logic           out_ready;
  logic           flt_valid;
  logic [GSW-1:0] flt_stream;
  logic [1:0]     flt_event;
  logic [7:0]     ring_in_data;
  logic           ring_in_sof;
  logic [7:0]     ring_out_data;
  logic           ring_out_sof;
  logic [7:0]     scan_out;

  voq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_stream      (in_stream),
    .in_desc        (in_desc),
    .in_data        (in_data),
    .crd_valid      (crd_valid),
    .crd_stream     (crd_stream),
    .crd_ret_valid  (crd_ret_valid),
    .crd_ret_stream (crd_ret_stream),
    .out_valid      (out_valid),
    .out_stream     (out_stream),
    .out_desc       (out_desc),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .flt_valid      (flt_valid),
    .flt_stream     (flt_stream),
    .flt_event      (flt_event),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_sof   (ring_out_sof),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  voq_sender sender (
    .clk            (clk),
    .rst_n          (sender_rst_n),
    .crd_valid      (crd_valid),
    .crd_stream     (crd_stream),
    .in_valid       (in_valid),
    .in_stream      (in_stream),
    .in_desc        (in_desc),
    .in_data        (in_data),
    .crd_ret_valid  (crd_ret_valid),
    .crd_ret_stream (crd_ret_stream)
  );

  voq_ring_driver ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_sof   (ring_out_sof)
  );

  voq_board board = new;
  voq_random traffic_random = new(1);
  voq_random ready_random = new(7);
  string test_name;
  int unsigned seed;
  int errors;
  longint watchdog_cycles;

  function automatic void error(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int all_errors();
    return errors + board.errors + sender.errors + ring.errors;
  endfunction

  // Fault driver
  typedef struct {
    int code;
    logic [1:0] kind;
  } event_t;

  event_t events[$];

  initial begin
    flt_valid = 1'b0;
    flt_stream = '0;
    flt_event = 2'd0;
  end

  always @(posedge clk) begin
    event_t next;
    flt_valid <= 1'b0;
    if (events.size() > 0) begin
      next = events.pop_front();
      flt_valid <= 1'b1;
      flt_stream <= GSW'(next.code);
      flt_event <= next.kind;
    end
  end

  function automatic void send_event(int code, logic [1:0] kind);
    event_t next;
    next.code = code;
    next.kind = kind;
    events.push_back(next);
  endfunction

  // Receiver
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HALF = 3;
  int ready_mode;
  int ready_percent;

  initial begin
    out_ready = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
  end

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      READY_RANDOM: out_ready <= ready_random.chance(ready_percent);
      default: out_ready <= !out_ready;
    endcase
  end

  // Register mirror
  logic [7:0] quantum_expect[SLICES][STREAMS];
  logic [7:0] status_expect[SLICES];

  function automatic void mirror_reset();
    for (int slice = 0; slice < SLICES; slice++) begin
      status_expect[slice] = 8'h00;
      for (int stream = 0; stream < STREAMS; stream++)
        quantum_expect[slice][stream] = 8'h01;
    end
  endfunction

  initial mirror_reset();

  // Monitors and port checks
  int reset_edges;
  longint release_cycle;
  bit ignoring;
  bit hold_pending;
  logic [GSW-1:0] held_stream;
  logic [63:0] held_desc;
  logic [511:0] held_data;
  longint egress_count;
  longint credit_count;
  int last_credit_code;
  int timed_code;
  longint timed_latency;
  longint credit_floor;

  // Egress records for the order, share and gap checks
  bit record_on;
  int record_slice;
  int record_codes[$];
  int unsigned record_seqs[$];
  int run_code;
  int run_length;
  int run_longest[int];
  int served[int];
  int gap_code;
  longint gap_last;
  longint gap_worst;
  longint gap_cells;

  // Start at egress of each turn of one stream
  int turn_code;
  int egress_code;
  longint turn_start;

  initial begin
    reset_edges = 0;
    release_cycle = 0;
    ignoring = 1;
    hold_pending = 0;
    egress_count = 0;
    credit_count = 0;
    last_credit_code = -1;
    timed_code = -1;
    timed_latency = -1;
    credit_floor = 0;
    errors = 0;
    record_on = 0;
    record_slice = -1;
    run_code = -1;
    run_length = 0;
    gap_code = -1;
    gap_last = -1;
    gap_worst = 0;
    gap_cells = 0;
    turn_code = -1;
    egress_code = -1;
    turn_start = -1;
  end

  always @(posedge clk) begin
    longint now;
    longint latency;
    int code;
    int unsigned seq;
    now = cycle;

    // Reset state at the ports
    if (rst_n !== 1'b1) begin
      reset_edges++;
      ignoring = 1;
    end else begin
      if (reset_edges > 0) begin
        release_cycle = now;
        credit_floor = now + ADVERTISE_DELAY;
      end
      reset_edges = 0;
      ignoring = now < release_cycle + RESET_HOLD;
    end

    // Nothing leaves and no credit is given in reset and for two cycles after it. At power-on the
    // reset synchronizer has no falling edge to act on and needs one edge of its own first.
    if (reset_edges >= (release_cycle > 0 ? 2 : 3) || (reset_edges == 0 && ignoring && release_cycle > 0)) begin
      if (out_valid !== 1'b0)
        error("out_valid is not 0 in reset");
      if (crd_valid !== 1'b0)
        error("crd_valid is not 0 in reset");
    end

    // Data held while out_valid and not out_ready
    if (hold_pending && reset_edges == 0) begin
      if (out_valid !== 1'b1 || out_stream !== held_stream || out_desc !== held_desc || out_data !== held_data)
        error("out_* changed or out_valid fell while out_ready was low");
    end
    hold_pending = reset_edges == 0 && out_valid === 1'b1 && out_ready === 1'b0;
    held_stream = out_stream;
    held_desc = out_desc;
    held_data = out_data;

    // Egress
    if (out_valid === 1'b1 && out_ready === 1'b1 && reset_edges <= 1) begin
      code = int'(out_stream);
      latency = board.received(code, out_desc, out_data, now);
      egress_count++;
      if (code == timed_code && latency >= 0)
        timed_latency = latency;
      if (record_on && slice_of(code) == record_slice) begin
        record_codes.push_back(code);
        record_seqs.push_back(out_desc[47:16]);
        if (code == run_code)
          run_length++;
        else begin
          run_code = code;
          run_length = 1;
        end
        if (!served.exists(code))
          served[code] = 0;
        served[code]++;
        if (!run_longest.exists(code) || run_length > run_longest[code])
          run_longest[code] = run_length;
      end
      if (code == gap_code) begin
        if (gap_last >= 0 && now - gap_last > gap_worst)
          gap_worst = now - gap_last;
        gap_last = now;
        gap_cells++;
      end
      if (code == turn_code && code != egress_code)
        turn_start = now;
      egress_code = code;
    end else if (out_valid === 1'b1 && out_ready === 1'b1 && reset_edges > 1) begin
      error("a cell was taken in reset");
    end

    if (reset_edges == 1) begin
      board.reset_seen();
      hold_pending = 0;
    end

    // Events are applied ahead of a cell of the same cycle
    if (flt_valid === 1'b1 && !ignoring) begin
      code = int'(flt_stream);
      board.event_seen(code, flt_event, now);
      if (!known(code))
        status_expect[slice_of(code)][UNKNOWN_BIT] = 1'b1;
      else if (flt_event == RESERVED_EVENT)
        status_expect[slice_of(code)][RESERVED_BIT] = 1'b1;
    end

    // Ingress. The bench sends a cell without a credit, or returns a credit it does not hold, only
    // on purpose, and expects the status bit for it.
    if (in_valid === 1'b1) begin
      code = int'(in_stream);
      seq = in_desc[47:16];
      board.sent(code, seq, now, ignoring || (seq & REFUSED_SEQ) != 0);
      if (!ignoring && (seq & REFUSED_SEQ) != 0)
        status_expect[slice_of(code)][known(code) ? NO_CREDIT_BIT : UNKNOWN_BIT] = 1'b1;
    end
    if (crd_ret_valid === 1'b1 && sender.return_forced && !ignoring) begin
      code = int'(crd_ret_stream);
      status_expect[slice_of(code)][known(code) ? RETURN_BIT : UNKNOWN_BIT] = 1'b1;
    end

    // Credits
    last_credit_code = -1;
    if (crd_valid === 1'b1 && reset_edges == 0 && !ignoring) begin
      code = int'(crd_stream);
      credit_count++;
      last_credit_code = code;
      if (!known(code))
        error($sformatf("credit for unknown stream 0x%0h", code));
      if (now < credit_floor)
        error($sformatf("credit for stream 0x%0h in cycle %0d, less than %0d cycles after rst_n rose", code, now, ADVERTISE_DELAY));
    end
  end

  // The sender never holds more than the cap, and with its cells in flight no more than the
  // cap plus the cells that may be past the dequeue
  always @(negedge clk) begin
    int code;
    int total;
    if (last_credit_code >= 0) begin
      code = last_credit_code;
      if (sender.credits[code] + board.outstanding[code] > CAP + LEAVE_AFTER_EVENT_MAX)
        error($sformatf("stream 0x%0h: %0d credits and %0d cells in flight exceed the allocation cap", code, sender.credits[code], board.outstanding[code]));
    end
    if (cycle % 64 == 3 && rst_n === 1'b1) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        total = 0;
        for (int stream = 0; stream < STREAMS; stream++)
          total += sender.credits[code_of(slice, stream)] + board.outstanding[code_of(slice, stream)];
        if (total > CELLS + LEAVE_AFTER_EVENT_MAX)
          error($sformatf("slice %0d: %0d credits and cells in flight exceed its %0d cells", slice, total, CELLS));
      end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Common steps
  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run();
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", all_errors(), test_name);
    $finish;
  endtask

  // Both resets are raised at time 0 and fall 0.1 ns later, so that the asynchronous clear of every
  // reset synchronizer sees a falling edge whatever state a gate-level run starts from. Nothing else
  // may drive them at time 0, because a rise and fall in one time step show the simulator no edge
  // when the random start value is already 0.
  task automatic power_on(int sender_delay = 0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sender_rst_n = 1'b0;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    step(10);
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    if (sender_delay == 0)
      sender_rst_n <= 1'b1;
    else begin
      repeat (sender_delay) @(posedge clk);
      sender_rst_n <= 1'b1;
    end
    @(negedge clk);
  endtask

  // rst_n is asserted between clock edges, as an asynchronous reset arrives, and released on an
  // edge so that the cycles after the release are well defined
  task automatic assert_rst_n();
    @(negedge clk);
    rst_n = 1'b0;
    sender_rst_n = 1'b0;
    mirror_reset();
  endtask

  task automatic release_rst_n();
    @(posedge clk);
    rst_n <= 1'b1;
    sender_rst_n <= 1'b1;
  endtask

  task automatic wait_advertised(bit exact);
    int waited;
    waited = 0;
    while (sender.received_total < ADVERTISEMENT && waited < ADVERTISEMENT + 400) begin
      step(16);
      waited += 16;
    end
    if (sender.received_total < ADVERTISEMENT)
      error($sformatf("advertisement incomplete: %0d of %0d credits", sender.received_total, ADVERTISEMENT));
    if (exact) begin
      step(20);
      for (int code = 0; code < CODES; code++) begin
        if (known(code) && sender.credits[code] != RESERVE)
          error($sformatf("stream 0x%0h got %0d credits in the advertisement", code, sender.credits[code]));
      end
    end
  endtask

  task automatic wait_idle(int limit = 400);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 8 && waited < limit) begin
      step(1);
      waited++;
      if (outstanding_total() == 0 && out_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 8)
      error("block did not go idle");
  endtask

  function automatic int outstanding_total();
    int total = 0;
    for (int code = 0; code < CODES; code++)
      total += board.outstanding[code];
    return total;
  endfunction

  function automatic void resume_all();
    for (int code = 0; code < CODES; code++)
      if (board.faulted[code])
        send_event(code, RESUME);
  endfunction

  // Stop the traffic, let every cell leave and every lent credit go back, then hold the
  // credits and status bits to what the specification leaves behind
  task automatic drain_and_check(int limit = 8000);
    int waited;
    int quiet;
    longint last_credits;
    longint last_returns;
    sender.stop_all();
    ready_mode = READY_HIGH;
    resume_all();
    waited = 0;
    quiet = 0;
    last_credits = credit_count;
    last_returns = sender.returned_total;
    while (quiet < 120 && waited < limit) begin
      step(8);
      waited += 8;
      if (outstanding_total() == 0 && credit_count == last_credits && sender.returned_total == last_returns && sender.excess() == 0)
        quiet += 8;
      else
        quiet = 0;
      last_credits = credit_count;
      last_returns = sender.returned_total;
    end
    if (quiet < 120)
      error($sformatf("drain did not settle: %0d cells in flight, %0d credits above the reserves", outstanding_total(), sender.excess()));
    board.finish();
    for (int code = 0; code < CODES; code++) begin
      if (known(code) && sender.credits[code] != RESERVE)
        error($sformatf("stream 0x%0h holds %0d credits after the drain, expected its reserve of %0d", code, sender.credits[code], RESERVE));
    end
    check_status_all();
    $display("drain: %0d cells delivered, %0d dropped by FLUSH, worst count after an event %0d",
             board.delivered_total, board.dropped_total, board.watch_worst);
  endtask

  // Ring accesses
  task automatic ring_write(int slice, logic [7:0] address, logic [7:0] data);
    result_t result;
    ring.access(slice, WRITE, address, data, result);
    if (result.lost || result.ack !== 1'b1)
      error($sformatf("ring write of slice %0d address 0x%02h not accepted", slice, address));
    else
      mirror_write(slice, address, data);
  endtask

  function automatic void mirror_write(int slice, logic [7:0] address, logic [7:0] data);
    if (address < STREAMS)
      quantum_expect[slice][address] = data;
    else if (address == STATUS_ADDRESS)
      status_expect[slice] = status_expect[slice] & ~data;
  endfunction

  function automatic logic [7:0] mirror_read(int slice, logic [7:0] address);
    if (address < STREAMS)
      return quantum_expect[slice][address];
    if (address == STATUS_ADDRESS)
      return status_expect[slice];
    if (address == STREAMS_ADDRESS)
      return 8'(STREAMS);
    return 8'h00;
  endfunction

  // A read, retried while the slice refuses it, then collect frames until the data comes back
  task automatic ring_read(int slice, logic [7:0] address, output logic [7:0] data, output bit ok);
    result_t result;
    int tries;
    ok = 0;
    data = 8'h00;
    tries = 0;
    do begin
      ring.access(slice, READ, address, 8'h00, result);
      tries++;
      if (result.rvalid === 1'b1)
        error($sformatf("slice %0d returned read data nobody asked for", slice));
    end while ((result.lost || result.ack !== 1'b1) && tries < 8);
    if (result.lost || result.ack !== 1'b1) begin
      error($sformatf("ring read of slice %0d address 0x%02h never accepted", slice, address));
      return;
    end
    tries = 0;
    do begin
      ring.access(slice, COLLECT, 8'h00, 8'h00, result);
      tries++;
    end while (result.rvalid !== 1'b1 && tries < 6);
    if (result.rvalid !== 1'b1) begin
      error($sformatf("ring read of slice %0d address 0x%02h: data never came back", slice, address));
      return;
    end
    data = result.data;
    ok = 1;
  endtask

  task automatic ring_check(int slice, logic [7:0] address, logic [7:0] expected);
    logic [7:0] data;
    bit ok;
    ring_read(slice, address, data, ok);
    if (ok && data !== expected)
      error($sformatf("slice %0d register 0x%02h reads 0x%02h, expected 0x%02h", slice, address, data, expected));
  endtask

  // Reads of one address in every slice, eight frames at a time
  task automatic ring_check_all(logic [7:0] address);
    int ids[SLICES];
    result_t result;
    bit pending[SLICES];
    for (int slice = 0; slice < SLICES; slice++)
      ids[slice] = ring.post(slice, READ, address, 8'h00);
    for (int slice = 0; slice < SLICES; slice++) begin
      ring.wait_result(ids[slice], result);
      pending[slice] = !result.lost && result.ack === 1'b1;
      if (!pending[slice])
        error($sformatf("ring read of slice %0d address 0x%02h not accepted", slice, address));
    end
    for (int round = 0; round < 4; round++) begin
      for (int slice = 0; slice < SLICES; slice++)
        ids[slice] = pending[slice] ? ring.post(slice, COLLECT, 8'h00, 8'h00) : 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!pending[slice])
          continue;
        ring.wait_result(ids[slice], result);
        if (result.rvalid === 1'b1) begin
          pending[slice] = 0;
          if (result.data !== mirror_read(slice, address))
            error($sformatf("slice %0d register 0x%02h reads 0x%02h, expected 0x%02h", slice, address, result.data, mirror_read(slice, address)));
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++)
      if (pending[slice])
        error($sformatf("ring read of slice %0d address 0x%02h: data never came back", slice, address));
  endtask

  task automatic check_status_all();
    ring_check_all(STATUS_ADDRESS);
  endtask

  task automatic clear_status_all();
    for (int slice = 0; slice < SLICES; slice++)
      ring_write(slice, STATUS_ADDRESS, 8'hFF);
  endtask

  // Egress rate of the cells of a set of streams over a window
  task automatic measure(int window, int code, output real gbps);
    longint first;
    longint cells;
    first = code < 0 ? egress_count : board.delivered[code];
    step(window);
    cells = (code < 0 ? egress_count : board.delivered[code]) - first;
    gbps = 512.0 * real'(cells) / (real'(window) * period_ns);
  endtask

  // Wait until a stream's cells have all left or been dropped
  task automatic wait_stream(int code, int limit = 200);
    int waited;
    waited = 0;
    while (board.outstanding[code] > 0 && waited < limit) begin
      step(1);
      waited++;
    end
  endtask

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    int slices[4] = '{0, 3, 4, 7};
    longint start_counts[SLICES];
    longint worst;
    real gbps;
    watchdog_cycles = 16000;
    power_on();
    wait_advertised(1);

    worst = 0;
    foreach (slices[index]) begin
      wait_idle();
      timed_code = code_of(slices[index], 5);
      timed_latency = -1;
      sender.direct.push_back(timed_code);
      step(40);
      if (timed_latency < 0)
        error($sformatf("idle latency cell to slice %0d did not leave", slices[index]));
      else begin
        $display("idle latency into slice %0d: %0d cycles", slices[index], timed_latency);
        if (timed_latency > worst)
          worst = timed_latency;
      end
    end
    timed_code = -1;
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > IDLE_LATENCY_MAX)
      error($sformatf("idle latency %0d cycles, above the limit of %0d", worst, IDLE_LATENCY_MAX));

    for (int slice = 0; slice < SLICES; slice++)
      for (int stream = 0; stream < 4; stream++)
        sender.set_backlog(code_of(slice, stream), -1);
    step(400);
    slice_counts(start_counts);
    measure(2000, -1, gbps);
    $display("FIGURE egress_gbps %.1f", gbps);
    if (gbps < 504.0)
      error($sformatf("egress %.1f Gb/s with every slice backlogged, below 504", gbps));
    check_slice_shares(start_counts, '{0, 1, 2, 3, 4, 5, 6, 7});

    // With one slice idle the other seven still share the egress evenly
    for (int stream = 0; stream < 4; stream++)
      sender.set_backlog(code_of(4, stream), 0);
    step(200);
    slice_counts(start_counts);
    step(1000);
    check_slice_shares(start_counts, '{0, 1, 2, 3, 5, 6, 7});
    drain_and_check();
  endtask

  function automatic void slice_counts(output longint counts[SLICES]);
    for (int slice = 0; slice < SLICES; slice++) begin
      counts[slice] = 0;
      for (int stream = 0; stream < STREAMS; stream++)
        counts[slice] += board.delivered[code_of(slice, stream)];
    end
  endfunction

  function automatic void check_slice_shares(longint start_counts[SLICES], int busy[]);
    longint after[SLICES];
    longint total;
    real share;
    slice_counts(after);
    total = 0;
    foreach (busy[index])
      total += after[busy[index]] - start_counts[busy[index]];
    foreach (busy[index]) begin
      share = real'(after[busy[index]] - start_counts[busy[index]]) / real'(total);
      $display("RESULT slice %0d share %.3f of %0d cells", busy[index], share, total);
      if (share < 1.0 / busy.size() - 0.025 || share > 1.0 / busy.size() + 0.025)
        error($sformatf("slice %0d got %.3f of the egress, expected %.3f", busy[index], share, 1.0 / busy.size()));
    end
  endfunction

  // ---------------------------------------------------------------- single_stream
  task automatic test_single_stream();
    int code;
    real gbps;
    real worst;
    watchdog_cycles = 16000;
    power_on();
    wait_advertised(1);

    // One slice at a time, long enough for both banks to reuse freed cell numbers before the window
    worst = 1000.0;
    for (int slice = 0; slice < SLICES; slice++) begin
      code = code_of(slice, 17);
      sender.set_backlog(code, -1);
      step(700);
      measure(400, code, gbps);
      $display("single_stream: slice %0d %.1f Gb/s", slice, gbps);
      if (gbps < 504.0)
        error($sformatf("one stream alone in slice %0d reaches %.1f Gb/s, below 504", slice, gbps));
      if (gbps < worst)
        worst = gbps;
      sender.set_backlog(code, 0);
      wait_stream(code);
    end
    $display("RESULT single_stream_gbps %.1f", worst);
    drain_and_check();
  endtask

  // ---------------------------------------------------------------- drr_share
  task automatic test_drr_share();
    int codes[3];
    int quanta[3] = '{32, 8, 0};
    real expected[3];
    real share;
    int total;
    watchdog_cycles = 14000;
    power_on();
    for (int index = 0; index < 3; index++) begin
      codes[index] = code_of(2, 10 + index);
      ring_write(2, 8'(10 + index), 8'(quanta[index]));
    end
    wait_advertised(1);
    ring_check(2, 8'd10, 8'd32);
    ring_check(2, 8'd12, 8'd0);

    // Egress at half rate keeps the slice backlogged, so DRR alone sets the shares
    foreach (codes[index])
      sender.set_backlog(codes[index], -1);
    ready_mode = READY_HALF;
    step(500);
    record_slice = 2;
    record_on = 1;
    step(2400);
    record_on = 0;

    total = 0;
    foreach (codes[index])
      total += served.exists(codes[index]) ? served[codes[index]] : 0;
    expected[0] = 32.0 / 41.0;
    expected[1] = 8.0 / 41.0;
    expected[2] = 1.0 / 41.0;
    foreach (codes[index]) begin
      int count;
      int longest;
      int limit;
      count = served.exists(codes[index]) ? served[codes[index]] : 0;
      longest = run_longest.exists(codes[index]) ? run_longest[codes[index]] : 0;
      limit = quanta[index] == 0 ? 1 : quanta[index];
      share = total > 0 ? real'(count) / real'(total) : 0.0;
      $display("RESULT drr stream 0x%0h quantum %0d: %0d of %0d cells (%.3f, expected %.3f), longest run %0d",
               codes[index], quanta[index], count, total, share, expected[index], longest);
      if (share < expected[index] - 0.04 || share > expected[index] + 0.04)
        error($sformatf("DRR share of stream 0x%0h is %.3f, expected %.3f", codes[index], share, expected[index]));
      if (longest > limit)
        error($sformatf("stream 0x%0h served %0d cells in one turn, quantum %0d", codes[index], longest, limit));
      if (longest < limit)
        error($sformatf("stream 0x%0h never served a full turn of %0d cells (longest %0d)", codes[index], limit, longest));
    end
    if (total < 1000)
      error($sformatf("only %0d cells left slice 2 in the window", total));

    // A new quantum applies from the stream's next turn
    ring_write(2, 8'd10, 8'd4);
    step(200);
    run_longest.delete();
    served.delete();
    record_codes.delete();
    record_seqs.delete();
    record_on = 1;
    step(600);
    record_on = 0;
    if (!run_longest.exists(codes[0]) || run_longest[codes[0]] != 4)
      error($sformatf("stream 0x%0h at quantum 4 served turns of up to %0d cells", codes[0],
                      run_longest.exists(codes[0]) ? run_longest[codes[0]] : 0));
    record_codes.delete();
    record_seqs.delete();

    // At line rate the credit port sets each stream's rate, and equal quanta still give equal shares
    foreach (codes[index])
      sender.set_backlog(codes[index], 0);
    ready_mode = READY_HIGH;
    wait_idle();
    for (int stream = STREAMS - 8; stream < STREAMS; stream++)
      sender.set_backlog(code_of(1, stream), -1);
    step(400);
    served.delete();
    run_longest.delete();
    record_slice = 1;
    record_on = 1;
    step(1500);
    record_on = 0;
    total = 0;
    for (int stream = STREAMS - 8; stream < STREAMS; stream++)
      total += served.exists(code_of(1, stream)) ? served[code_of(1, stream)] : 0;
    for (int stream = STREAMS - 8; stream < STREAMS; stream++) begin
      int count;
      count = served.exists(code_of(1, stream)) ? served[code_of(1, stream)] : 0;
      share = total > 0 ? real'(count) / real'(total) : 0.0;
      $display("RESULT drr stream 0x%0h at line rate: %0d of %0d cells (%.3f)", code_of(1, stream), count, total, share);
      if (share < 0.125 - 0.03 || share > 0.125 + 0.03)
        error($sformatf("DRR share of stream 0x%0h at line rate is %.3f, expected 0.125", code_of(1, stream), share));
    end
    if (total < 1400)
      error($sformatf("only %0d cells left slice 1 at line rate", total));
    record_codes.delete();
    record_seqs.delete();
    drain_and_check();
  endtask

  // ---------------------------------------------------------------- random_ready
  task automatic test_random_ready();
    int percents[5] = '{15, 50, 85, 100, 35};
    watchdog_cycles = 16000;
    power_on();
    ready_mode = READY_RANDOM;
    for (int phase = 0; phase < 24; phase++) begin
      ready_percent = percents[phase % 5];
      for (int pick = 0; pick < 6; pick++) begin
        int code;
        code = code_of(int'(traffic_random.below(SLICES)), int'(traffic_random.below(STREAMS)));
        sender.set_backlog(code, sender.backlog[code] < 0 ? -1 : sender.backlog[code] + 1 + int'(traffic_random.below(40)));
      end
      step(250);
    end
    $display("random_ready: %0d cells delivered so far", board.delivered_total);
    drain_and_check();
  endtask

  // ---------------------------------------------------------------- bank_full
  task automatic test_bank_full();
    int slice;
    int healthy;
    real gbps;
    int queued;
    watchdog_cycles = 16000;
    slice = 3;
    healthy = code_of(slice, 8);
    power_on();
    wait_advertised(1);

    // Eight streams borrow up to the cap, then fault and use up what they hold
    for (int stream = 0; stream < 8; stream++)
      sender.set_backlog(code_of(slice, stream), -1);
    step(500);
    for (int stream = 0; stream < 8; stream++)
      send_event(code_of(slice, stream), FAULT);
    step(200);

    // Every other stream of the slice parks its reserve as faulted cells
    for (int stream = 9; stream < STREAMS; stream++)
      send_event(code_of(slice, stream), FAULT);
    step(STREAMS + 10);
    for (int stream = 9; stream < STREAMS; stream++)
      sender.set_backlog(code_of(slice, stream), RESERVE);
    step(300);
    queued = 0;
    for (int stream = 0; stream < STREAMS; stream++)
      if (stream != 8)
        queued += board.outstanding[code_of(slice, stream)];
    $display("bank_full: %0d faulted cells parked in slice %0d of %0d", queued, slice, CELLS);

    sender.set_backlog(healthy, -1);
    step(300);
    measure(1500, healthy, gbps);
    $display("RESULT bank_full_gbps %.1f (slice %0d, stated limit 256)", gbps, slice);
    if (gbps < 255.0)
      error($sformatf("healthy stream beside a full slice runs at %.1f Gb/s, below the stated 256", gbps));
    drain_and_check();
  endtask

  // ---------------------------------------------------------------- events
  // Send a cell and an event of one stream with the event offset cycles after the cell
  task automatic cell_and_event(int code, logic [1:0] kind, int offset);
    @(negedge clk);
    if (offset < 0) begin
      send_event(code, kind);
      step(-offset);
      sender.direct.push_back(code);
    end else begin
      sender.direct.push_back(code);
      if (offset > 0)
        step(offset);
      send_event(code, kind);
    end
  endtask

  task automatic events_empty(int code);
    send_event(code, FAULT);
    step(5);
    repeat (3) sender.direct.push_back(code);
    step(60);
    if (board.pending(code) != 3)
      error($sformatf("stream 0x%0h faulted while empty: %0d of 3 cells still queued", code, board.pending(code)));
    send_event(code, FAULT);
    step(20);
    send_event(code, RESUME);
    step(40);
    if (board.pending(code) != 0)
      error($sformatf("stream 0x%0h: cells still queued after RESUME", code));
    send_event(code, RESUME);
    step(5);
    send_event(code, FLUSH);
    step(5);
    repeat (2) sender.direct.push_back(code);
    step(40);
    if (board.pending(code) != 0)
      error($sformatf("stream 0x%0h: cells sent after a FLUSH of an empty stream did not leave", code));
  endtask

  task automatic events_one_cell(int code);
    logic [1:0] kinds[3] = '{FAULT, RESUME, FLUSH};
    longint left_before;
    foreach (kinds[kind_index]) begin
      for (int faulted_first = 0; faulted_first < 2; faulted_first++) begin
        for (int offset = -1; offset <= 2; offset++) begin
          wait_idle();
          if (faulted_first) begin
            send_event(code, FAULT);
            step(4);
          end
          left_before = board.delivered[code];
          cell_and_event(code, kinds[kind_index], offset);
          step(40);

          // Outcomes the interface fixes for an idle slice
          if (!faulted_first && kinds[kind_index] == FAULT && offset <= 0 && board.delivered[code] != left_before)
            error($sformatf("cell of stream 0x%0h left although FAULT came %0d cycles after it", code, offset));
          if (!faulted_first && kinds[kind_index] == FAULT && offset >= 1 && board.delivered[code] == left_before)
            error($sformatf("cell of stream 0x%0h dequeued before FAULT (offset %0d) did not leave", code, offset));
          if (!faulted_first && kinds[kind_index] != FAULT && offset != 1 && board.delivered[code] == left_before)
            error($sformatf("cell of stream 0x%0h did not leave (event %0d at offset %0d)", code, kinds[kind_index], offset));
          if (faulted_first && kinds[kind_index] == RESUME && board.delivered[code] == left_before)
            error($sformatf("cell of stream 0x%0h did not leave after RESUME at offset %0d", code, offset));
          if (faulted_first && kinds[kind_index] != RESUME && board.delivered[code] != left_before)
            error($sformatf("cell of faulted stream 0x%0h left (event %0d at offset %0d)", code, kinds[kind_index], offset));

          // A cell that sits in a faulted stream got no lent credit, so its sender holds one below the reserve
          if (sender.credits[code] != (board.outstanding[code] == 1 ? RESERVE - 1 : RESERVE))
            error($sformatf("stream 0x%0h holds %0d credits with %0d cells queued (event %0d at offset %0d, faulted %0d)",
                            code, sender.credits[code], board.outstanding[code], kinds[kind_index], offset, faulted_first));

          if (board.faulted[code])
            send_event(code, RESUME);
          step(30);
        end
      end
    end
  endtask

  // Many cells queued behind a stalled egress, then FAULT and FLUSH
  task automatic events_many(int code);
    ready_mode = READY_LOW;
    sender.set_backlog(code, 80);
    step(150);
    send_event(code, FAULT);
    step(10);
    ready_mode = READY_HIGH;
    step(60);
    $display("events: stream 0x%0h has %0d cells queued under FAULT", code, board.pending(code));
    if (board.pending(code) < 10)
      error($sformatf("stream 0x%0h: only %0d cells queued for the faulted FLUSH", code, board.pending(code)));
    send_event(code, FLUSH);
    step(80);
    send_event(code, RESUME);
    step(60);

    // FLUSH of an unfaulted stream while the egress is stalled
    ready_mode = READY_LOW;
    sender.set_backlog(code, 60);
    step(150);
    send_event(code, FLUSH);
    step(20);
    ready_mode = READY_HIGH;
    step(120);
    sender.set_backlog(code, 0);
    wait_stream(code);
  endtask

  // Events while a flush is draining
  task automatic events_flushing(int code);
    sender.set_backlog(code, -1);
    step(150);
    send_event(code, FAULT);
    step(80);
    $display("events: stream 0x%0h has %0d cells queued before the FLUSH", code, board.pending(code));
    send_event(code, FLUSH);
    step(1);
    send_event(code, FAULT);
    step(4);
    send_event(code, FLUSH);
    step(2);
    send_event(code, RESUME);
    step(2);
    send_event(code, FLUSH);
    step(3);
    send_event(code, FAULT);
    step(40);
    send_event(code, RESUME);
    step(40);
    sender.set_backlog(code, 0);
    wait_stream(code);
  endtask

  // One tenant's streams flushed while another stream of the slice is backlogged
  task automatic events_tenant_flush(int slice);
    int tenant[8];
    int other;
    int queued;
    longint start;
    other = code_of(slice, 30);
    foreach (tenant[index]) begin
      tenant[index] = code_of(slice, 20 + index);
      sender.set_backlog(tenant[index], -1);
    end
    ready_mode = READY_LOW;
    step(400);
    foreach (tenant[index])
      send_event(tenant[index], FAULT);
    step(20);
    ready_mode = READY_HIGH;
    foreach (tenant[index])
      sender.set_backlog(tenant[index], 0);
    step(60);
    queued = 0;
    foreach (tenant[index])
      queued += board.pending(tenant[index]);
    $display("events: tenant holds %0d queued cells", queued);
    if (queued < 200)
      error($sformatf("tenant flush set-up queued only %0d cells", queued));

    sender.set_backlog(other, -1);
    step(200);
    foreach (tenant[index])
      send_event(tenant[index], FLUSH);
    step(20);
    gap_code = other;
    gap_last = -1;
    gap_worst = 0;
    gap_cells = 0;
    start = cycle;
    step(queued);
    gap_code = -1;
    $display("RESULT flush_gap: stream 0x%0h got %0d cells in %0d cycles of flush drops, longest gap %0d cycles",
             other, gap_cells, cycle - start, gap_worst);
    // Drops and picks alternate, so the other stream gets every second cycle, and one more cycle
    // is allowed for a payload read that waits on a bank write
    if (gap_worst > 3)
      error($sformatf("stream 0x%0h waited %0d cycles between cells during a flush of its slice", other, gap_worst));
    if (real'(gap_cells) < 0.45 * real'(cycle - start))
      error($sformatf("stream 0x%0h got %0d cells in %0d cycles during the flush, below half the slice rate", other, gap_cells, cycle - start));
    sender.set_backlog(other, 0);
    foreach (tenant[index])
      send_event(tenant[index], RESUME);
    wait_stream(other, 400);
  endtask

  // FLUSH of a backlogged stream offset cycles after the first cell of one of its turns left, so
  // that the FLUSH keeps its place in the DRR round. Cells go on arriving for sending cycles after
  // it (with 0, one cell follows it), then the stream drains alone.
  task automatic flush_in_turn(int flushed, int fill, int offset, int sending, output int found, output int kept);
    int codes[$];
    longint start;
    int waited;
    int later;
    codes.push_back(flushed);
    turn_code = flushed;

    // fill and let the stream be served
    sender.set_backlog(flushed, -1);
    step(fill);
    start = turn_start;
    waited = 0;
    while (turn_start == start && waited < 100) begin
      step(1);
      waited++;
    end
    if (turn_start == start)
      error($sformatf("stream 0x%0h got no turn in 100 cycles", flushed));

    // FLUSH with cells still arriving
    step(offset);
    send_event(flushed, FLUSH);
    if (sending > 0) begin
      step(sending);
      sender.set_backlog(flushed, 0);
    end else begin
      sender.set_backlog(flushed, 0);
      sender.direct.push_back(flushed);
      wait_direct(100);
    end
    wait_stream(flushed, 600);

    // Of the cells the FLUSH found, only those already past the dequeue, the one served and the
    // one in the pick register leave, oldest first. Every cell sent from the FLUSH cycle on leaves
    // behind them, so once the stream is empty the tally is complete.
    found = board.tally_found[flushed];
    kept = board.tally_kept[flushed];
    later = board.tally_later[flushed];
    if (board.outstanding[flushed] != 0)
      error($sformatf("FLUSH of stream 0x%0h at offset %0d: %0d cells sent after it never left", flushed, offset, board.outstanding[flushed]));
    if (kept > LEAVE_AFTER_EVENT_MAX)
      error($sformatf("FLUSH of stream 0x%0h at offset %0d: %0d of the %0d cells it found still left", flushed, offset, kept, found));
    if (found - kept < 1)
      error($sformatf("FLUSH of stream 0x%0h at offset %0d dropped none of the %0d cells it found", flushed, offset, found));
    if (later < 1)
      error($sformatf("FLUSH of stream 0x%0h at offset %0d: no cell sent during the flush left", flushed, offset));

    // one credit back for each cell, whether it left or was dropped
    wait_credits(codes, RESERVE, $sformatf("after the FLUSH at offset %0d", offset));
    turn_code = -1;
  endtask

  // FLUSH in the pick phase of one stream, with a short fill and drain
  task automatic flush_in_pick(int flushed, ref int total_found, ref int total_dropped, ref int worst_kept);
    int found;
    int kept;
    for (int offset = 10; offset < 12; offset++) begin
      flush_in_turn(flushed, 40, offset, 0, found, kept);
      total_found += found;
      total_dropped += found - kept;
      if (kept > worst_kept)
        worst_kept = kept;
    end
  endtask

  // FLUSH of a backlogged stream in every cycle of its DRR round. Egress at half rate keeps the
  // slice backlogged, and the two streams after the flushed one have longer turns, so its next cell
  // waits in the pick register through most of the turn before its own. The sweep then meets the
  // FLUSH with the stream served, picked and not yet picked. Each offset counts from the first cell
  // of a turn at egress, so it keeps its place in the round.
  task automatic events_flush_pick(int slice);
    int flushed;
    int others[2];
    int quanta[3] = '{1, 2, 3};
    int found;
    int kept;
    int total_found;
    int total_dropped;
    int worst_kept;
    flushed = code_of(slice, 40);
    others[0] = code_of(slice, 41);
    others[1] = code_of(slice, 42);
    foreach (quanta[index])
      ring_write(slice, 8'(40 + index), 8'(quanta[index]));
    foreach (others[index])
      sender.set_backlog(others[index], -1);
    ready_mode = READY_HALF;
    total_found = 0;
    total_dropped = 0;
    worst_kept = 0;

    for (int offset = 0; offset < 24; offset++) begin
      flush_in_turn(flushed, 200, offset, 40, found, kept);
      total_found += found;
      total_dropped += found - kept;
      if (kept > worst_kept)
        worst_kept = kept;
    end
    $display("RESULT flush_pick: stream 0x%0h, 24 offsets, %0d cells found, %0d dropped, at most %0d left after a FLUSH",
             flushed, total_found, total_dropped, worst_kept);

    // The drop lane's pick exclusion is one bit per stream, so every other stream of the slice
    // meets a FLUSH in its pick phase too, at offsets 10 and 11 of the same round. Streams 41 and 42
    // follow each of them in the round as they follow stream 40, and 43 and 44 then take their place
    // for the last two.
    total_found = 0;
    total_dropped = 0;
    worst_kept = 0;
    for (int stream = 0; stream < STREAMS; stream++)
      if (stream < 40 || stream > 42)
        flush_in_pick(code_of(slice, stream), total_found, total_dropped, worst_kept);

    foreach (others[index])
      sender.set_backlog(others[index], 0);
    foreach (others[index])
      wait_stream(others[index], 400);
    foreach (quanta[index])
      ring_write(slice, 8'(40 + index), 8'h01);
    others[0] = code_of(slice, 43);
    others[1] = code_of(slice, 44);
    foreach (others[index]) begin
      ring_write(slice, 8'(43 + index), 8'(quanta[index + 1]));
      sender.set_backlog(others[index], -1);
    end
    for (int stream = 41; stream < 43; stream++)
      flush_in_pick(code_of(slice, stream), total_found, total_dropped, worst_kept);
    $display("RESULT flush_pick: %0d more streams, offsets 10 and 11, %0d cells found, %0d dropped, at most %0d left after a FLUSH",
             STREAMS - 1, total_found, total_dropped, worst_kept);

    foreach (others[index])
      sender.set_backlog(others[index], 0);
    foreach (others[index])
      wait_stream(others[index], 400);
    ready_mode = READY_HIGH;
    foreach (others[index])
      ring_write(slice, 8'(43 + index), 8'h01);

    // A cell number freed twice would be handed out twice once the free lists come round, so twice
    // the slice's cells pass through it and the scoreboard checks every one of them
    for (int stream = 40; stream < 44; stream++)
      sender.set_backlog(code_of(slice, stream), CELLS / 2);
    for (int stream = 40; stream < 44; stream++)
      wait_stream(code_of(slice, stream), 2 * CELLS + 400);
    for (int stream = 40; stream < 44; stream++)
      if (board.outstanding[code_of(slice, stream)] != 0)
        error($sformatf("stream 0x%0h: %0d cells still queued after the pass behind the FLUSH sweep",
                        code_of(slice, stream), board.outstanding[code_of(slice, stream)]));

    // A credit given twice would come back from the idle sender and be refused (status bit 4)
    ring_check(slice, STATUS_ADDRESS, status_expect[slice]);
  endtask

  // Most cells left behind a FAULT, with the egress stalled and one stream backed up
  task automatic events_worst_after_fault(int code);
    ready_mode = READY_LOW;
    sender.set_backlog(code, 70);
    step(150);
    send_event(code, FAULT);
    step(20);
    ready_mode = READY_HIGH;
    step(80);
    $display("events: worst count of cells leaving after an event so far %0d (bound %0d)", board.watch_worst, LEAVE_AFTER_EVENT_MAX);
    send_event(code, RESUME);
    sender.set_backlog(code, 0);
    wait_stream(code);
  endtask

  // A cell and a credit return of one stream in one cycle, with one credit held: the cell is
  // taken and the return refused
  task automatic events_cell_and_return(int code);
    send_event(code, FAULT);
    step(4);
    repeat (RESERVE - 1) sender.direct.push_back(code);
    step(RESERVE + 20);
    sender.direct.push_back(code);
    sender.forced_returns.push_back(code);
    step(20);
    if (board.outstanding[code] != RESERVE)
      error($sformatf("stream 0x%0h: %0d of %0d cells queued after a cell and a return met", code, board.outstanding[code], RESERVE));
    send_event(code, RESUME);
    wait_stream(code);
  endtask

  // Wait for the sender's timed launches to go out
  task automatic wait_direct(int limit);
    int waited;
    waited = 0;
    while (sender.direct.size() > 0 && waited < limit) begin
      step(8);
      waited += 8;
    end
    if (sender.direct.size() > 0)
      error($sformatf("%0d timed cells still waiting for credits", sender.direct.size()));
  endtask

  function automatic void expect_outstanding(int codes[$], int count, string when);
    int wrong;
    wrong = 0;
    foreach (codes[index]) begin
      if (board.outstanding[codes[index]] != count) begin
        wrong++;
        if (wrong <= 8)
          error($sformatf("stream 0x%0h has %0d cells queued %s, expected %0d", codes[index], board.outstanding[codes[index]], when, count));
      end
    end
  endfunction

  function automatic void expect_credits(int codes[$], int count, string when);
    int wrong;
    wrong = 0;
    foreach (codes[index]) begin
      if (sender.credits[codes[index]] != count) begin
        wrong++;
        if (wrong <= 8)
          error($sformatf("stream 0x%0h holds %0d credits %s, expected %0d", codes[index], sender.credits[codes[index]], when, count));
      end
    end
  endfunction

  // The credit port carries one credit a cycle for the whole block, so a credit for every stream
  // takes as many cycles as there are streams
  task automatic wait_credits(int codes[$], int count, string when);
    int waited;
    bit done;
    waited = 0;
    do begin
      step(16);
      waited += 16;
      done = 1;
      foreach (codes[index])
        if (sender.credits[codes[index]] != count)
          done = 0;
    end while (!done && waited < RESERVE * codes.size() + 400);
    expect_credits(codes, count, when);
  endtask

  // FAULT, FLUSH and RESUME on every stream of every slice, one stream number at a time across the
  // slices. Each stream starts at its reserve, so a credit return is refused, and every cell it sends
  // under FAULT gets no lent credit.
  task automatic events_every_stream();
    int codes[$];
    longint returned;
    for (int stream = 0; stream < STREAMS; stream++)
      for (int slice = 0; slice < SLICES; slice++)
        codes.push_back(code_of(slice, stream));

    // Faults and refused returns
    returned = sender.returned_total;
    foreach (codes[index]) begin
      send_event(codes[index], FAULT);
      sender.forced_returns.push_back(codes[index]);
    end
    step(codes.size() + 10);

    // Four cells each, held by the fault
    repeat (RESERVE)
      foreach (codes[index])
        sender.direct.push_back(codes[index]);
    wait_direct(RESERVE * codes.size() + 200);
    step(40);
    expect_outstanding(codes, RESERVE, "under FAULT");
    expect_credits(codes, 0, "after sending its reserve under FAULT");

    // With the reserve used up, one more cell on every stream is refused
    foreach (codes[index])
      sender.forced.push_back(codes[index]);
    step(codes.size() + 20);

    // FLUSH drops them all and gives the reserve back
    foreach (codes[index])
      send_event(codes[index], FLUSH);
    step(codes.size() + 100);
    expect_outstanding(codes, 0, "after FLUSH");
    wait_credits(codes, RESERVE, "after FLUSH of its faulted cells");

    // Four more cells, released one stream at a time by RESUME
    repeat (RESERVE)
      foreach (codes[index])
        sender.direct.push_back(codes[index]);
    wait_direct(RESERVE * codes.size() + 200);
    step(40);
    expect_outstanding(codes, RESERVE, "under FAULT after the FLUSH");
    for (int slice = 0; slice < SLICES; slice++)
      resume_slice(slice);
    wait_idle(2000);
    wait_credits(codes, RESERVE, "after RESUME");
    if (sender.returned_total != returned)
      error($sformatf("%0d credits above the reserve reached faulted streams", sender.returned_total - returned));
    check_status_all();
    clear_status_all();
  endtask

  // RESUME every stream of one slice, one a cycle, so that the slice serves all its streams alone at
  // line rate. With quantum 1 a resumed stream gets a turn within one round of the others.
  task automatic resume_slice(int slice);
    longint resumed[STREAMS];
    longint last[STREAMS];
    longint seen[STREAMS];
    longint start;
    longint worst_first;
    longint worst_gap;
    int code;
    int waited;
    bit busy;
    start = cycle + 1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      code = code_of(slice, stream);
      send_event(code, RESUME);
      resumed[stream] = start + stream;
      last[stream] = -1;
      seen[stream] = board.delivered[code];
    end
    worst_first = 0;
    worst_gap = 0;
    waited = 0;
    do begin
      step(1);
      waited++;
      busy = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        code = code_of(slice, stream);
        if (board.delivered[code] != seen[stream]) begin
          seen[stream] = board.delivered[code];
          if (last[stream] < 0) begin
            if (cycle - resumed[stream] > worst_first)
              worst_first = cycle - resumed[stream];
          end else if (cycle - last[stream] > worst_gap)
            worst_gap = cycle - last[stream];
          last[stream] = cycle;
        end
        if (board.outstanding[code] != 0)
          busy = 1;
      end
    end while (busy && waited < 2000);
    $display("RESULT resume slice %0d: first cell %0d cycles after RESUME, gap %0d cycles", slice, worst_first, worst_gap);
    if (busy)
      error($sformatf("slice %0d: cells still queued 2000 cycles after every stream was resumed", slice));
    if (worst_first > STREAMS + IDLE_LATENCY_MAX)
      error($sformatf("slice %0d: a resumed stream waited %0d cycles for its first cell", slice, worst_first));
    // Two cycles of slack cover a payload read that waits on a bank write
    if (worst_gap > STREAMS + 2)
      error($sformatf("slice %0d: %0d cycles between two cells of one stream, more than one DRR round", slice, worst_gap));
  endtask

  task automatic test_events();
    int slice;
    watchdog_cycles = 52000;
    slice = 1;
    power_on();
    wait_advertised(1);

    // rst_n in mid-traffic, while every stream holds credits
    for (int slice_index = 0; slice_index < SLICES; slice_index++)
      sender.set_backlog(code_of(slice_index, 2 * slice_index), -1);
    step(200);
    assert_rst_n();
    repeat (8) @(posedge clk);
    release_rst_n();
    sender.stop_all();
    wait_advertised(1);
    events_every_stream();
    events_empty(code_of(slice, 1));
    events_one_cell(code_of(slice, 2));
    events_many(code_of(slice, 3));
    events_flushing(code_of(slice, 4));
    events_worst_after_fault(code_of(slice, 6));
    events_tenant_flush(slice);
    events_flush_pick(slice);
    events_cell_and_return(code_of(slice, 7));

    // A bit raised after a clear must read back set. The clear is the last ring write before the
    // error, so a write that the slice applied again would wipe the bit.
    ring_write(slice, STATUS_ADDRESS, 8'hFF);
    send_event(code_of(slice, 0), RESERVED_EVENT);
    step(10);
    ring_check(slice, STATUS_ADDRESS, status_expect[slice]);
    if (status_expect[slice][RESERVED_BIT] !== 1'b1)
      error("the reserved event raised no status bit in the bench's mirror");
    drain_and_check();
    clear_status_all();
    check_status_all();
  endtask

  // ---------------------------------------------------------------- aba
  task automatic expect_order(int codes[], int unsigned seqs[], string what);
    bit same;
    same = record_codes.size() == codes.size();
    foreach (codes[index])
      if (same && (record_codes[index] != codes[index] || record_seqs[index] != seqs[index]))
        same = 0;
    if (!same) begin
      string seen;
      seen = "";
      foreach (record_codes[index])
        seen = {seen, $sformatf(" %0h:%0d", record_codes[index], record_seqs[index])};
      error($sformatf("%s: egress order%s", what, seen));
    end
    record_codes.delete();
    record_seqs.delete();
  endtask

  task automatic test_aba();
    int slice;
    int a;
    int b;
    int c;
    int unsigned first_a;
    int unsigned first_b;
    int unsigned first_c;
    watchdog_cycles = 14000;
    slice = 5;
    a = code_of(slice, 3);
    b = code_of(slice, 7);
    c = code_of(slice, 9);
    power_on();
    ring_write(slice, 8'd3, 8'd2);
    wait_advertised(1);
    record_slice = slice;
    record_on = 1;

    // A with quantum 2 and four cells, B with one cell, leave as a1 a2 b1 a3 a4
    send_event(a, FAULT);
    send_event(b, FAULT);
    step(4);
    first_a = sender.next_seq[a];
    first_b = sender.next_seq[b];
    repeat (4) sender.direct.push_back(a);
    sender.direct.push_back(b);
    step(30);
    send_event(a, RESUME);
    send_event(b, RESUME);
    step(40);
    expect_order('{a, a, b, a, a}, '{first_a, first_a + 1, first_b, first_a + 2, first_a + 3}, "A quantum 2, B one cell");

    // Both at quantum 1 alternate
    ring_write(slice, 8'd3, 8'd1);
    wait_idle();
    send_event(a, FAULT);
    send_event(b, FAULT);
    step(4);
    first_a = sender.next_seq[a];
    first_b = sender.next_seq[b];
    repeat (3) sender.direct.push_back(a);
    repeat (3) sender.direct.push_back(b);
    step(30);
    send_event(a, RESUME);
    send_event(b, RESUME);
    step(40);
    expect_order('{a, b, a, b, a, b}, '{first_a, first_b, first_a + 1, first_b + 1, first_a + 2, first_b + 2}, "A and B at quantum 1");

    // A one-cell stream gains a cell in the cycle it loses one, which one step of the gap sweep hits
    for (int gap = 0; gap <= 5; gap++) begin
      wait_idle();
      first_c = sender.next_seq[c];
      sender.direct.push_back(c);
      step(gap + 1);
      sender.direct.push_back(c);
      step(1);
      sender.direct.push_back(c);
      step(40);
      expect_order('{c, c, c}, '{first_c, first_c + 1, first_c + 2}, $sformatf("one-cell stream, second cell %0d cycles later", gap + 1));
    end

    // Back-to-back cells of one stream and an A, B, A return with a longer queue
    ring_write(slice, 8'd3, 8'd3);
    wait_idle();
    send_event(a, FAULT);
    step(2);
    first_a = sender.next_seq[a];
    first_b = sender.next_seq[b];
    repeat (4) sender.direct.push_back(a);
    step(10);
    send_event(a, RESUME);
    step(1);
    repeat (2) sender.direct.push_back(b);
    step(40);
    record_on = 0;
    if (board.pending(a) != 0 || board.pending(b) != 0)
      error("A, B, A with a queue: cells left behind");
    record_codes.delete();
    record_seqs.delete();

    // The drop lane takes the head of a stream served at the last edge from the word, and of one
    // served at the edge before from its copy. A FLUSH of one of two streams that DRR serves in turn
    // meets either case, depending on the cycle, so each slice gets three offsets.
    for (int slice_index = 0; slice_index < SLICES; slice_index++)
      for (int offset = 0; offset < 3; offset++)
        flush_while_served(code_of(slice_index, 20 + slice_index), code_of(slice_index, 22 + slice_index), offset);
    drain_and_check();
  endtask

  task automatic flush_while_served(int a, int b, int offset);
    sender.set_backlog(a, -1);
    sender.set_backlog(b, -1);
    step(100 + offset);
    send_event(a, FLUSH);
    step(20);
    sender.set_backlog(a, 0);
    sender.set_backlog(b, 0);
    wait_stream(a, 300);
    wait_stream(b, 300);
    if (board.outstanding[a] != 0 || board.outstanding[b] != 0)
      error($sformatf("streams 0x%0h and 0x%0h: cells left behind after a FLUSH while served", a, b));
  endtask

  // ---------------------------------------------------------------- credit_return
  task automatic test_credit_return();
    int slice;
    int bursting;
    int alone;
    int peak;
    int total;
    real gbps;
    watchdog_cycles = 14000;
    slice = 4;
    bursting = POOL / (CAP - RESERVE) + 1;
    alone = code_of(slice, bursting);
    power_on();
    wait_advertised(1);

    // Just enough streams to outgrow the pool (ten at 64 streams a slice) start one after another
    // with the egress stalled, so their lent credits reach the sender and their cells pile up until
    // the pool is dry. Every cell of the slice is then allocated, and the sender's credits and cells
    // add up to the 512 cells plus those that have left the queue and wait in the full egress
    // buffer and output FIFO.
    ready_mode = READY_LOW;
    peak = 0;
    for (int stream = 0; stream < bursting; stream++) begin
      sender.set_backlog(code_of(slice, stream), -1);
      step(60);
    end
    for (int round = 0; round < 10; round++) begin
      step(20);
      total = 0;
      for (int stream = 0; stream < STREAMS; stream++)
        total += sender.credits[code_of(slice, stream)] + board.outstanding[code_of(slice, stream)];
      if (total > peak)
        peak = total;
    end
    $display("credit_return: credits and cells of slice %0d add up to %0d with the pool dry", slice, peak);
    if (peak != CELLS + EGRESS_BUFFER_DEPTH + OUTPUT_FIFO_DEPTH)
      error($sformatf("credits and cells of slice %0d add up to %0d with the pool dry, expected %0d",
                      slice, peak, CELLS + EGRESS_BUFFER_DEPTH + OUTPUT_FIFO_DEPTH));
    ready_mode = READY_HIGH;

    // Lent credits go back once the streams are idle, and one stream alone must then reach line rate
    for (int stream = 0; stream < bursting; stream++)
      sender.set_backlog(code_of(slice, stream), 0);
    step(600);
    if (sender.excess() != 0)
      error($sformatf("%0d lent credits still held after the streams went idle", sender.excess()));
    sender.set_backlog(alone, -1);
    step(300);
    measure(1500, alone, gbps);
    $display("RESULT credit_return_gbps %.1f", gbps);
    if (gbps < 504.0)
      error($sformatf("the stream alone runs at %.1f Gb/s after the returns, below 504", gbps));
    drain_and_check();
  endtask

  // ---------------------------------------------------------------- late_sender
  task automatic test_late_sender();
    watchdog_cycles = 9000;
    power_on(ADVERTISE_DELAY);
    wait_advertised(1);
    if (sender.received_total != ADVERTISEMENT)
      error($sformatf("late sender received %0d credits, expected %0d", sender.received_total, ADVERTISEMENT));
    for (int slice = 0; slice < SLICES; slice++)
      sender.set_backlog(code_of(slice, 2 * slice + 1), 40);
    step(400);
    drain_and_check();
  endtask

  // ---------------------------------------------------------------- resets
  task automatic start_traffic();
    for (int slice = 0; slice < SLICES; slice++) begin
      sender.set_backlog(code_of(slice, 3 * slice), -1);
      sender.set_backlog(code_of(slice, 3 * slice + 2), -1);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 70;
  endtask

  // rst_n low for length cycles and a half. Six cells and six credit returns for slices 0 to 5 go
  // in one a cycle across the release, so that some meet the reset, some the two cycles after it
  // and some the block out of reset without credits.
  task automatic pulse_rst_n(int length, int stream);
    assert_rst_n();
    repeat (length - 3) @(posedge clk);
    @(negedge clk);
    for (int slice = 0; slice < 6; slice++) begin
      sender.forced.push_back(code_of(slice, stream));
      sender.forced_returns.push_back(code_of(slice, stream));
    end
    repeat (3) @(posedge clk);
    release_rst_n();
    repeat (8) @(negedge clk);

    // Credits held before the reset are gone, so a cell in any slice is refused before the advertisement
    for (int slice = 0; slice < SLICES; slice++)
      sender.forced.push_back(code_of(slice, stream + 1));
    repeat (SLICES + 2) @(negedge clk);
  endtask

  // ring_rst_n low from now for at least the minimum, released on a falling ring_clk edge
  task automatic pulse_ring_rst_n(int ring_cycles);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // One access in flight to slice 3, and a reset at offset clk cycles after slice 3 took it. The
  // handshake starts once byte 3 has arrived and needs two synchronizer round trips, about eight
  // ring_clk cycles in all, so the sweep runs for twelve. ring_rst_n acts on ring_clk edges only,
  // so its sweep steps one ring_clk cycle at a time.
  localparam int HANDSHAKE_CYCLES = 60;

  task automatic handshake_case(bit clk_side, int offset, ref logic [7:0] current);
    int first;
    int second;
    logic [7:0] value;
    logic [7:0] data;
    result_t result_first;
    result_t result_second;
    bit ok;
    value = 8'(offset * 5 + 2);
    if (value == current || value == 8'h01)
      value = value ^ 8'h40;
    @(posedge ring_clk);
    first = ring.post(3, WRITE, 8'd12, value);
    second = ring.post(3, WRITE, 8'd12, ~value);
    while (!(ring.current.id == first))
      @(posedge ring_clk);

    // Byte 0 is in the south-edge register now, and slices 0 to 3 take it one edge each
    repeat (4) @(posedge ring_clk);
    repeat (offset) @(posedge clk);
    if (clk_side) begin
      assert_rst_n();
      repeat (8) @(posedge clk);
      release_rst_n();
    end else begin
      @(negedge clk);
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
    ring.wait_result(first, result_first);
    ring.wait_result(second, result_second);
    repeat (4) @(posedge ring_clk);
    ring_read(3, 8'd12, data, ok);
    if (!ok) begin
      error($sformatf("ring hung after %s reset %0d cycles into a handshake", clk_side ? "rst_n" : "ring_rst_n", offset));
      return;
    end
    if (!result_first.lost && result_first.ack !== 1'b1)
      error($sformatf("handshake case %0d: the first write was refused", offset));
    if (clk_side) begin
      if (result_second.ack === 1'b1 ? data !== ~value : data !== 8'h01)
        error($sformatf("rst_n %0d cycles into a handshake: quantum reads 0x%02h (second write ack %b)", offset, data, result_second.ack));
    end else begin
      if (result_second.ack === 1'b1)
        error($sformatf("ring_rst_n case %0d: the write behind a busy handshake was accepted", offset));
      if (data !== current && data !== value)
        error($sformatf("ring_rst_n %0d cycles into a handshake: quantum reads 0x%02h, expected 0x%02h or 0x%02h", offset, data, current, value));
    end
    current = data;
    quantum_expect[3][12] = data;
  endtask

  // A write that reaches the ring node of a slice at the given ring_clk edge after rst_n rises. The
  // node has then seen rst_n high for one edge fewer, and needs two before it takes an access. A
  // frame posted at a rising ring_clk edge enters the south-edge register at the next one and reaches
  // the node of slice k after k + 1 more. rst_n rises just after a ring_clk edge.
  task automatic ring_after_rst_n(int slice, int arrival);
    int id;
    int lead;
    logic [7:0] value;
    result_t result;
    value = 8'(8'h40 + slice * 4 + arrival);
    while (!ring.idle())
      @(posedge ring_clk);
    assert_rst_n();
    repeat (3) @(posedge ring_clk);
    lead = slice + 2 - arrival;
    if (lead >= 0) begin
      id = ring.post(slice, WRITE, 8'd11, value);
      repeat (lead) @(posedge ring_clk);
      release_rst_n();
    end else begin
      release_rst_n();
      repeat (-lead) @(posedge ring_clk);
      id = ring.post(slice, WRITE, 8'd11, value);
    end
    ring.wait_result(id, result);
    if (result.lost)
      error($sformatf("ring write to slice %0d at edge %0d after rst_n was lost", slice, arrival));
    else if (arrival < 3 && result.ack !== 1'b0)
      error($sformatf("slice %0d took a ring write %0d ring_clk edges after rst_n rose", slice, arrival));
    else if (arrival >= 3 && result.ack !== 1'b1)
      error($sformatf("slice %0d refused a ring write %0d ring_clk edges after rst_n rose", slice, arrival));
    if (!result.lost && result.ack === 1'b1)
      mirror_write(slice, 8'd11, value);
    step(20);
  endtask

  task automatic test_resets();
    logic [7:0] current;
    result_t result;
    int lost_frame;
    int third_frame;
    watchdog_cycles = 40000;
    power_on();
    ring_write(2, 8'd5, 8'd9);
    start_traffic();
    wait_advertised(0);
    step(200);

    // rst_n alone at its minimum length in mid-traffic, with cells and returns around the release
    pulse_rst_n(8, 3);
    step(40);
    ring_check(2, 8'd5, 8'h01);
    check_status_all();
    clear_status_all();

    // A ring access while rst_n is low is refused
    assert_rst_n();
    ring.access(2, WRITE, 8'd7, 8'h55, result);
    if (result.lost || result.ack !== 1'b0)
      error("a ring write during rst_n was not refused");
    release_rst_n();
    step(40);
    ring_check(2, 8'd7, 8'h01);

    // ring_rst_n alone in mid-traffic leaves registers and cells alone
    ring_write(2, 8'd5, 8'd9);
    wait_advertised(0);
    step(100);
    pulse_ring_rst_n(4);
    step(60);
    ring_check(2, 8'd5, 8'd9);

    // A frame in the first cycle after ring_rst_n is lost and one in the third is taken
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    lost_frame = ring.post(3, WRITE, 8'd9, 8'h66);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.wait_result(lost_frame, result);
    if (!result.lost)
      error("a frame in the first ring_clk cycle after ring_rst_n came back");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    third_frame = ring.post(0, WRITE, 8'd10, 8'h67);
    ring.wait_result(third_frame, result);
    if (result.lost || result.ack !== 1'b1)
      error("a frame in the third ring_clk cycle after ring_rst_n was not taken");
    else
      quantum_expect[0][10] = 8'h67;
    ring_check(3, 8'd9, 8'h01);
    ring_check(0, 8'd10, 8'h67);

    // Both together, in either order of release
    assert_rst_n();
    ring_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    release_rst_n();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    step(30);
    ring_write(4, 8'd1, 8'h31);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    assert_rst_n();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    release_rst_n();
    step(30);
    ring_check(4, 8'd1, 8'h01);

    // Each reset in every cycle of a ring handshake
    sender.stop_all();
    ready_mode = READY_HIGH;
    current = 8'h01;
    for (int offset = 0; offset < HANDSHAKE_CYCLES; offset += 5)
      handshake_case(0, offset, current);
    for (int offset = 0; offset < HANDSHAKE_CYCLES; offset++)
      handshake_case(1, offset, current);

    // Ring frames reaching a slice at the second and third ring_clk edge after rst_n rises
    for (int slice = 0; slice < SLICES; slice++)
      for (int arrival = 2; arrival <= 3; arrival++)
        ring_after_rst_n(slice, arrival);
    ring_check(SLICES - 1, 8'd11, quantum_expect[SLICES - 1][11]);

    // Traffic again after a full advertisement
    clear_status_all();
    start_traffic();
    wait_advertised(0);
    step(300);
    drain_and_check();
  endtask

  // ---------------------------------------------------------------- ring
  task automatic test_ring();
    int ids[$];
    int targets[$];
    int addresses[$];
    int previous[SLICES];
    result_t result;
    int dry;
    int unknown;
    watchdog_cycles = 40000;
    power_on();

    // Read-only and reset values
    ring_check_all(STREAMS_ADDRESS);
    ring_check_all(STATUS_ADDRESS);
    ring_check_all(8'h00);
    ring_check_all(8'(STREAMS - 1));

    // Every quantum of every slice. Frames to one slice are eight frames apart, so each handshake has
    // ended before the next frame for its slice arrives.
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        targets.push_back(slice);
        addresses.push_back(stream);
      end
    end
    foreach (targets[index])
      ids.push_back(ring.post(targets[index] < 0 ? 15 : targets[index], targets[index] < 0 ? COLLECT : WRITE,
                              8'(addresses[index]), 8'(addresses[index] * 7 + targets[index] * 3 + 2)));
    foreach (targets[index]) begin
      ring.wait_result(ids[index], result);
      if (targets[index] < 0)
        continue;
      if (result.lost || result.ack !== 1'b1)
        error($sformatf("write of quantum %0d in slice %0d refused", addresses[index], targets[index]));
      else
        quantum_expect[targets[index]][addresses[index]] = 8'(addresses[index] * 7 + targets[index] * 3 + 2);
    end
    ids.delete();

    // Read them back, each read frame carrying the data of the previous read of its slice
    foreach (targets[index])
      ids.push_back(ring.post(targets[index] < 0 ? 15 : targets[index], targets[index] < 0 ? COLLECT : READ,
                              8'(addresses[index]), 8'h00));
    for (int slice = 0; slice < SLICES; slice++) begin
      previous[slice] = -1;
      ids.push_back(ring.post(slice, COLLECT, 8'h00, 8'h00));
      targets.push_back(slice);
      addresses.push_back(-1);
    end
    foreach (targets[index]) begin
      int slice;
      slice = targets[index];
      ring.wait_result(ids[index], result);
      if (slice < 0)
        continue;
      if (addresses[index] >= 0 && (result.lost || result.ack !== 1'b1))
        error($sformatf("read of quantum %0d in slice %0d refused", addresses[index], slice));
      if (previous[slice] >= 0) begin
        if (result.rvalid !== 1'b1)
          error($sformatf("read of quantum %0d in slice %0d: no data in the next frame", previous[slice], slice));
        else if (result.data !== quantum_expect[slice][previous[slice]])
          error($sformatf("quantum %0d of slice %0d reads 0x%02h, expected 0x%02h", previous[slice], slice, result.data, quantum_expect[slice][previous[slice]]));
      end else if (result.rvalid === 1'b1)
        error($sformatf("slice %0d returned data before any read", slice));
      previous[slice] = addresses[index];
    end
    ids.delete();

    // Read data is returned once
    ring_check(5, 8'd7, quantum_expect[5][7]);
    ring.access(5, COLLECT, 8'h00, 8'h00, result);
    if (result.rvalid !== 1'b0)
      error("read data returned twice");

    // Any command collects waiting data, a write included
    ring.access(6, READ, 8'd9, 8'h00, result);
    repeat (10) @(posedge ring_clk);
    ring.access(6, WRITE, 8'd9, 8'h3C, result);
    if (result.rvalid !== 1'b1 || result.data !== quantum_expect[6][9])
      error("a write frame did not carry the waiting read data");
    if (result.ack !== 1'b1)
      error("a write after a completed read was refused");
    else
      quantum_expect[6][9] = 8'h3C;
    ring_check(6, 8'd9, 8'h3C);

    // Full 8-bit range of a quantum
    ring_write(1, 8'd0, 8'hFF);
    ring_check(1, 8'd0, 8'hFF);
    ring_write(1, 8'd0, 8'h00);
    ring_check(1, 8'd0, 8'h00);

    // Other addresses and the read-only STREAMS register
    ring_write(2, 8'h81, 8'h12);
    ring_check(2, 8'h81, 8'(STREAMS));
    ring_write(2, 8'hFF, 8'h5A);
    ring_check(2, 8'hFF, 8'h00);
    ring_write(2, 8'h82, 8'h5A);
    ring_check(2, 8'h82, 8'h00);
    if (STREAMS < 128) begin
      ring_write(2, 8'(STREAMS), 8'h5A);
      ring_check(2, 8'(STREAMS), 8'h00);
      ring_check(2, 8'h7F, 8'h00);
    end

    // A second access right behind the first is refused and does nothing
    ids.push_back(ring.post(4, WRITE, 8'd20, 8'h44));
    ids.push_back(ring.post(4, WRITE, 8'd20, 8'h45));
    ring.wait_result(ids[0], result);
    if (result.ack !== 1'b1)
      error("first of two back-to-back writes refused");
    else
      quantum_expect[4][20] = 8'h44;
    ring.wait_result(ids[1], result);
    if (result.ack !== 1'b0)
      error("a write to a slice with an access in progress was accepted");
    ids.delete();
    ring_check(4, 8'd20, 8'h44);

    // Reserved command, collect frames and hop counts 8 to 15 change nothing
    ring.access(4, RESERVED_COMMAND, 8'd20, 8'h99, result);
    ring.access(4, COLLECT, 8'd20, 8'h99, result);
    for (int hop = 8; hop < 16; hop++)
      ring.access(hop, WRITE, 8'd20, 8'h98, result);
    ring_check(4, 8'd20, 8'h44);

    // The addressed slice sets ack and rvalid whatever they were on the way in
    ids.push_back(ring.post(4, COLLECT, 8'd0, 8'h00, 4, 2'b11, 8'hA7));
    ring.wait_result(ids[0], result);
    if (result.ack !== 1'b0 || result.rvalid !== 1'b0)
      error("ack and rvalid set on the way in were not cleared by the addressed slice");
    ids.delete();

    // A frame cut short by the next one is taken and then dropped
    ids.push_back(ring.post(4, WRITE, 8'd21, 8'h77, 3));
    ids.push_back(ring.post(5, COLLECT, 8'd0, 8'h00));
    ring.wait_result(ids[0], result);
    if (result.ack !== 1'b1)
      error("a cut frame was not acknowledged");
    ring.wait_result(ids[1], result);
    ids.delete();
    repeat (10) @(posedge ring_clk);
    ring_check(4, 8'd21, quantum_expect[4][21]);

    // Every stream alone in its slice with the quantum written above, two cells held by a FAULT and
    // released by RESUME. A turn longer than the queue ends when the stream empties.
    wait_advertised(0);
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++)
        send_event(code_of(slice, stream), FAULT);
      step(2);
      repeat (2)
        for (int slice = 0; slice < SLICES; slice++)
          sender.direct.push_back(code_of(slice, stream));
      step(2 * SLICES + 16);
      for (int slice = 0; slice < SLICES; slice++)
        send_event(code_of(slice, stream), RESUME);
      step(SLICES);
    end
    wait_idle(400);

    // Status bits
    dry = code_of(2, 40);
    send_event(dry, FAULT);
    step(4);
    repeat (RESERVE) sender.direct.push_back(dry);
    step(40);
    sender.forced.push_back(dry);
    send_event(code_of(3, 1), RESERVED_EVENT);
    sender.forced_returns.push_back(code_of(5, 6));
    if (STREAMS < (1 << SW)) begin
      unknown = code_of(7, STREAMS);
      sender.forced.push_back(unknown);
      step(1);
      sender.forced_returns.push_back(unknown);
      send_event(unknown, FAULT);
    end else
      $display("ring: no unknown stream exists at STREAMS = %0d, status bit 1 not exercised", STREAMS);
    step(40);
    check_status_all();

    // Write 1 to clear, one bit at a time
    ring_write(2, STATUS_ADDRESS, 8'h02);
    ring_check(2, STATUS_ADDRESS, status_expect[2]);
    ring_write(2, STATUS_ADDRESS, 8'h01);
    ring_check(2, STATUS_ADDRESS, status_expect[2]);
    clear_status_all();
    check_status_all();

    // The stream that ran dry still delivers its cells
    send_event(dry, RESUME);
    drain_and_check();
    if (ring.errors == 0 && ring.idle() == 0)
      error("ring frames left in flight");
  endtask

  // ---------------------------------------------------------------- random
  task automatic test_random();
    int streams[$];
    int ready_choices[4] = '{30, 60, 90, 100};
    int code;
    int slice;
    int stream;
    int choice;
    logic [7:0] value;
    watchdog_cycles = 20000;
    traffic_random = new(seed);
    ready_random = new(seed + 1000);
    power_on();
    for (int index = 0; index < 40; index++)
      streams.push_back(code_of(int'(traffic_random.below(SLICES)), int'(traffic_random.below(STREAMS))));
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    for (int tick = 0; tick < 220; tick++) begin
      code = streams[traffic_random.below(streams.size())];
      choice = int'(traffic_random.below(100));
      if (choice < 45)
        sender.set_backlog(code, sender.backlog[code] < 0 ? -1 : sender.backlog[code] + 1 + int'(traffic_random.below(30)));
      else if (choice < 55)
        sender.set_backlog(code, -1);
      else if (choice < 65)
        sender.set_backlog(code, 0);
      else if (choice < 73)
        send_event(code, FAULT);
      else if (choice < 85)
        send_event(code, RESUME);
      else if (choice < 93)
        send_event(code, FLUSH);
      else if (choice < 95)
        send_event(code, RESERVED_EVENT);
      else
        ready_percent = ready_choices[traffic_random.below(4)];
      if (tick % 40 == 20) begin
        slice = int'(traffic_random.below(SLICES));
        stream = int'(traffic_random.below(STREAMS));
        value = 8'(1 + traffic_random.below(12));
        ring_write(slice, 8'(stream), value);
      end
      step(30);
    end
    for (int slice_index = 0; slice_index < SLICES; slice_index++)
      ring_check(slice_index, 8'(slice_index * 3), quantum_expect[slice_index][slice_index * 3]);
    drain_and_check();
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    watchdog_cycles = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "single_stream": test_single_stream();
      "drr_share": test_drr_share();
      "random_ready": test_random_ready();
      "bank_full": test_bank_full();
      "events": test_events();
      "aba": test_aba();
      "credit_return": test_credit_return();
      "late_sender": test_late_sender();
      "resets": test_resets();
      "ring": test_ring();
      "random": test_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done in %0d cycles", test_name, cycle);
    finish_run();
  end

endmodule
