include = "signoff/dtg_frontend.limits.toml"
design = "designs/dtg_frontend.json"

[files]
synth = "build/dtg_frontend/synth/dtg_frontend.v"
def = "build/dtg_frontend/final/dtg_frontend.def"
gds = "build/dtg_frontend/final/dtg_frontend.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtg_frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtg_frontend_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
