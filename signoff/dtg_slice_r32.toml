include = "signoff/dtg_slice_r32.limits.toml"
design = "$grade/src/designs/dtg_slice.json"

# the 32-row derivative's sources and layouts, which make writes under build/grade_r32 (GRADE=r32)
[vars]
grade = "build/grade_r32"

[files]
synth = "$grade/dtg_slice/synth/dtg_slice.v"
def = "$grade/dtg_slice/final/dtg_slice.def"
gds = "$grade/dtg_slice/final/dtg_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtg_slice_func_r32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtg_slice_shift_r32.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# every partition port is registered next to its pin, and the partition's SDC gives it 650 ps of outside delay
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition takes test_mode with the top's other test controls; the slice has no reset synchronizer or other test-mode logic of its own"
