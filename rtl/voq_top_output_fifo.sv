// Output FIFO at the east edge. The output register is the head of the FIFO and the other entries
// wait behind it. A cell that arrives while the FIFO is empty goes straight into the output register.
// Each pop is registered as a credit for the egress arbiter.

module voq_top_output_fifo
  import voq_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [GSW-1:0]    in_stream,
  input  logic [DESC_W-1:0] in_desc,
  input  logic [DATA_W-1:0] in_data,

  output logic              out_valid,
  output logic [GSW-1:0]    out_stream,
  output logic [DESC_W-1:0] out_desc,
  output logic [DATA_W-1:0] out_data,
  input  logic              out_ready,

  output logic              credit_return
);

  localparam int ENTRIES  = DEPTH - 1;
  localparam int INDEX_W  = $clog2(ENTRIES);
  localparam int STORED_W = $clog2(ENTRIES + 1);
  localparam int WORD_W   = GSW + DESC_W + DATA_W;

  // flow control
  logic                pop;
  logic                head_free;
  logic [STORED_W-1:0] stored;
  logic                from_store;
  logic                fall_through;
  logic                to_store;
  logic [INDEX_W-1:0]  write_index;
  logic [INDEX_W-1:0]  read_index;

  assign pop          = out_valid && out_ready;
  assign head_free    = !out_valid || pop;
  assign from_store   = head_free && (stored != '0);
  assign fall_through = head_free && (stored == '0) && in_valid;
  assign to_store     = in_valid && !fall_through;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored      <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (to_store && !from_store) begin
        stored <= stored + 1'b1;
      end else if (!to_store && from_store) begin
        stored <= stored - 1'b1;
      end
      if (to_store) begin
        write_index <= (write_index == INDEX_W'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
      end
      if (from_store) begin
        read_index <= (read_index == INDEX_W'(ENTRIES - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

  // storage entries
  logic [WORD_W-1:0] cell_in;
  logic [WORD_W-1:0] entry [ENTRIES];

  assign cell_in = {in_stream, in_desc, in_data};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [WORD_W-1:0] word;

    voq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (to_store && (write_index == INDEX_W'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= cell_in;
    end

    assign entry[e] = word;
  end

  // output register
  logic head_clk;

  voq_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (from_store || fall_through),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // The source is chosen by the stored count alone, because out_ready arrives late and already
  // reaches this register through its clock gate.
  always_ff @(posedge head_clk) begin
    if (stored != '0) begin
      {out_stream, out_desc, out_data} <= entry[read_index];
    end else begin
      {out_stream, out_desc, out_data} <= cell_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid     <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= (stored != '0) || in_valid;
      end
      credit_return <= pop;
    end
  end

endmodule
