// Credit merge near the west edge. Each slice's owed credits pass a column register into a FIFO of
// CRD_FIFO_DEPTH entries, and one credit per cycle is popped round-robin onto crd_valid. Each pop
// returns crd_taken to its slice through a column register, and the slice counts the free entries
// from those pulses, so the FIFOs never fill past their depth.

module voq_top_credit_merge
  import voq_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic [SLICES-1:0]         slice_crd_valid,
  input  logic [SLICES-1:0][SW-1:0] slice_crd_stream,
  output logic [SLICES-1:0]         slice_crd_taken,

  output logic                      crd_valid,
  output logic [GSW-1:0]            crd_stream
);

  localparam int INDEX_W  = $clog2(CRD_FIFO_DEPTH);
  localparam int STORED_W = $clog2(CRD_FIFO_DEPTH + 1);

  // column registers
  logic [SLICES-1:0]         column_valid;
  logic [SLICES-1:0][SW-1:0] column_stream;
  logic [SLICES-1:0]         taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid    <= '0;
      slice_crd_taken <= '0;
    end else begin
      column_valid    <= slice_crd_valid;
      slice_crd_taken <= taken;
    end
  end

  always_ff @(posedge clk) begin
    column_stream <= slice_crd_stream;
  end

  // per-slice FIFOs
  logic [SLICES-1:0]         nonempty;
  logic [SLICES-1:0][SW-1:0] head;
  logic [SLICES-1:0]         pick;

  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    logic [SW-1:0]       entry [CRD_FIFO_DEPTH];
    logic [INDEX_W-1:0]  write_index;
    logic [INDEX_W-1:0]  read_index;
    logic [STORED_W-1:0] stored;
    logic [STORED_W-1:0] stored_now;

    assign stored_now = stored - STORED_W'(taken[s]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_index <= '0;
        read_index  <= '0;
        stored      <= '0;
      end else begin
        if (column_valid[s]) begin
          write_index <= (write_index == INDEX_W'(CRD_FIFO_DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
        if (pick[s]) begin
          read_index <= (read_index == INDEX_W'(CRD_FIFO_DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
        stored <= stored_now + STORED_W'(column_valid[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (column_valid[s]) begin
        entry[write_index] <= column_stream[s];
      end
    end

    assign nonempty[s] = (stored_now != '0);
    assign head[s]     = entry[read_index];
  end

  // round-robin pop
  voq_top_round_robin #(
    .N (SLICES)
  ) u_round_robin (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (1'b1),
    .request    (nonempty),
    .grant_last (taken),
    .grant      (pick)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= '0;
    end else begin
      taken <= pick;
    end
  end

  // west edge output register
  logic [GSW-1:0] picked_stream;

  always_comb begin
    picked_stream = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick[s]) begin
        picked_stream = picked_stream | {3'(s), head[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crd_valid <= 1'b0;
    end else begin
      crd_valid <= (nonempty != '0);
    end
  end

  always_ff @(posedge clk) begin
    crd_stream <= picked_stream;
  end

endmodule
