include = "signoff/faaborg_bin.limits.toml"
design = "design.json"

[files]
synth = "build/faaborg_bin/synth/faaborg_bin.v"
def = "build/faaborg_bin/final.def"
gds = "build/faaborg_bin/final.gds"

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
lef = "build/bin_slice/abstract/bin_slice.lef"
gds = "build/bin_slice/final.gds"
lib = { slow = "build/bin_slice/abstract/bin_slice_slow.lib", fast = "build/bin_slice/abstract/bin_slice_fast.lib" }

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

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "apb_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each caught by a two-flop synchronizer in every domain that reads it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flows of both levels"
