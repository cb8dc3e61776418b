include = "signoff/faaborg_bin.limits.toml"
design = "design.json"

[vars]
slice_views = "build/bin_slice/abstract"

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

# PORTS BEYOND THE SPECIFICATION'S
# The link, AXI and APB ports keep their functional budgets in shift mode. The
# scan ports have 450 ps in functional mode and 3 ns in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
