include = "signoff/dtg_top.limits.toml"
design = "design.json"

[files]
synth = "build/dtg_top/synth/dtg_top.v"
def = "build/dtg_top/final/dtg_top.def"
gds = "build/dtg_top/final/dtg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtg_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "dtg_slice"
lef = "build/dtg_slice/views/dtg_slice.lef"
gds = "build/dtg_slice/final/dtg_slice.gds"
lib = { slow = "build/dtg_slice/views/dtg_slice_slow.lib", fast = "build/dtg_slice/views/dtg_slice_fast.lib", typical = "build/dtg_slice/views/dtg_slice_typical.lib" }

[[macro]]
name = "dtg_frontend"
lef = "build/dtg_frontend/views/dtg_frontend.lef"
gds = "build/dtg_frontend/final/dtg_frontend.gds"
lib = { slow = "build/dtg_frontend/views/dtg_frontend_slow.lib", fast = "build/dtg_frontend/views/dtg_frontend_fast.lib", typical = "build/dtg_frontend/views/dtg_frontend_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# scan ports carry no data in functional mode, where scan_en and test_mode are held low; they keep the
# density budget so that the functional mode times them like the neighbouring interfaces
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
