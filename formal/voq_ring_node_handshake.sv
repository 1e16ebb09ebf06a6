// Formal harness for the clk side of the ring node's req/ack handshake

module voq_ring_node_handshake #(
  parameter int RING_HALF_MIN = 5,
  parameter int RING_HALF_MAX = 5
) (
  input logic       step,
  input logic       clk,
  input logic       ring_clk,
  input logic       rst_n,
  input logic       ring_rst_n,
  input logic [7:0] ring_in_data,
  input logic       ring_in_sof,
  input logic [7:0] reg_rdata
);

  // design
  // test_mode is held at 0, as in functional operation, so both reset synchronizers are in use.
  logic       clk_rst_n;
  logic [7:0] ring_out_data;
  logic       ring_out_sof;
  logic       reg_valid;
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;

  voq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (clk_rst_n)
  );

  voq_ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data),
    .ring_out_sof  (ring_out_sof),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  logic       ack;
  logic       blocked;
  logic [7:0] rdata_hold;
  logic       read_done;

  assign ack        = u_node.ack;
  assign blocked    = u_node.blocked;
  assign rdata_hold = u_node.rdata_hold;
  assign read_done  = u_node.complete && !u_node.cmd_write;

  // solver step history
  // The flops below are clocked by step, which the run script replaces with the solver's own step,
  // because the SystemVerilog reader does not take $global_clock.
  logic       first_step = 1'b1;
  logic       clk_last;
  logic       ring_clk_last;
  logic [3:0] ring_level_steps;
  logic [7:0] reg_rdata_last;
  logic       rdata_may_change;

  always_ff @(posedge step) begin
    first_step       <= 1'b0;
    clk_last         <= clk;
    ring_clk_last    <= ring_clk;
    reg_rdata_last   <= reg_rdata;
    rdata_may_change <= reg_valid || !clk_rst_n;
    if (!first_step) begin
      ring_level_steps <= (ring_clk != ring_clk_last) ? 4'd1 : ring_level_steps + 4'd1;
    end
  end

  // environment
  always_comb begin
    // Both resets start asserted, as at power-up.
    if (first_step) begin
      assume (!rst_n && !ring_rst_n);
    end

    // clk is the fastest clock, so one step is half its period.
    if (!first_step) begin
      assume (clk != clk_last);
    end

    // ring_clk is asynchronous, so it may start in any phase. At 5.0 ns against 1.0 ns each of its
    // levels lasts five steps (RING_HALF_MIN and RING_HALF_MAX can widen that to let it drift).
    assume (ring_level_steps >= 4'd1 && ring_level_steps <= 4'(RING_HALF_MAX));
    if (!first_step && ring_clk != ring_clk_last) begin
      assume (ring_level_steps >= 4'(RING_HALF_MIN));
    end
    if (!first_step && ring_clk == ring_clk_last) begin
      assume (ring_level_steps < 4'(RING_HALF_MAX));
    end

    // The slice registers reg_rdata at the clk edge after reg_valid and clear it in reset.
    if (!first_step && reg_rdata != reg_rdata_last) begin
      assume (clk && !clk_last && rdata_may_change);
    end
  end

  // clk-side view of each access
  // The sample cycle is rebuilt from reg_valid here, not taken from the node, so that a fault in the
  // node's own sample flop cannot hide from the checks.
  logic       reset_seen = 1'b0;
  logic       sample_cycle;
  logic       issued;
  logic       read_sampled;
  logic [7:0] read_value;
  logic       ack_last;
  logic [7:0] rdata_hold_last;
  logic [1:0] reads_acked = 2'd0;

  always_ff @(posedge clk) begin
    ack_last        <= ack;
    rdata_hold_last <= rdata_hold;

    if (!clk_rst_n) begin
      reset_seen   <= 1'b1;
      sample_cycle <= 1'b0;
      issued       <= 1'b0;
      read_sampled <= 1'b0;
    end else begin
      sample_cycle <= reg_valid;

      if (reg_valid) begin
        issued <= 1'b1;
      end else if (ack) begin
        issued <= 1'b0;
      end

      if (reg_valid) begin
        read_sampled <= 1'b0;
      end else if (sample_cycle && !reg_write) begin
        read_sampled <= 1'b1;
      end else if (ack) begin
        read_sampled <= 1'b0;
      end

      if (sample_cycle && !reg_write) begin
        read_value <= reg_rdata;
      end
    end

    if (reset_seen && ack && !ack_last && !reg_write && reads_acked != 2'd3) begin
      reads_acked <= reads_acked + 2'd1;
    end
  end

  // handshake rules
  always @(posedge clk) begin
    if (reset_seen) begin
      if (ack && ack_last) begin
        rdata_stable: assert (rdata_hold == rdata_hold_last);
      end

      if (ack && !ack_last && !reg_write) begin
        rdata_loaded: assert (read_sampled && rdata_hold == read_value);
      end

      if (ack && !ack_last) begin
        ack_after_issue: assert (issued);
      end

      // No new access can be issued while ack is high.
      if (ack) begin
        ack_blocked: assert (blocked);
      end
    end
  end

  // ring side
  // The ring side copies rdata_hold at the ring_clk edge that completes a read.
  logic [1:0] reads_returned = 2'd0;

  always_ff @(posedge ring_clk) begin
    if (reset_seen && read_done && reads_returned != 2'd3) begin
      reads_returned <= reads_returned + 2'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (reset_seen && read_done) begin
      rdata_returned: assert (rdata_hold == read_value);
    end
  end

  // reach
  always @(posedge clk) begin
    if (reset_seen && ack && !ack_last && !reg_write) begin
      first_read: cover (reads_acked == 2'd0);
    end
  end

  always @(posedge ring_clk) begin
    if (reset_seen && read_done) begin
      second_read_returned: cover (reads_returned == 2'd1);
    end
  end

endmodule
