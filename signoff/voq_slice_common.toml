# Modes, port budgets, macros and crossings of the slice, shared by the frozen design and its ECO

[[mode]]
name = "func"
sdc = ["constraints/voq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice_shift.sdc"]

# Slice port budget, one set for all eight placements (doc/plan.rst, Slice port budget)
[[timing.port]]
name = ["in_*", "crd_ret_*", "flt_*", "crd_taken"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["crd_valid", "crd_stream"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["out_grant"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["out_commit", "out_valid", "out_stream", "out_desc", "out_data"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from ring_clk flops to clk flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Clock-domain crossings of the ring node (doc/plan.rst, Control ring)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ack"]
reason = "four-phase request and acknowledge of a register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.addr_hold", "u_ring_node.wdata_hold", "u_ring_node.cmd_write"]
reason = "address, data and command are held in ring_clk flops while the request is high and are taken in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rdata_hold"]
reason = "read data is held in clk flops until the acknowledge falls and is taken in ring_clk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of the domain it resets; the ring side watches rst_n through a synchronizer of its own"
