include = "signoff/faaborg_bin.limits.toml"
design = "design.json"

[vars]
slice_handoff = "build/bin_slice/views"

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
# The slice's hand-off abstract, whose M6 obstruction is open on the reserved
# tracks as the top's is. The top's flow read an abstract closed on all of M6,
# which the bus wires would cross.
[[macro]]
name = "bin_slice"
lef = "$slice_handoff/bin_slice.lef"
gds = "build/bin_slice/orfs/results/asap7/bin_slice/base/6_final.gds"
lib = { slow = "$slice_handoff/bin_slice_func_ss.lib", typical = "$slice_handoff/bin_slice_func_tt.lib", fast = "$slice_handoff/bin_slice_func_ff.lib" }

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
