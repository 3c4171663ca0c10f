include = "signoff/fdir_slice.limits.toml"
design = "designs/fdir_slice.json"

[files]
synth = "build/fdir_slice/results/asap7/fdir_slice/base/1_synth.v"
odb = "build/fdir_slice/results/asap7/fdir_slice/base/6_final.odb"
gds = "build/fdir_slice/results/asap7/fdir_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fdir_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdir_slice_shift.sdc"]
