// Laxfield-VOQ sizes and codes

// Constants shared by the slice and the top; each level uses its own subset.
/* verilator lint_off UNUSEDPARAM */
package voq_pkg;

  // streams per slice, the one sizing parameter (48 to 80)
  localparam int STREAMS = 48;

  localparam int SW     = $clog2(STREAMS);
  localparam int SLICES = 8;
  localparam int GSW    = 3 + SW;

  // cells and payload
  localparam int CELLS      = 512;
  localparam int CELL_W     = $clog2(CELLS);
  localparam int BANK_CELLS = CELLS / 2;
  localparam int ADDR_W     = $clog2(BANK_CELLS);
  localparam int DATA_W     = 512;
  localparam int DESC_W     = 64;
  localparam int LANE_W     = 128;

  // credit account
  localparam int RESERVE         = 4;
  localparam int CAP             = 32;
  localparam int POOL_RESET      = CELLS - RESERVE * STREAMS;
  localparam int COUNT_W         = $clog2(CAP + 1);
  localparam int POOL_W          = $clog2(CELLS + 1);
  localparam int CRD_FIFO_DEPTH  = 8;
  localparam int ADVERTISE_DELAY = 64;

  // dequeue
  localparam int QUANTUM_W        = 8;
  localparam int READ_QUEUE_DEPTH = 4;
  localparam int EGRESS_DEPTH     = 8;

  // next-pointer entry: bits 8:0 next cell, bit 9 parity spare, bits 15:10 zero
  localparam int NEXT_ENTRY_W = 16;

  // fault events
  localparam logic [1:0] EVENT_FAULT    = 2'd0;
  localparam logic [1:0] EVENT_RESUME   = 2'd1;
  localparam logic [1:0] EVENT_FLUSH    = 2'd2;
  localparam logic [1:0] EVENT_RESERVED = 2'd3;

  // register map
  localparam logic [7:0] REG_STATUS  = 8'h80;
  localparam logic [7:0] REG_STREAMS = 8'h81;

  // status bits
  localparam int STATUS_NO_CREDIT = 0;
  localparam int STATUS_UNKNOWN   = 1;
  localparam int STATUS_RESERVED  = 2;
  localparam int STATUS_PARITY    = 3;
  localparam int STATUS_RETURN    = 4;
  localparam int STATUS_W         = 5;

endpackage
/* verilator lint_on UNUSEDPARAM */
