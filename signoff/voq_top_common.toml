# Modes, kit macros and crossings of the top, shared by the frozen design and its ECO

[[mode]]
name = "func"
sdc = ["constraints/voq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_top_shift.sdc"]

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
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Crossings of the top (doc/plan.rst, Clocks, resets and test)
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice*.rst_n", "u_slice*.ring_rst_n"]
modes = ["func"]
reason = "each slice releases its own resets through two-flop synchronizers of its own domains, which the slice's own crossings check covers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of the domain it resets"
