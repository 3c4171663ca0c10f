include = "signoff/fdir_top.limits.toml"
design = "designs/fdir_top.json"
patience = 4

[vars]
slice_views = "build/fdir_slice/views"

[files]
synth = "build/fdir_top/results/asap7/fdir_top/base/1_2_yosys.v"
odb = "build/fdir_top/results/asap7/fdir_top/base/6_final.odb"
gds = "build/fdir_top/results/asap7/fdir_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fdir_slice"
lef = "$slice_views/fdir_slice.lef"
gds = "build/fdir_slice/results/asap7/fdir_slice/base/6_final.gds"
lib = { slow = "$slice_views/fdir_slice_slow.lib", fast = "$slice_views/fdir_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fdir_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdir_top_shift.sdc"]
