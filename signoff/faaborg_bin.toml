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

# APB BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_write", "u_apb.cmd_addr", "u_apb.cmd_wdata"]
to = ["u_bridge.reg_write", "u_bridge.reg_addr", "u_bridge.reg_wdata"]
reason = "the command is held from the request until the acknowledge returns, and is loaded in the core domain after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.resp_rdata", "u_bridge.resp_error"]
to = ["u_bridge.cmd_rdata", "u_bridge.cmd_error"]
reason = "the response is held from the acknowledge until the request drops, and is loaded in the APB domain after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset_n"]
reason = "the core reset is seen in the APB domain through its own two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flows of both levels"

# PORTS BEYOND THE SPECIFICATION'S
# The link, AXI and APB ports keep their functional budgets in shift mode. The
# scan ports have 300 ps in functional mode, where they carry no function,
# and 3 ns in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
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

# FIXED PORT VALUES
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast"]
reason = "every write is one aligned 16-byte beat: AWLEN 0, AWSIZE 4, AWBURST INCR, WSTRB all ones, WLAST 1 and address bits 3:0 zero, as the interface document gives them"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts a transfer on PSEL alone and raises PREADY no earlier than the access phase, so PENABLE carries nothing that it needs"
