// Laxfield-VOQ top: eight queue slices around the spine. Cells enter at the west edge and are steered
// to their slice through one register per column. Slices commit cells to the egress arbiter in the
// middle of the spine, and granted cells travel east on one OR chain into the output FIFO. Owed credits
// come back to the west edge through the credit merge, fault events enter at the north edge and the
// control ring runs from the south edge through slices 0 to 7.

module voq_top
  import voq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [GSW-1:0]    in_stream,
  input  logic [DESC_W-1:0] in_desc,
  input  logic [DATA_W-1:0] in_data,

  output logic              crd_valid,
  output logic [GSW-1:0]    crd_stream,
  input  logic              crd_ret_valid,
  input  logic [GSW-1:0]    crd_ret_stream,

  output logic              out_valid,
  output logic [GSW-1:0]    out_stream,
  output logic [DESC_W-1:0] out_desc,
  output logic [DATA_W-1:0] out_data,
  input  logic              out_ready,

  input  logic              flt_valid,
  input  logic [GSW-1:0]    flt_stream,
  input  logic [1:0]        flt_event,

  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic [7:0]        ring_in_data,
  input  logic              ring_in_sof,
  output logic [7:0]        ring_out_data,
  output logic              ring_out_sof,

  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  localparam int COLUMNS = SLICES / 2;

  // A credit spent at grant edge g can be spent again at g+8: slice input register, slice output
  // register, two chain registers, output register, pop, credit register at the arbiter. One entry
  // more than that loop keeps egress at one cell per cycle with a spare credit.
  localparam int CREDIT_LOOP = 8;
  localparam int FIFO_DEPTH  = CREDIT_LOOP + 1;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic reset_n;
  logic ring_reset_n;

  voq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  voq_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // ingress and credit returns
  logic [SLICES-1:0]              slice_in_valid;
  logic [COLUMNS-1:0][SW-1:0]     column_in_stream;
  logic [COLUMNS-1:0][DESC_W-1:0] column_in_desc;
  logic [COLUMNS-1:0][DATA_W-1:0] column_in_data;
  logic [SLICES-1:0]              slice_ret_valid;
  logic [COLUMNS-1:0][SW-1:0]     column_ret_stream;

  voq_top_ingress u_ingress (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_stream         (in_stream),
    .in_desc           (in_desc),
    .in_data           (in_data),
    .crd_ret_valid     (crd_ret_valid),
    .crd_ret_stream    (crd_ret_stream),
    .slice_in_valid    (slice_in_valid),
    .column_in_stream  (column_in_stream),
    .column_in_desc    (column_in_desc),
    .column_in_data    (column_in_data),
    .slice_ret_valid   (slice_ret_valid),
    .column_ret_stream (column_ret_stream)
  );

  // fault events
  logic [SLICES-1:0]          slice_flt_valid;
  logic [COLUMNS-1:0][SW-1:0] column_flt_stream;
  logic [COLUMNS-1:0][1:0]    column_flt_event;

  voq_top_fault_decode u_fault_decode (
    .clk               (clk),
    .reset_n           (reset_n),
    .flt_valid         (flt_valid),
    .flt_stream        (flt_stream),
    .flt_event         (flt_event),
    .slice_flt_valid   (slice_flt_valid),
    .column_flt_stream (column_flt_stream),
    .column_flt_event  (column_flt_event)
  );

  // credit merge
  logic [SLICES-1:0]         slice_crd_valid;
  logic [SLICES-1:0][SW-1:0] slice_crd_stream;
  logic [SLICES-1:0]         slice_crd_taken;

  voq_top_credit_merge u_credit_merge (
    .clk              (clk),
    .reset_n          (reset_n),
    .slice_crd_valid  (slice_crd_valid),
    .slice_crd_stream (slice_crd_stream),
    .slice_crd_taken  (slice_crd_taken),
    .crd_valid        (crd_valid),
    .crd_stream       (crd_stream)
  );

  // egress
  logic [SLICES-1:0]             commit;
  logic [SLICES-1:0]             grant;
  logic [SLICES-1:0]             slice_grant;
  logic [SLICES-1:0]             slice_out_valid;
  logic [SLICES-1:0][SW-1:0]     slice_out_stream;
  logic [SLICES-1:0][DESC_W-1:0] slice_out_desc;
  logic [SLICES-1:0][DATA_W-1:0] slice_out_data;
  logic                          chain_valid;
  logic [GSW-1:0]                chain_stream;
  logic [DESC_W-1:0]             chain_desc;
  logic [DATA_W-1:0]             chain_data;
  logic                          credit_return;

  voq_top_egress_arbiter #(
    .CREDITS (FIFO_DEPTH)
  ) u_egress_arbiter (
    .clk           (clk),
    .reset_n       (reset_n),
    .commit        (commit),
    .credit_return (credit_return),
    .grant         (grant)
  );

  voq_top_egress_chain u_egress_chain (
    .clk              (clk),
    .reset_n          (reset_n),
    .grant            (grant),
    .out_grant        (slice_grant),
    .slice_out_valid  (slice_out_valid),
    .slice_out_stream (slice_out_stream),
    .slice_out_desc   (slice_out_desc),
    .slice_out_data   (slice_out_data),
    .chain_valid      (chain_valid),
    .chain_stream     (chain_stream),
    .chain_desc       (chain_desc),
    .chain_data       (chain_data)
  );

  voq_top_output_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_output_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .in_valid      (chain_valid),
    .in_stream     (chain_stream),
    .in_desc       (chain_desc),
    .in_data       (chain_data),
    .out_valid     (out_valid),
    .out_stream    (out_stream),
    .out_desc      (out_desc),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .credit_return (credit_return)
  );

  // ring
  logic [SLICES:0][7:0] link_data;
  logic [SLICES:0]      link_sof;

  voq_top_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .ring_in_data  (ring_in_data),
    .ring_in_sof   (ring_in_sof),
    .first_in_data (link_data[0]),
    .first_in_sof  (link_sof[0]),
    .last_out_data (link_data[SLICES]),
    .last_out_sof  (link_sof[SLICES]),
    .ring_out_data (ring_out_data),
    .ring_out_sof  (ring_out_sof)
  );

  // scan chain order through each slice, closed at the top by the stitching step
  logic [SLICES-1:0][3:0] slice_scan_in;
  logic [SLICES-1:0][3:0] slice_scan_out;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_scan_in[s] = {slice_scan_out[s][2:0], scan_in[s]};
    end
  end

  // slices: 0 to 3 north row, 4 to 7 south row, column = slice mod 4

  voq_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[0]),
    .scan_out       (slice_scan_out[0]),
    .in_valid       (slice_in_valid[0]),
    .in_stream      (column_in_stream[0]),
    .in_desc        (column_in_desc[0]),
    .in_data        (column_in_data[0]),
    .crd_ret_valid  (slice_ret_valid[0]),
    .crd_ret_stream (column_ret_stream[0]),
    .crd_valid      (slice_crd_valid[0]),
    .crd_stream     (slice_crd_stream[0]),
    .crd_taken      (slice_crd_taken[0]),
    .flt_valid      (slice_flt_valid[0]),
    .flt_stream     (column_flt_stream[0]),
    .flt_event      (column_flt_event[0]),
    .out_commit     (commit[0]),
    .out_grant      (slice_grant[0]),
    .out_valid      (slice_out_valid[0]),
    .out_stream     (slice_out_stream[0]),
    .out_desc       (slice_out_desc[0]),
    .out_data       (slice_out_data[0]),
    .ring_in_data   (link_data[0]),
    .ring_in_sof    (link_sof[0]),
    .ring_out_data  (link_data[1]),
    .ring_out_sof   (link_sof[1])
  );

  voq_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[1]),
    .scan_out       (slice_scan_out[1]),
    .in_valid       (slice_in_valid[1]),
    .in_stream      (column_in_stream[1]),
    .in_desc        (column_in_desc[1]),
    .in_data        (column_in_data[1]),
    .crd_ret_valid  (slice_ret_valid[1]),
    .crd_ret_stream (column_ret_stream[1]),
    .crd_valid      (slice_crd_valid[1]),
    .crd_stream     (slice_crd_stream[1]),
    .crd_taken      (slice_crd_taken[1]),
    .flt_valid      (slice_flt_valid[1]),
    .flt_stream     (column_flt_stream[1]),
    .flt_event      (column_flt_event[1]),
    .out_commit     (commit[1]),
    .out_grant      (slice_grant[1]),
    .out_valid      (slice_out_valid[1]),
    .out_stream     (slice_out_stream[1]),
    .out_desc       (slice_out_desc[1]),
    .out_data       (slice_out_data[1]),
    .ring_in_data   (link_data[1]),
    .ring_in_sof    (link_sof[1]),
    .ring_out_data  (link_data[2]),
    .ring_out_sof   (link_sof[2])
  );

  voq_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[2]),
    .scan_out       (slice_scan_out[2]),
    .in_valid       (slice_in_valid[2]),
    .in_stream      (column_in_stream[2]),
    .in_desc        (column_in_desc[2]),
    .in_data        (column_in_data[2]),
    .crd_ret_valid  (slice_ret_valid[2]),
    .crd_ret_stream (column_ret_stream[2]),
    .crd_valid      (slice_crd_valid[2]),
    .crd_stream     (slice_crd_stream[2]),
    .crd_taken      (slice_crd_taken[2]),
    .flt_valid      (slice_flt_valid[2]),
    .flt_stream     (column_flt_stream[2]),
    .flt_event      (column_flt_event[2]),
    .out_commit     (commit[2]),
    .out_grant      (slice_grant[2]),
    .out_valid      (slice_out_valid[2]),
    .out_stream     (slice_out_stream[2]),
    .out_desc       (slice_out_desc[2]),
    .out_data       (slice_out_data[2]),
    .ring_in_data   (link_data[2]),
    .ring_in_sof    (link_sof[2]),
    .ring_out_data  (link_data[3]),
    .ring_out_sof   (link_sof[3])
  );

  voq_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[3]),
    .scan_out       (slice_scan_out[3]),
    .in_valid       (slice_in_valid[3]),
    .in_stream      (column_in_stream[3]),
    .in_desc        (column_in_desc[3]),
    .in_data        (column_in_data[3]),
    .crd_ret_valid  (slice_ret_valid[3]),
    .crd_ret_stream (column_ret_stream[3]),
    .crd_valid      (slice_crd_valid[3]),
    .crd_stream     (slice_crd_stream[3]),
    .crd_taken      (slice_crd_taken[3]),
    .flt_valid      (slice_flt_valid[3]),
    .flt_stream     (column_flt_stream[3]),
    .flt_event      (column_flt_event[3]),
    .out_commit     (commit[3]),
    .out_grant      (slice_grant[3]),
    .out_valid      (slice_out_valid[3]),
    .out_stream     (slice_out_stream[3]),
    .out_desc       (slice_out_desc[3]),
    .out_data       (slice_out_data[3]),
    .ring_in_data   (link_data[3]),
    .ring_in_sof    (link_sof[3]),
    .ring_out_data  (link_data[4]),
    .ring_out_sof   (link_sof[4])
  );

  voq_slice u_slice4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[4]),
    .scan_out       (slice_scan_out[4]),
    .in_valid       (slice_in_valid[4]),
    .in_stream      (column_in_stream[0]),
    .in_desc        (column_in_desc[0]),
    .in_data        (column_in_data[0]),
    .crd_ret_valid  (slice_ret_valid[4]),
    .crd_ret_stream (column_ret_stream[0]),
    .crd_valid      (slice_crd_valid[4]),
    .crd_stream     (slice_crd_stream[4]),
    .crd_taken      (slice_crd_taken[4]),
    .flt_valid      (slice_flt_valid[4]),
    .flt_stream     (column_flt_stream[0]),
    .flt_event      (column_flt_event[0]),
    .out_commit     (commit[4]),
    .out_grant      (slice_grant[4]),
    .out_valid      (slice_out_valid[4]),
    .out_stream     (slice_out_stream[4]),
    .out_desc       (slice_out_desc[4]),
    .out_data       (slice_out_data[4]),
    .ring_in_data   (link_data[4]),
    .ring_in_sof    (link_sof[4]),
    .ring_out_data  (link_data[5]),
    .ring_out_sof   (link_sof[5])
  );

  voq_slice u_slice5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[5]),
    .scan_out       (slice_scan_out[5]),
    .in_valid       (slice_in_valid[5]),
    .in_stream      (column_in_stream[1]),
    .in_desc        (column_in_desc[1]),
    .in_data        (column_in_data[1]),
    .crd_ret_valid  (slice_ret_valid[5]),
    .crd_ret_stream (column_ret_stream[1]),
    .crd_valid      (slice_crd_valid[5]),
    .crd_stream     (slice_crd_stream[5]),
    .crd_taken      (slice_crd_taken[5]),
    .flt_valid      (slice_flt_valid[5]),
    .flt_stream     (column_flt_stream[1]),
    .flt_event      (column_flt_event[1]),
    .out_commit     (commit[5]),
    .out_grant      (slice_grant[5]),
    .out_valid      (slice_out_valid[5]),
    .out_stream     (slice_out_stream[5]),
    .out_desc       (slice_out_desc[5]),
    .out_data       (slice_out_data[5]),
    .ring_in_data   (link_data[5]),
    .ring_in_sof    (link_sof[5]),
    .ring_out_data  (link_data[6]),
    .ring_out_sof   (link_sof[6])
  );

  voq_slice u_slice6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[6]),
    .scan_out       (slice_scan_out[6]),
    .in_valid       (slice_in_valid[6]),
    .in_stream      (column_in_stream[2]),
    .in_desc        (column_in_desc[2]),
    .in_data        (column_in_data[2]),
    .crd_ret_valid  (slice_ret_valid[6]),
    .crd_ret_stream (column_ret_stream[2]),
    .crd_valid      (slice_crd_valid[6]),
    .crd_stream     (slice_crd_stream[6]),
    .crd_taken      (slice_crd_taken[6]),
    .flt_valid      (slice_flt_valid[6]),
    .flt_stream     (column_flt_stream[2]),
    .flt_event      (column_flt_event[2]),
    .out_commit     (commit[6]),
    .out_grant      (slice_grant[6]),
    .out_valid      (slice_out_valid[6]),
    .out_stream     (slice_out_stream[6]),
    .out_desc       (slice_out_desc[6]),
    .out_data       (slice_out_data[6]),
    .ring_in_data   (link_data[6]),
    .ring_in_sof    (link_sof[6]),
    .ring_out_data  (link_data[7]),
    .ring_out_sof   (link_sof[7])
  );

  voq_slice u_slice7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[7]),
    .scan_out       (slice_scan_out[7]),
    .in_valid       (slice_in_valid[7]),
    .in_stream      (column_in_stream[3]),
    .in_desc        (column_in_desc[3]),
    .in_data        (column_in_data[3]),
    .crd_ret_valid  (slice_ret_valid[7]),
    .crd_ret_stream (column_ret_stream[3]),
    .crd_valid      (slice_crd_valid[7]),
    .crd_stream     (slice_crd_stream[7]),
    .crd_taken      (slice_crd_taken[7]),
    .flt_valid      (slice_flt_valid[7]),
    .flt_stream     (column_flt_stream[3]),
    .flt_event      (column_flt_event[3]),
    .out_commit     (commit[7]),
    .out_grant      (slice_grant[7]),
    .out_valid      (slice_out_valid[7]),
    .out_stream     (slice_out_stream[7]),
    .out_desc       (slice_out_desc[7]),
    .out_data       (slice_out_data[7]),
    .ring_in_data   (link_data[7]),
    .ring_in_sof    (link_sof[7]),
    .ring_out_data  (link_data[8]),
    .ring_out_sof   (link_sof[8])
  );

endmodule
