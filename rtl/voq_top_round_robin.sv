// Round-robin pick among N requests: requests above the last grant go first, then the rest, lowest
// index first. The caller registers the grant and hands it back as grant_last. The order comes from
// registers alone, so a late request passes only one AND-OR on its way to the grant.

module voq_top_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,
  input  logic [N-1:0] request,
  input  logic [N-1:0] grant_last,
  output logic [N-1:0] grant
);

  // requests above the last grant
  logic [N-1:0] upper;
  logic [N-1:0] upper_now;

  always_comb begin
    upper_now = upper;
    if (grant_last != '0) begin
      for (int i = 0; i < N; i++) begin
        upper_now[i] = 1'b0;
        for (int j = 0; j < i; j++) begin
          upper_now[i] = upper_now[i] | grant_last[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upper <= '1;
    end else begin
      upper <= upper_now;
    end
  end

  // ahead[i][j]: request j wins over request i
  logic [N-1:0] ahead [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (j == i) begin
          ahead[i][j] = 1'b0;
        end else if (upper_now[j] != upper_now[i]) begin
          ahead[i][j] = upper_now[j];
        end else begin
          ahead[i][j] = (j < i);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant[i] = enable && request[i] && ((request & ahead[i]) == '0);
    end
  end

endmodule
