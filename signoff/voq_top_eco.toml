include = ["signoff/voq_top.limits.toml", "flow/top/voq_top_bumps.toml", "signoff/voq_top_common.toml"]
design = "$eco/design.json"
patience = 3

# The ECO's build folder, the frozen top that it starts from and the ECO'd slice's whole sign-off
# run, which a trial can replace with -D
[vars]
eco = "build/eco"
frozen_top = "build/top"
slice_report = "build/signoff_full/voq_slice_eco/report.json"

# The top's own logic is not patched, so its synthesis is the frozen one.
[files]
synth = "$frozen_top/synth/voq_top.v"
def = "$eco/top/final/voq_top.def"
gds = "$eco/top/final/voq_top.gds"

# The ECO starts from the frozen routed top before fill and keeps its outline, its ports and pins,
# its clock tree and every placed cell where it stood, the slices included.
[frozen]
start = "$frozen_top/5_4_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO'd slice
[[macro]]
name = "voq_slice"
lef = "$eco/slice/views/voq_slice.lef"
gds = "$eco/slice/final/voq_slice.gds"
report = "$slice_report"
lib = { slow = "$eco/slice/views/voq_slice_SS.lib", typical = "$eco/slice/views/voq_slice_TT.lib", fast = "$eco/slice/views/voq_slice_FF.lib" }

# The next-pointer macro's model as the ECO's testbench patch leaves it, with its write log and
# the error injection through the bench's package
[[macro]]
name = "fakeregfile_128x64"
model = ["$eco/src/models/fakeregfile_128x64.v"]
