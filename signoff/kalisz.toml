include = "signoff/kalisz.limits.toml"
design = "designs/kalisz.json"

[[mode]]
name = "func"
sdc = ["constraints/kalisz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalisz_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
