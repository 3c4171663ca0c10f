include = "signoff/fdir_slice.limits.toml"
design = "designs/fdir_slice.json"

[files]
synth = "build/fdir_slice/results/asap7/fdir_slice/base/1_2_yosys.v"
odb = "build/fdir_slice/results/asap7/fdir_slice/base/6_final.odb"
gds = "build/fdir_slice/results/asap7/fdir_slice/base/6_final.gds"

# PORT BUDGETS
# The slice's ports face the top's S4 registers (requests) and S10 registers (responses) across the spine; the
# derivation is in the slice constraints.
[[timing.port]]
name = "core_reset"
modes = ["func"]
input_ns = [0.04, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_enable"
modes = ["func"]
input_ns = [0.04, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0.04, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.55]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fdir_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdir_slice_shift.sdc"]

# SCAN
# The RTL has the scan ports, with scan_out tied low. The flow swaps in scan flops and stitches the chains after
# synthesis, so the netlists are compared with the enable held low.
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
