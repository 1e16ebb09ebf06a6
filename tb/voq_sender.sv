// Sender model: per-stream credits, cell launch and the credit return rule

module voq_sender
  import voq_ref_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           crd_valid,
  input  logic [GSW-1:0] crd_stream,
  output logic           in_valid,
  output logic [GSW-1:0] in_stream,
  output logic [63:0]    in_desc,
  output logic [511:0]   in_data,
  output logic           crd_ret_valid,
  output logic [GSW-1:0] crd_ret_stream
);

  timeunit 1ns;
  timeprecision 1ps;

  int credits[CODES];
  int backlog[CODES];
  int unsigned next_seq[CODES];
  int unsigned next_refused;
  longint received_total;
  longint returned_total;
  longint launched_total;
  int errors;

  // Streams with a backlog (-1 for endless), served round-robin
  int active[$];
  int active_next;

  // Exactly timed launches go ahead of the backlog. Forced launches and forced credit returns
  // need no credit and go out even in reset.
  int direct[$];
  int forced[$];
  int forced_returns[$];
  int returns[$];
  bit hold;
  bit return_forced;
  bit returns_on;
  bit in_reset;

  initial begin
    for (int code = 0; code < CODES; code++) begin
      credits[code] = 0;
      backlog[code] = 0;
      next_seq[code] = 1;
    end
    next_refused = 1;
    received_total = 0;
    returned_total = 0;
    launched_total = 0;
    errors = 0;
    active_next = 0;
    hold = 0;
    returns_on = 1;
    return_forced = 0;
    in_reset = 1;
    in_valid = 1'b0;
    in_stream = '0;
    in_desc = '0;
    in_data = '0;
    crd_ret_valid = 1'b0;
    crd_ret_stream = '0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR sender: %s", text);
  endfunction

  // Test controls
  function automatic void set_backlog(int code, int cells);
    backlog[code] = cells;
    if (cells != 0) begin
      if (!(code inside {active}))
        active.push_back(code);
    end else
      returns.push_back(code);
  endfunction

  function automatic void stop_all();
    foreach (active[index]) begin
      backlog[active[index]] = 0;
      returns.push_back(active[index]);
    end
    active.delete();
    direct.delete();
  endfunction

  function automatic void clear();
    for (int code = 0; code < CODES; code++)
      credits[code] = 0;
    received_total = 0;
    direct.delete();
    returns.delete();
  endfunction

  function automatic bit waiting(int code);
    return backlog[code] != 0 || (code inside {direct});
  endfunction

  function automatic int excess();
    int total = 0;
    for (int code = 0; code < CODES; code++)
      if (credits[code] > RESERVE && !waiting(code))
        total += credits[code] - RESERVE;
    return total;
  endfunction

  function automatic void launch(int code, int unsigned seq);
    in_valid <= 1'b1;
    in_stream <= GSW'(code);
    in_desc <= cell_desc(code, seq);
    in_data <= cell_data(code, seq);
    launched_total++;
  endfunction

  function automatic bit pick_backlog();
    int count;
    int code;
    int index;
    count = active.size();
    for (int step = 0; step < count; step++) begin
      index = (active_next + step) % count;
      code = active[index];
      if (backlog[code] != 0 && credits[code] > 0) begin
        credits[code]--;
        if (backlog[code] > 0) begin
          backlog[code]--;
          if (backlog[code] == 0)
            returns.push_back(code);
        end
        launch(code, next_seq[code]);
        next_seq[code]++;
        active_next = index + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void give_back();
    int code;
    return_forced <= 1'b0;
    if (forced_returns.size() > 0) begin
      code = forced_returns.pop_front();
      crd_ret_valid <= 1'b1;
      crd_ret_stream <= GSW'(code);
      return_forced <= 1'b1;
      return;
    end
    if (!returns_on || in_reset)
      return;
    while (returns.size() > 0) begin
      code = returns.pop_front();
      if (credits[code] > RESERVE && !waiting(code)) begin
        credits[code]--;
        returned_total++;
        crd_ret_valid <= 1'b1;
        crd_ret_stream <= GSW'(code);
        if (credits[code] > RESERVE)
          returns.push_back(code);
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    int code;
    in_valid <= 1'b0;
    crd_ret_valid <= 1'b0;

    if (!rst_n) begin
      if (!in_reset)
        clear();
      in_reset = 1;
    end else begin
      in_reset = 0;
      if (crd_valid) begin
        code = int'(crd_stream);
        credits[code]++;
        received_total++;
        if (credits[code] > CAP)
          error($sformatf("stream 0x%0h holds %0d credits, above the cap of %0d", code, credits[code], CAP));
        if (credits[code] > RESERVE && !waiting(code))
          returns.push_back(code);
      end
    end

    if (forced.size() > 0) begin
      code = forced.pop_front();
      launch(code, REFUSED_SEQ | next_refused);
      next_refused++;
    end else if (!in_reset && direct.size() > 0) begin
      code = direct[0];
      if (credits[code] > 0) begin
        void'(direct.pop_front());
        credits[code]--;
        launch(code, next_seq[code]);
        next_seq[code]++;
        if (credits[code] > RESERVE && !waiting(code))
          returns.push_back(code);
      end
    end else if (!in_reset && !hold) begin
      void'(pick_backlog());
    end

    give_back();
  end

endmodule
