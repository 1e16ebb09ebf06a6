include = ["signoff/voq_top.limits.toml", "flow/top/voq_top_bumps.toml", "signoff/voq_top_common.toml"]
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

# The hardened slice; its views come from the slice's own flow
[[macro]]
name = "voq_slice"
lef = "$slice_views/voq_slice.lef"
gds = "$slice_gds"
report = "$slice_report"
lib = { slow = "$slice_views/voq_slice_SS.lib", typical = "$slice_views/voq_slice_TT.lib", fast = "$slice_views/voq_slice_FF.lib" }

# The next-pointer macro's model, which the parity ECO's testbench patches
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
