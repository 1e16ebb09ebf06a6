include = ["signoff/voq_slice.limits.toml", "signoff/voq_slice_common.toml"]
design = "$eco/designs/voq_slice.json"
patience = 2

# The ECO's build folder and the frozen slice that it starts from, which a trial can replace with -D
[vars]
eco = "build/eco"
frozen = "build/slice"

# The patched RTL's own synthesis, which the ECO'd database equals at every endpoint
[files]
synth = "$eco/slice/synth/voq_slice.v"
def = "$eco/slice/final/voq_slice.def"
gds = "$eco/slice/final/voq_slice.gds"

# The ECO starts from the frozen routed slice before fill and keeps its outline, its ports and pins,
# and every placed cell where it stood, the macros included.
[frozen]
start = "$frozen/10_route_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_next_ptr.u_next.g_d128.u_regfile_4161", "u_next_ptr.u_next.g_d128.u_regfile_4168",
  "u_next_ptr.u_next.g_d128.u_regfile_4175", "u_next_ptr.u_next.g_d128.u_regfile_4182"]
reason = "the four frozen cells whose every load the netlist patch moved to a new driver, which the ECO removes as dead gates"

# Fewer than 3% of the frozen slice's 42,273 instances change (added, removed, resized or moved).
[[goal]]
figure = "changed_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1268

# The next-pointer macro's model as the ECO's testbench patch leaves it, with its write log and
# the error injection through the bench's package
[[macro]]
name = "fakeregfile_128x64"
model = ["$eco/src/models/fakeregfile_128x64.v"]
