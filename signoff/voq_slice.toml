include = ["signoff/voq_slice.limits.toml", "signoff/voq_slice_common.toml"]
design = "designs/voq_slice.json"
patience = 2

# The slice's build folder, which a trial layout can replace with -D slice_build=FOLDER
[vars]
slice_build = "build/slice"

[files]
synth = "$slice_build/synth/voq_slice.v"
def = "$slice_build/final/voq_slice.def"
gds = "$slice_build/final/voq_slice.gds"

# The next-pointer macro's model, which the parity ECO's testbench patches
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
