include = "signoff/bin_slice.limits.toml"
design = "designs/bin_slice.json"

[files]
synth = "build/bin_slice/synth/bin_slice.v"
def = "build/bin_slice/orfs/results/asap7/bin_slice/base/6_final.def"
gds = "build/bin_slice/orfs/results/asap7/bin_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bin_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice_shift.sdc"]

# PORT BUDGETS
# Derived from the top in the slice flow's README. slice_id is tied at the top,
# so it carries only a token launch time.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 0.010]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pkt_credit"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "pkt_*"
input_ns = [0.045, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_rst_n"
input_ns = [0.045, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "da_*"
input_ns = [0.060, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lw_*"
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dq_*"
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "perf_*"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "flush_done"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
