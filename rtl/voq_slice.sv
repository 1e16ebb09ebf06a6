// Queue slice: 512 cells of payload in two banks, a linked list per stream, DRR dequeue, the credit
// account of its streams and its ring registers. Every port is registered next to its pin. The clk
// domain is reset through the slice's own synchronizer, and all of its flops reset synchronously.

module voq_slice
  import voq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        scan_out,

  // ingress
  input  logic              in_valid,
  input  logic [SW-1:0]     in_stream,
  input  logic [DESC_W-1:0] in_desc,
  input  logic [DATA_W-1:0] in_data,

  // credits
  input  logic              crd_ret_valid,
  input  logic [SW-1:0]     crd_ret_stream,
  output logic              crd_valid,
  output logic [SW-1:0]     crd_stream,
  input  logic              crd_taken,

  // fault events
  input  logic              flt_valid,
  input  logic [SW-1:0]     flt_stream,
  input  logic [1:0]        flt_event,

  // egress
  output logic              out_commit,
  input  logic              out_grant,
  output logic              out_valid,
  output logic [SW-1:0]     out_stream,
  output logic [DESC_W-1:0] out_desc,
  output logic [DATA_W-1:0] out_data,

  // control ring
  input  logic [7:0]        ring_in_data,
  input  logic              ring_in_sof,
  output logic [7:0]        ring_out_data,
  output logic              ring_out_sof
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clk-domain reset
  logic reset_n;

  voq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // input register
  logic              cell_valid;
  logic [SW-1:0]     cell_stream;
  logic [DESC_W-1:0] cell_desc;
  logic [DATA_W-1:0] cell_data;
  logic              return_valid;
  logic [SW-1:0]     return_stream;
  logic              taken;
  logic              event_valid;
  logic [SW-1:0]     event_stream;
  logic [1:0]        event_code;
  logic              grant;

  voq_slice_input u_input (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (in_valid),
    .in_stream      (in_stream),
    .in_desc        (in_desc),
    .in_data        (in_data),
    .crd_ret_valid  (crd_ret_valid),
    .crd_ret_stream (crd_ret_stream),
    .crd_taken      (crd_taken),
    .flt_valid      (flt_valid),
    .flt_stream     (flt_stream),
    .flt_event      (flt_event),
    .out_grant      (out_grant),
    .cell_valid     (cell_valid),
    .cell_stream    (cell_stream),
    .cell_desc      (cell_desc),
    .cell_data      (cell_data),
    .return_valid   (return_valid),
    .return_stream  (return_stream),
    .taken          (taken),
    .event_valid    (event_valid),
    .event_stream   (event_stream),
    .event_code     (event_code),
    .grant          (grant)
  );

  // stream number checks
  logic cell_known;
  logic return_known;
  logic event_known;
  logic event_reserved;
  logic event_applied;

  assign cell_known     = ({1'b0, cell_stream} < (SW + 1)'(STREAMS));
  assign return_known   = ({1'b0, return_stream} < (SW + 1)'(STREAMS));
  assign event_known    = ({1'b0, event_stream} < (SW + 1)'(STREAMS));
  assign event_reserved = event_valid && (event_code == EVENT_RESERVED);
  assign event_applied  = event_valid && event_known && !event_reserved;

  // wires between the units
  logic                 arrive_accept;
  logic [STREAMS-1:0]   nonempty;
  logic [STREAMS-1:0]   faulted;
  logic [STREAMS-1:0]   flushing;
  logic [STREAMS-1:0]   eligible;
  logic [CELL_W-1:0]    head [STREAMS];
  logic [CELL_W-1:0]    enq_tail;
  logic                 enq_linked;
  logic                 enq_single;
  logic                 enq_valid;
  logic [SW-1:0]        enq_stream;
  logic [CELL_W-1:0]    enq_cell;
  logic                 link_write;
  logic [CELL_W-1:0]    link_cell;
  logic [1:0]           free_avail;
  logic [1:0]           free_pop;
  logic [ADDR_W:0]      free_count0;
  logic [ADDR_W:0]      free_count1;
  logic [ADDR_W-1:0]    free_next0;
  logic [ADDR_W-1:0]    free_next1;
  logic                 write_valid;
  logic [1:0]           write_port;
  logic                 write_bank;
  logic [ADDR_W-1:0]    write_addr;
  logic                 read_want;
  logic                 read_bank;
  logic                 read_blocked;
  logic                 pick_valid;
  logic [SW-1:0]        pick_stream;
  logic [CELL_W-1:0]    pick_head;
  logic                 pick_take;
  logic                 exclude_valid;
  logic [SW-1:0]        exclude_stream;
  logic                 queue_space;
  logic                 egress_slot;
  logic [CELL_W-1:0]    next_cell;
  logic                 next_read;
  logic [CELL_W-1:0]    next_read_cell;
  logic                 serve_valid;
  logic [SW-1:0]        serve_stream;
  logic                 serve_drop;
  logic                 last_valid;
  logic [SW-1:0]        last_stream;
  logic                 prior_valid;
  logic [SW-1:0]        prior_stream;
  logic [CELL_W-1:0]    prior_next;
  logic                 issue_valid;
  logic [ADDR_W-1:0]    issue_addr;
  logic [SW-1:0]        issue_stream;
  logic                 depart_valid;
  logic [CELL_W-1:0]    depart_cell;
  logic [SW-1:0]        depart_stream;
  logic [STREAMS-1:0]   owed;
  logic                 no_credit;
  logic                 return_refused;
  logic [QUANTUM_W-1:0] quantum [STREAMS];

  // A FAULT or RESUME in the cycle of a cell of its stream is applied first, so the cell is
  // neither lent a credit nor placed as if the old fault state held.
  logic [STREAMS-1:0] faulted_now;

  always_comb begin
    faulted_now = faulted;
    if (event_applied && (event_code == EVENT_FAULT)) begin
      faulted_now[event_stream] = 1'b1;
    end
    if (event_applied && (event_code == EVENT_RESUME)) begin
      faulted_now[event_stream] = 1'b0;
    end
  end

  // credit account
  voq_credit_account u_credit_account (
    .clk            (clk),
    .rst_n          (reset_n),
    .arrive_valid   (cell_valid && cell_known),
    .arrive_stream  (cell_stream),
    .arrive_accept  (arrive_accept),
    .faulted        (faulted_now),
    .depart_valid   (depart_valid),
    .depart_stream  (depart_stream),
    .return_valid   (return_valid && return_known),
    .return_stream  (return_stream),
    .sent_valid     (crd_valid),
    .sent_stream    (crd_stream),
    .owed           (owed),
    .no_credit      (no_credit),
    .return_refused (return_refused)
  );

  voq_credit_out u_credit_out (
    .clk         (clk),
    .rst_n       (reset_n),
    .owed        (owed),
    .quantum     (quantum),
    .crd_taken   (taken),
    .crd_valid   (crd_valid),
    .crd_stream  (crd_stream)
  );

  // enqueue
  voq_enqueue u_enqueue (
    .cell_valid     (cell_valid && cell_known),
    .cell_stream    (cell_stream),
    .cell_accept    (arrive_accept),
    .stream_faulted (faulted_now[cell_stream]),
    .stream_linked  (enq_linked),
    .stream_tail    (enq_tail),
    .free_avail     (free_avail),
    .free_count0    (free_count0),
    .free_count1    (free_count1),
    .free_next0     (free_next0),
    .free_next1     (free_next1),
    .free_pop       (free_pop),
    .read_want      (read_want),
    .read_bank      (read_bank),
    .read_blocked   (read_blocked),
    .write_valid    (write_valid),
    .write_port     (write_port),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .enq_valid      (enq_valid),
    .enq_stream     (enq_stream),
    .enq_cell       (enq_cell),
    .link_write     (link_write),
    .link_cell      (link_cell)
  );

  // free lists, one per bank
  voq_free_list u_free_list0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .pop        (free_pop[0]),
    .avail      (free_avail[0]),
    .next_addr  (free_next0),
    .free_count (free_count0),
    .push       (depart_valid && !depart_cell[CELL_W-1]),
    .push_addr  (depart_cell[ADDR_W-1:0])
  );

  voq_free_list u_free_list1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .pop        (free_pop[1]),
    .avail      (free_avail[1]),
    .next_addr  (free_next1),
    .free_count (free_count1),
    .push       (depart_valid && depart_cell[CELL_W-1]),
    .push_addr  (depart_cell[ADDR_W-1:0])
  );

  // queue state
  voq_queue_state u_queue_state (
    .clk                (clk),
    .rst_n              (reset_n),
    .enq_valid          (enq_valid),
    .enq_stream         (enq_stream),
    .enq_cell           (enq_cell),
    .enq_tail           (enq_tail),
    .enq_linked         (enq_linked),
    .enq_single         (enq_single),
    .serve_valid        (serve_valid),
    .serve_stream       (serve_stream),
    .serve_drop         (serve_drop),
    .prior_valid        (prior_valid),
    .prior_stream       (prior_stream),
    .prior_next         (prior_next),
    .event_valid        (event_applied),
    .event_stream       (event_stream),
    .event_code         (event_code),
    .event_pick_pending (pick_valid && (pick_stream == event_stream) && !pick_take),
    .head               (head),
    .nonempty           (nonempty),
    .faulted            (faulted),
    .flushing           (flushing),
    .eligible           (eligible)
  );

  // next pointers; a stream with one cell that gains one as it loses one takes the bypass
  voq_next_ptr u_next_ptr (
    .clk        (clk),
    .read       (next_read),
    .read_cell  (next_read_cell),
    .write      (link_write),
    .write_cell (link_cell),
    .write_next (enq_cell),
    .bypass     (serve_valid && link_write && enq_single && (serve_stream == enq_stream)),
    .next_cell  (next_cell)
  );

  // DRR and the dequeue loop
  voq_drr u_drr (
    .clk            (clk),
    .rst_n          (reset_n),
    .eligible       (eligible),
    .head           (head),
    .exclude_valid  (exclude_valid),
    .exclude_stream (exclude_stream),
    .take           (pick_take),
    .last_valid     (last_valid),
    .last_stream    (last_stream),
    .last_next      (next_cell),
    .prior_valid    (prior_valid),
    .prior_stream   (prior_stream),
    .prior_next     (prior_next),
    .pick_valid     (pick_valid),
    .pick_stream    (pick_stream),
    .pick_head      (pick_head)
  );

  voq_dequeue u_dequeue (
    .clk              (clk),
    .rst_n            (reset_n),
    .nonempty         (nonempty),
    .faulted          (faulted),
    .flushing         (flushing),
    .head             (head),
    .quantum          (quantum),
    .pick_valid       (pick_valid),
    .pick_stream      (pick_stream),
    .pick_head        (pick_head),
    .pick_take        (pick_take),
    .exclude_valid    (exclude_valid),
    .exclude_stream   (exclude_stream),
    .queue_space      (queue_space),
    .egress_slot      (egress_slot),
    .next_cell        (next_cell),
    .read             (next_read),
    .read_cell        (next_read_cell),
    .serve_valid      (serve_valid),
    .serve_stream     (serve_stream),
    .serve_drop       (serve_drop),
    .last_valid       (last_valid),
    .last_stream      (last_stream),
    .prior_valid      (prior_valid),
    .prior_stream     (prior_stream),
    .prior_next       (prior_next)
  );

  voq_read_queue u_read_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .serve_valid      (serve_valid),
    .serve_cell       (next_read_cell),
    .serve_stream     (serve_stream),
    .serve_drop       (serve_drop),
    .space            (queue_space),
    .pick_valid       (pick_valid),
    .pick_head        (pick_head),
    .pick_stream      (pick_stream),
    .pick_take        (pick_take),
    .read_want        (read_want),
    .read_bank        (read_bank),
    .read_blocked     (read_blocked),
    .issue_valid      (issue_valid),
    .issue_addr       (issue_addr),
    .issue_stream     (issue_stream),
    .depart_valid     (depart_valid),
    .depart_cell      (depart_cell),
    .depart_stream    (depart_stream)
  );

  // payload banks
  logic [1:0]               bank_write;
  logic [1:0]               bank_read;
  logic [DESC_W+DATA_W-1:0] bank_rdata0;
  logic [DESC_W+DATA_W-1:0] bank_rdata1;

  assign bank_write[0] = write_valid && !write_bank;
  assign bank_write[1] = write_valid && write_bank;
  assign bank_read[0]  = issue_valid && !read_bank;
  assign bank_read[1]  = issue_valid && read_bank;

  voq_payload_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_write[0] || bank_read[0]),
    .we    (bank_write[0]),
    .addr  (write_port[0] ? write_addr : issue_addr),
    .wdata ({cell_desc, cell_data}),
    .rdata (bank_rdata0)
  );

  voq_payload_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_write[1] || bank_read[1]),
    .we    (bank_write[1]),
    .addr  (write_port[1] ? write_addr : issue_addr),
    .wdata ({cell_desc, cell_data}),
    .rdata (bank_rdata1)
  );

  // egress
  voq_egress_buffer u_egress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .reserve      (serve_valid && !serve_drop),
    .slot_free    (egress_slot),
    .issue_valid  (issue_valid),
    .issue_bank   (read_bank),
    .issue_stream (issue_stream),
    .bank_rdata0  (bank_rdata0),
    .bank_rdata1  (bank_rdata1),
    .grant        (grant),
    .out_commit   (out_commit),
    .out_valid    (out_valid),
    .out_stream   (out_stream),
    .out_desc     (out_desc),
    .out_data     (out_data)
  );

  // status events
  logic [STATUS_W-1:0] status_set;

  always_comb begin
    status_set                   = '0;
    status_set[STATUS_NO_CREDIT] = no_credit;
    status_set[STATUS_UNKNOWN]   = (cell_valid && !cell_known) || (return_valid && !return_known) || (event_valid && !event_reserved && !event_known);
    status_set[STATUS_RESERVED]  = event_reserved;
    status_set[STATUS_RETURN]    = return_refused;
  end

  // control ring
  logic       reg_valid;
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  voq_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clk           (clk),
    .clk_rst_n     (reset_n),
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

  voq_slice_regs u_regs (
    .clk        (clk),
    .rst_n      (reset_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .status_set (status_set),
    .quantum    (quantum)
  );

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      bank_port_once0 : assert (!(bank_write[0] && bank_read[0]));
      bank_port_once1 : assert (!(bank_write[1] && bank_read[1]));
    end
  end

endmodule
