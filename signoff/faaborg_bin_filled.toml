include = "signoff/faaborg_bin.limits.toml"
design = "design.json"

[vars]
slice_views = "build/bin_slice/abstract"

# FILLED COPY
# The final layout with a wire on every reserved M6 track, for the layout
# checks alone (drc, lvs and routing).
[files]
synth = "build/faaborg_bin/synth/faaborg_bin.v"
def = "build/faaborg_bin/orfs/results/asap7/faaborg_bin/filled/6_final.def"
gds = "build/faaborg_bin/orfs/results/asap7/faaborg_bin/filled/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/faaborg_bin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/faaborg_bin_shift.sdc"]

# HARDENED SLICE
# Views written by the slice flow from its own layout.
[[macro]]
name = "bin_slice"
lef = "$slice_views/bin_slice.lef"
gds = "build/bin_slice/orfs/results/asap7/bin_slice/base/6_final.gds"
lib = { slow = "$slice_views/bin_slice_slow.lib", typical = "$slice_views/bin_slice_typical.lib", fast = "$slice_views/bin_slice_fast.lib" }

# SRAMS
# The kit's fakeregfile model has other ports than its LEF, so every macro is
# simulated by the project's own model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
