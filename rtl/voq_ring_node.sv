// Control ring node of one slice. Every byte is forwarded one ring_clk cycle later, with the hop count
// of byte 0 decremented. When a frame arrives with hop 0 this node accepts its write or read, collects
// address and data from bytes 1 and 2, and moves the access to clk with a 4-phase req/ack handshake.
// The data of a completed read waits in a ring-side register until the next frame addressed here.

module voq_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clk,
  input  logic       clk_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_sof,
  output logic [7:0] ring_out_data,
  output logic       ring_out_sof,
  output logic       reg_valid,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ  = 2'b10;

  // ring_clk resets
  logic ring_reset_n;
  logic clk_alive;

  voq_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // The raw clk-domain reset is brought into ring_clk on its own, so that the ring side stops
  // accepting at once and abandons a handshake that the clk side will no longer answer.
  voq_reset_sync u_clk_alive_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (clk_alive)
  );

  // handshake wires
  logic       req;
  logic       req_sync;
  logic       ack;
  logic       ack_sync;
  logic       cmd_write;
  logic [7:0] addr_hold;
  logic [7:0] wdata_hold;
  logic [7:0] rdata_hold;

  // frame position
  logic [1:0] next_position;
  logic       byte0;
  logic       byte1;
  logic       byte2;
  logic       byte3;

  assign byte0 = ring_in_sof;
  assign byte1 = !ring_in_sof && (next_position == 2'd1);
  assign byte2 = !ring_in_sof && (next_position == 2'd2);
  assign byte3 = !ring_in_sof && (next_position == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      next_position <= 2'd0;
    end else if (ring_in_sof) begin
      next_position <= 2'd1;
    end else if (next_position != 2'd0) begin
      next_position <= next_position + 2'd1;
    end
  end

  // byte 0 decode
  logic [1:0] command;
  logic [3:0] hop;
  logic       addressed;
  logic       access;
  logic       loading;
  logic       idle;
  logic       accept;

  assign command   = ring_in_data[7:6];
  assign hop       = ring_in_data[3:0];
  assign addressed = byte0 && (hop == 4'd0);
  assign access    = (command == CMD_WRITE) || (command == CMD_READ);
  assign idle      = !req && !ack_sync;
  assign accept    = addressed && access && idle && clk_alive;

  // read data return
  logic [7:0] read_data;
  logic       read_pending;
  logic       frame_return;
  logic       complete;

  assign complete = req && ack_sync && clk_alive;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      frame_return <= 1'b0;
    end else if (byte0) begin
      frame_return <= addressed && read_pending;
    end else if (byte3) begin
      frame_return <= 1'b0;
    end
  end

  // A read that completes at the same edge as a return keeps read_pending set, so the new data
  // goes out with the next addressed frame and the older data leaves in this one.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      read_pending <= 1'b0;
      read_data    <= 8'd0;
    end else if (complete && !cmd_write) begin
      read_pending <= 1'b1;
      read_data    <= rdata_hold;
    end else if (byte3 && frame_return) begin
      read_pending <= 1'b0;
    end
  end

  // forwarding register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_data <= 8'd0;
      ring_out_sof  <= 1'b0;
    end else begin
      ring_out_sof <= ring_in_sof;
      if (byte0) begin
        ring_out_data[7:6] <= command;
        ring_out_data[5]   <= (hop == 4'd0) ? accept : ring_in_data[5];
        ring_out_data[4]   <= (hop == 4'd0) ? read_pending : ring_in_data[4];
        ring_out_data[3:0] <= hop - 4'd1;
      end else if (byte3 && frame_return) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // access collection and request
  // A frame cut short by a new sof before its byte 3 drops the access that it had been granted.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      loading <= 1'b0;
    end else if (!clk_alive) begin
      loading <= 1'b0;
    end else if (byte0) begin
      loading <= accept;
    end else if (byte3) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      req <= 1'b0;
    end else if (!clk_alive) begin
      req <= 1'b0;
    end else if (byte3 && loading) begin
      req <= 1'b1;
    end else if (complete) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      cmd_write  <= 1'b0;
      addr_hold  <= 8'd0;
      wdata_hold <= 8'd0;
    end else begin
      if (accept) begin
        cmd_write <= (command == CMD_WRITE);
      end
      if (byte1 && loading) begin
        addr_hold <= ring_in_data;
      end
      if (byte2 && loading) begin
        wdata_hold <= ring_in_data;
      end
    end
  end

  // synchronizers
  voq_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  voq_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // clk side
  // blocked comes out of reset set, so a request level left high from before the reset is never served.
  logic blocked;
  logic issue;
  logic sample;

  assign issue = req_sync && !blocked;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      blocked <= 1'b1;
    end else if (issue) begin
      blocked <= 1'b1;
    end else if (!req_sync) begin
      blocked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      reg_valid <= 1'b0;
      sample    <= 1'b0;
    end else begin
      reg_valid <= issue;
      sample    <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      reg_write <= 1'b0;
      reg_addr  <= 8'd0;
      reg_wdata <= 8'd0;
    end else if (issue) begin
      reg_write <= cmd_write;
      reg_addr  <= addr_hold;
      reg_wdata <= wdata_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      rdata_hold <= 8'd0;
    end else if (sample && !reg_write) begin
      rdata_hold <= reg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      ack <= 1'b0;
    end else if (sample && req_sync) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

endmodule
