rtl/voq_pkg.sv
rtl/voq_clock_gate.sv
rtl/voq_credit_account.sv
rtl/voq_credit_out.sv
rtl/voq_dequeue.sv
rtl/voq_drr.sv
rtl/voq_egress_buffer.sv
rtl/voq_enqueue.sv
rtl/voq_first_set.sv
rtl/voq_free_list.sv
rtl/voq_next_ptr.sv
rtl/voq_payload_bank.sv
rtl/voq_queue_state.sv
rtl/voq_read_queue.sv
rtl/voq_reset_sync.sv
rtl/voq_ring_node.sv
rtl/voq_slice.sv
rtl/voq_slice_input.sv
rtl/voq_slice_regs.sv
rtl/voq_sram_1r1w.sv
rtl/voq_sram_sp.sv
rtl/voq_sync.sv
rtl/voq_top.sv
rtl/voq_top_credit_merge.sv
rtl/voq_top_egress_arbiter.sv
rtl/voq_top_egress_chain.sv
rtl/voq_top_fault_decode.sv
rtl/voq_top_ingress.sv
rtl/voq_top_output_fifo.sv
rtl/voq_top_ring.sv
models/ICGx1_ASAP7_75t_R.v
models/fakeram_256x128.v
models/fakeram_256x64.v
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
tb/voq_ref_pkg.sv
tb/voq_sender.sv
tb/voq_ring_driver.sv
tb/voq_tb.sv
