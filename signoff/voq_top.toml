include = ["signoff/voq_top.limits.toml", "flow/top/voq_top_bumps.toml"]
design = "design.json"
patience = 3

# The slice's routed views and its whole sign-off run, which gives the slices' power; CI, which
# places the slice only, passes its abstract instead. A trial layout can replace the folders with -D.
[vars]
slice_views = "build/slice/views"
slice_gds = "build/slice/final/voq_slice.gds"
slice_report = "build/signoff_full/voq_slice/report.json"
top_build = "build/top"

[files]
synth = "$top_build/synth/voq_top.v"
def = "$top_build/final/voq_top.def"
gds = "$top_build/final/voq_top.gds"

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
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The hardened slice; its views come from the slice's own flow
[[macro]]
name = "voq_slice"
lef = "$slice_views/voq_slice.lef"
gds = "$slice_gds"
report = "$slice_report"
lib = { slow = "$slice_views/voq_slice_SS.lib", typical = "$slice_views/voq_slice_TT.lib", fast = "$slice_views/voq_slice_FF.lib" }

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
