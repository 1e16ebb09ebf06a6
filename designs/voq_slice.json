{
  "top": "voq_slice",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/voq_clock_gate.sv",
    "rtl/voq_credit_account.sv",
    "rtl/voq_credit_out.sv",
    "rtl/voq_dequeue.sv",
    "rtl/voq_drr.sv",
    "rtl/voq_egress_buffer.sv",
    "rtl/voq_enqueue.sv",
    "rtl/voq_first_set.sv",
    "rtl/voq_free_list.sv",
    "rtl/voq_next_ptr.sv",
    "rtl/voq_payload_bank.sv",
    "rtl/voq_queue_state.sv",
    "rtl/voq_read_queue.sv",
    "rtl/voq_reset_sync.sv",
    "rtl/voq_ring_node.sv",
    "rtl/voq_slice.sv",
    "rtl/voq_slice_input.sv",
    "rtl/voq_slice_regs.sv",
    "rtl/voq_sram_1r1w.sv",
    "rtl/voq_sram_sp.sv",
    "rtl/voq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voq_tb",
    "files": [
      "rtl/voq_top.sv",
      "rtl/voq_top_column_or.sv",
      "rtl/voq_top_credit_merge.sv",
      "rtl/voq_top_egress_arbiter.sv",
      "rtl/voq_top_egress_chain.sv",
      "rtl/voq_top_fault_decode.sv",
      "rtl/voq_top_ingress.sv",
      "rtl/voq_top_output_fifo.sv",
      "rtl/voq_top_ring.sv",
      "rtl/voq_top_round_robin.sv",
      "tb/voq_ref_pkg.sv",
      "tb/voq_sender.sv",
      "tb/voq_ring_driver.sv",
      "tb/voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_stream",
      "+test=drr_share",
      "+test=random_ready",
      "+test=bank_full",
      "+test=events",
      "+test=aba",
      "+test=credit_return",
      "+test=late_sender",
      "+test=resets",
      "+test=ring",
      "+test=random +seed=1"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/voq_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/voq_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
