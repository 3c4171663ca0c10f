include = "signoff/fdir_top.limits.toml"
design = "designs/fdir_top.json"
patience = 4

[vars]
slice_views = "build/fdir_slice/views"

[files]
synth = "build/fdir_top/results/asap7/fdir_top/base/1_2_yosys.v"
odb = "build/fdir_top/results/asap7/fdir_top/base/6_final.odb"
gds = "build/fdir_top/results/asap7/fdir_top/base/6_final.gds"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Clocks, resets and the scan ports in functional mode, and every port in shift mode, where the specification
# gives only the scan ports. Each keeps the specification's driver and load.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fdir_slice"
lef = "$slice_views/fdir_slice.lef"
gds = "build/fdir_slice/results/asap7/fdir_slice/base/6_final.gds"
report = "build/fdir_slice/signoff_full/report.json"
lib = { slow = "$slice_views/fdir_slice_slow.lib", typical = "$slice_views/fdir_slice_typical.lib", fast = "$slice_views/fdir_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fdir_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdir_top_shift.sdc"]
