// Scan shift of a routed netlist, every chain at once

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int SAMPLES = 256;
  localparam int LONGEST = 100000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DESIGN dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks come from the tester in phase at the 10 ns shift period
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int length [CHAINS];
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  // Delay and polarity under which a chain's output repeats its input, or -1
  function automatic int find_delay(int chain, int cycles, bit invert);
    for (int delay = 1; delay + SAMPLES <= cycles; delay++) begin
      bit match;
      match = 1'b1;
      for (int index = delay - 1; index < delay - 1 + SAMPLES && match; index++)
        match = seen[chain][index] == (sent[chain][index - delay + 1] ^ invert);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;
    string bits_file;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] > LONGEST)
        $fatal(1, "no length given for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + SAMPLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // Shift: drive after the falling edge, sample before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      @(negedge clk);
    end

    // Bits as sent and seen, one line a chain, for a failure report
    if ($value$plusargs("bits=%s", bits_file)) begin
      automatic int channel = $fopen(bits_file, "w");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(channel, "chain %0d sent ", chain);
        for (int index = 0; index < cycles; index++) $fwrite(channel, "%0d", sent[chain][index]);
        $fwrite(channel, "\nchain %0d seen ", chain);
        for (int index = 0; index < cycles; index++) $fwrite(channel, "%0d", seen[chain][index]);
        $fwrite(channel, "\n");
      end
      $fclose(channel);
    end

    // Compare. Every SDFH flop drives QN only, so a chain of N flops returns the pattern N cycles
    // later, inverted when N is odd. Lockup latches and hold buffers add no cycle.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit invert = 1'(length[chain] % 2);
      int errors;
      errors = 0;
      for (int index = length[chain] - 1; index < length[chain] - 1 + SAMPLES; index++)
        if (seen[chain][index] != (sent[chain][index - length[chain] + 1] ^ invert))
          errors++;
      if (errors == 0 && invert) begin
        $display("pass  chain %0d shifts %0d bits through %0d flops, inverted", chain, SAMPLES, length[chain]);
      end else if (errors == 0) begin
        $display("pass  chain %0d shifts %0d bits through %0d flops", chain, SAMPLES, length[chain]);
      end else begin
        automatic int plain = find_delay(chain, cycles, 1'b0);
        automatic int inverted = find_delay(chain, cycles, 1'b1);
        $display("FAIL  chain %0d: %0d of %0d bits wrong for %0d flops; output follows input after %0d cycles plain, %0d inverted (-1 none)",
                 chain, errors, SAMPLES, length[chain], plain, inverted);
        failures++;
      end
    end

    if (failures > 0)
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
