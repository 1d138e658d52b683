include = "signoff/l1_cache.limits.toml"
design = "designs/l1_cache.json"

[[mode]]
name = "func"
sdc = ["constraints/l1_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1_cache_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
