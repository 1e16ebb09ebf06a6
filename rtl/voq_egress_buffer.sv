// Egress buffer of the slice. A slot is reserved when the loop serves a cell, the payload is captured
// from the bank one cycle after its read is issued, and out_commit pulses as it lands. Each out_grant
// moves the oldest cell into the output register, which frees its slot. Entries and the output
// register are clock gated; the output register is cleared after each cell so the top can OR slices.

module voq_egress_buffer
  import voq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // slot reservation by the loop
  input  logic                       reserve,
  output logic                       slot_free,

  // payload read issued at this edge
  input  logic                       issue_valid,
  input  logic                       issue_bank,
  input  logic [SW-1:0]              issue_stream,
  input  logic [DATA_W+DESC_W-1:0]   bank_rdata0,
  input  logic [DATA_W+DESC_W-1:0]   bank_rdata1,

  // egress ports
  input  logic                       grant,
  output logic                       out_commit,
  output logic                       out_valid,
  output logic [SW-1:0]              out_stream,
  output logic [DESC_W-1:0]          out_desc,
  output logic [DATA_W-1:0]          out_data
);

  localparam int DEPTH   = EGRESS_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int ENTRY_W = SW + DESC_W + DATA_W;

  // payload read in flight
  logic          landing;
  logic          landing_bank;
  logic [SW-1:0] landing_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
    end else begin
      landing <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      landing_bank   <= issue_bank;
      landing_stream <= issue_stream;
    end
  end

  // slots, write and read pointers
  logic [INDEX_W:0]   slots;
  logic [INDEX_W:0]   stored;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;

  assign slot_free = (slots != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots       <= (INDEX_W + 1)'(DEPTH);
      stored      <= '0;
      write_index <= '0;
      read_index  <= '0;
      out_commit  <= 1'b0;
    end else begin
      slots      <= slots - (INDEX_W + 1)'(reserve) + (INDEX_W + 1)'(grant);
      stored     <= stored + (INDEX_W + 1)'(landing) - (INDEX_W + 1)'(grant);
      out_commit <= landing;
      if (landing) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (grant) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

  // entries
  logic [ENTRY_W-1:0] landing_entry;
  logic [ENTRY_W-1:0] entry [DEPTH];

  assign landing_entry = {landing_stream, landing_bank ? bank_rdata1 : bank_rdata0};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] data;

    voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing && (write_index == INDEX_W'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= landing_entry;
    end

    assign entry[e] = data;
  end

  // output register
  logic               output_clk;
  logic [ENTRY_W-1:0] output_entry;

  // reset loads zeros too, so out_* are zero from the first cycle
  voq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (grant || out_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= grant;
    end
  end

  // a grant taken at the reset edge loads zeros, as out_valid stays low
  assign output_entry = (grant && rst_n) ? entry[read_index] : '0;

  always_ff @(posedge output_clk) begin
    {out_stream, out_desc, out_data} <= output_entry;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      slots_within_depth : assert (slots <= (INDEX_W + 1)'(DEPTH));
      no_overflow : assert (!landing || (stored < (INDEX_W + 1)'(DEPTH)));
      grant_only_stored : assert (!grant || (stored != '0));
      reserve_only_free : assert (!reserve || slot_free);
    end
  end

endmodule
