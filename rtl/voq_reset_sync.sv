// Reset synchronizer: asynchronous assertion, release after two edges

module voq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta      <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_n <= meta;
    end
  end

  // Test bypass
  // The mux is built from kit cells so that synthesis cannot fold it into a gate with a consensus
  // term (rst_n | release_n). With test_mode held at 0 the timer then sees no path from rst_n to
  // the synchronous resets behind this block, only the recovery and removal checks of the two flops.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_invert (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (release_n),
    .Y  (rst_n_sync)
  );

endmodule
