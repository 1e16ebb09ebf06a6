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

  // scan controls the reset straight from the port
  assign rst_n_sync = test_mode ? rst_n : release_n;

endmodule
