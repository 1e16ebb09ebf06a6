// Control ring driver and monitor

module voq_ring_driver
  import voq_ref_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_sof,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_sof
);

  timeunit 1ns;
  timeprecision 1ps;

  frame_t outgoing[$];
  frame_t flight[$];
  result_t results[int];
  int next_id;
  longint cycle;
  int errors;

  // What was driven in each recent cycle, for the idle byte check
  localparam int HISTORY = 64;
  logic [7:0] driven_data[HISTORY];
  bit driven_idle[HISTORY];
  longint last_reset_cycle;

  frame_t current;
  int current_byte;
  logic [7:0] idle_byte;

  // Frame being collected at the output
  logic [7:0] seen[4];
  int seen_length;
  longint seen_start;
  int low_edges;
  int high_edges;
  bit released;

  initial begin
    next_id = 1;
    cycle = 0;
    errors = 0;
    current_byte = 4;
    current.length = 0;
    idle_byte = 8'h5A;
    seen_length = 0;
    seen_start = 0;
    last_reset_cycle = 0;
    low_edges = 0;
    high_edges = 0;
    released = 0;
    ring_in_data = 8'h00;
    ring_in_sof = 1'b0;
    for (int index = 0; index < HISTORY; index++) begin
      driven_data[index] = 8'h00;
      driven_idle[index] = 0;
    end
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR ring: %s", text);
  endfunction

  function automatic logic [7:0] head_byte(logic [1:0] command, int hop, logic [1:0] flags);
    return {command, flags, 4'(hop)};
  endfunction

  // Queue a frame, cut short by a length below 4
  function automatic int post(int hop, logic [1:0] command, logic [7:0] address, logic [7:0] data,
                              int length = 4, logic [1:0] flags = 2'b00, logic [7:0] filler = 8'h00);
    frame_t frame;
    frame.id = next_id;
    next_id++;
    frame.bytes[0] = head_byte(command, hop, flags);
    frame.bytes[1] = address;
    frame.bytes[2] = data;
    frame.bytes[3] = filler;
    frame.length = length;
    frame.start = 0;
    outgoing.push_back(frame);
    return frame.id;
  endfunction

  task automatic wait_result(int id, output result_t result);
    while (!results.exists(id))
      @(posedge ring_clk);
    result = results[id];
    results.delete(id);
  endtask

  task automatic access(int hop, logic [1:0] command, logic [7:0] address, logic [7:0] data, output result_t result);
    int id;
    id = post(hop, command, address, data);
    wait_result(id, result);
  endtask

  function automatic bit idle();
    return outgoing.size() == 0 && flight.size() == 0 && current_byte >= current.length;
  endfunction

  // Transmit on the falling edge for the block to sample on the rising one
  always @(negedge ring_clk) begin
    int slot;
    slot = int'(cycle % HISTORY);
    if (current_byte < current.length) begin
      ring_in_sof <= 1'b0;
      ring_in_data <= current.bytes[current_byte];
      driven_data[slot] = current.bytes[current_byte];
      driven_idle[slot] = 0;
      current_byte++;
    end else if (outgoing.size() > 0) begin
      current = outgoing.pop_front();
      current.start = cycle;
      flight.push_back(current);
      ring_in_sof <= 1'b1;
      ring_in_data <= current.bytes[0];
      driven_data[slot] = current.bytes[0];
      driven_idle[slot] = 0;
      current_byte = 1;
    end else begin
      idle_byte = {idle_byte[6:0], idle_byte[7] ^ idle_byte[5] ^ idle_byte[4] ^ idle_byte[3]};
      ring_in_sof <= 1'b0;
      ring_in_data <= idle_byte;
      driven_data[slot] = idle_byte;
      driven_idle[slot] = 1;
    end
  end

  function automatic void close_frame();
    frame_t frame;
    result_t result;
    int found;
    found = -1;
    foreach (flight[index])
      if (flight[index].start + RING_LATENCY == seen_start)
        found = index;
    if (found < 0) begin
      error($sformatf("ring cycle %0d: a frame left the ring that was not sent %0d cycles earlier", seen_start, RING_LATENCY));
      return;
    end
    frame = flight[found];
    flight.delete(found);

    // A ring reset while the frame was inside the ring loses some of its bytes
    if (last_reset_cycle >= frame.start) begin
      result.lost = 1;
      result.ack = 1'b0;
      result.rvalid = 1'b0;
      result.data = 8'h00;
      results[frame.id] = result;
      return;
    end
    result.lost = 0;
    result.ack = seen[0][5];
    result.rvalid = seen[0][4];
    result.data = seen[3];
    if (seen_length != frame.length)
      error($sformatf("ring cycle %0d: frame %0d left with %0d bytes, sent with %0d", seen_start, frame.id, seen_length, frame.length));
    if (seen[0][7:6] != frame.bytes[0][7:6])
      error($sformatf("ring cycle %0d: frame %0d command changed", seen_start, frame.id));
    if (seen[0][3:0] != 4'(frame.bytes[0][3:0] - 4'd8))
      error($sformatf("ring cycle %0d: frame %0d hop count %0d, expected %0d", seen_start, frame.id, seen[0][3:0], 4'(frame.bytes[0][3:0] - 4'd8)));
    if (seen_length > 1 && seen[1] != frame.bytes[1])
      error($sformatf("ring cycle %0d: frame %0d address byte changed", seen_start, frame.id));
    if (seen_length > 2 && seen[2] != frame.bytes[2])
      error($sformatf("ring cycle %0d: frame %0d data byte changed", seen_start, frame.id));
    if (frame.bytes[0][3:0] >= 8) begin
      if (seen[0][5:4] != frame.bytes[0][5:4] || (seen_length > 3 && seen[3] != frame.bytes[3]))
        error($sformatf("ring cycle %0d: frame %0d addressed no slice but was changed", seen_start, frame.id));
    end else begin
      if (seen_length > 3 && !seen[0][4] && seen[3] != frame.bytes[3])
        error($sformatf("ring cycle %0d: frame %0d has rvalid 0 but byte 3 changed", seen_start, frame.id));
      if ((frame.bytes[0][7:6] == COLLECT || frame.bytes[0][7:6] == RESERVED_COMMAND) && seen[0][5])
        error($sformatf("ring cycle %0d: frame %0d without an access came back with ack 1", seen_start, frame.id));
    end
    results[frame.id] = result;
  endfunction

  // Monitor on the rising edge
  always @(posedge ring_clk) begin
    int slot;
    longint now;
    result_t result;
    now = cycle;
    cycle <= cycle + 1;

    if (!ring_rst_n) begin
      low_edges++;
      high_edges = 0;
      last_reset_cycle = now;
    end else if (high_edges < 1000) begin
      high_edges++;
      released = 1;
    end

    // Ring output quiet in reset and for two cycles after
    if ((!ring_rst_n && low_edges >= (released ? 2 : 3)) || (ring_rst_n && high_edges <= RING_RESET_HOLD && low_edges >= 2)) begin
      if (ring_out_sof !== 1'b0 || ring_out_data !== 8'h00)
        error($sformatf("ring cycle %0d: ring_out is not idle in or just after ring_rst_n", now));
    end
    if (ring_rst_n && high_edges > RING_RESET_HOLD)
      low_edges = 0;

    // Idle bytes pass unchanged
    slot = int'((now - RING_LATENCY) % HISTORY);
    if (now >= RING_LATENCY + 1 && now - RING_LATENCY > last_reset_cycle + RING_RESET_HOLD + 1 && driven_idle[slot]) begin
      if (ring_out_sof !== 1'b0 || ring_out_data !== driven_data[slot])
        error($sformatf("ring cycle %0d: idle byte 0x%02h came out as 0x%02h (sof %b)", now, driven_data[slot], ring_out_data, ring_out_sof));
    end

    // Frames, read only once the ring has been out of reset for its hold time, since its
    // registers hold anything (a random start in gate-level runs) until reset acts
    if (!(ring_rst_n && released && high_edges > RING_RESET_HOLD)) begin
      seen_length = 0;
    end else if (ring_out_sof === 1'b1) begin
      if (seen_length > 0)
        close_frame();
      seen[0] = ring_out_data;
      seen_length = 1;
      seen_start = now;
    end else if (seen_length > 0 && seen_length < 4) begin
      seen[seen_length] = ring_out_data;
      seen_length++;
    end
    if (seen_length == 4) begin
      close_frame();
      seen_length = 0;
    end

    // Frames that did not come back in time were lost, which only a ring reset may cause
    while (flight.size() > 0 && flight[0].start + RING_LATENCY + 4 < now) begin
      frame_t frame;
      frame = flight.pop_front();
      result.lost = 1;
      result.ack = 1'b0;
      result.rvalid = 1'b0;
      result.data = 8'h00;
      results[frame.id] = result;
      if (frame.start > last_reset_cycle + RING_RESET_HOLD)
        error($sformatf("ring cycle %0d: frame %0d sent in ring cycle %0d never came back", now, frame.id, frame.start));
    end
  end

endmodule
