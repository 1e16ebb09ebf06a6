// Four-state check that no control output of voq_top is unknown once both resets are released

module four_state_tb;

  import voq_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic              crd_valid;
  logic [GSW-1:0]    crd_stream;
  logic              out_valid;
  logic [GSW-1:0]    out_stream;
  logic [DESC_W-1:0] out_desc;
  logic [DATA_W-1:0] out_data;
  logic [7:0]        ring_out_data;
  logic              ring_out_sof;
  logic [7:0]        scan_out;

  voq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_stream      ('0),
    .in_desc        ('0),
    .in_data        ('0),
    .crd_valid      (crd_valid),
    .crd_stream     (crd_stream),
    .crd_ret_valid  (1'b0),
    .crd_ret_stream ('0),
    .out_valid      (out_valid),
    .out_stream     (out_stream),
    .out_desc       (out_desc),
    .out_data       (out_data),
    .out_ready      (1'b1),
    .flt_valid      (1'b0),
    .flt_stream     ('0),
    .flt_event      ('0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   ('0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_sof   (ring_out_sof),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clk at 1 ns and ring_clk at 5 ns, with no common edge
  always #0.5 clk = ~clk;
  initial begin
    #0.2;
    forever #2.5 ring_clk = ~ring_clk;
  end

  int unknown_clk = 0;
  int unknown_ring = 0;
  bit checking = 1'b0;

  always @(negedge clk)
    if (checking && $isunknown({out_valid, crd_valid, scan_out})) begin
      if (unknown_clk < 10)
        $display("unknown at %0t: out_valid %b crd_valid %b scan_out %b", $time, out_valid, crd_valid, scan_out);
      unknown_clk++;
    end

  always @(negedge ring_clk)
    if (checking && $isunknown({ring_out_sof, ring_out_data})) begin
      if (unknown_ring < 10)
        $display("unknown at %0t: ring_out_sof %b ring_out_data %b", $time, ring_out_sof, ring_out_data);
      unknown_ring++;
    end

  // Both resets together, each longer than its minimum, then released on its own clock
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    if (unknown_clk + unknown_ring > 0) begin
      $error("four-state: %0d clk and %0d ring_clk samples with an unknown control output", unknown_clk, unknown_ring);
      $finish;
    end
    $display("four-state: out_valid, crd_valid, scan_out, ring_out_sof and ring_out_data known for %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
