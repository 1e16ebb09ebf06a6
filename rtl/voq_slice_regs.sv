// Slice registers on the control ring: a DRR quantum per stream, the sticky status bits and the
// read-only STREAMS value. Read data is registered at the access and sampled by the ring node a
// cycle later. A status bit set in the same cycle as a write that clears it stays set.

module voq_slice_regs
  import voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [7:0]           reg_addr,
  input  logic [7:0]           reg_wdata,
  output logic [7:0]           reg_rdata,
  input  logic [STATUS_W-1:0]  status_set,
  output logic [QUANTUM_W-1:0] quantum [STREAMS]
);

  logic [STATUS_W-1:0] status;
  logic                write;

  assign write = reg_valid && reg_write;

  // quanta
  for (genvar s = 0; s < STREAMS; s++) begin : g_quantum
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quantum[s] <= QUANTUM_W'(1);
      end else if (write && (reg_addr == 8'(s))) begin
        quantum[s] <= reg_wdata;
      end
    end
  end

  // status, write 1 to clear
  logic [STATUS_W-1:0] status_clear;

  assign status_clear = (write && (reg_addr == REG_STATUS)) ? reg_wdata[STATUS_W-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // read data
  logic [7:0] read_value;

  always_comb begin
    read_value = '0;
    if (reg_addr < 8'(STREAMS)) begin
      read_value = quantum[reg_addr[SW-1:0]];
    end else if (reg_addr == REG_STATUS) begin
      read_value = 8'(status);
    end else if (reg_addr == REG_STREAMS) begin
      read_value = 8'(STREAMS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid) begin
      reg_rdata <= read_value;
    end
  end

endmodule
