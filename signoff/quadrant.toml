include = "signoff/quadrant.limits.toml"
design = "designs/quadrant.json"

[[mode]]
name = "func"
sdc = ["constraints/quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
