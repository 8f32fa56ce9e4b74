include = "signoff/dtg_frontend_r32.limits.toml"
design = "$grade/src/designs/dtg_frontend.json"

# the 32-row derivative's sources and layouts, which make writes under build/grade_r32 (GRADE=r32)
[vars]
grade = "build/grade_r32"

[files]
synth = "$grade/dtg_frontend/synth/dtg_frontend.v"
def = "$grade/dtg_frontend/final/dtg_frontend.def"
gds = "$grade/dtg_frontend/final/dtg_frontend.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtg_frontend_func_r32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtg_frontend_shift_r32.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
reason = "every partition takes test_mode with the top's other test controls; the front-end has no reset synchronizer or other test-mode logic of its own"

[[allow]]
what = "constant_output"
names = ["cfg_sts[114]", "cfg_sts[115]", "cfg_sts[116]", "cfg_sts[117]", "cfg_sts[118]", "cfg_sts[119]", "cfg_sts[120]", "cfg_sts[121]", "cfg_sts[64]", "cfg_sts[65]", "cfg_sts[66]", "cfg_sts[67]", "cfg_sts[68]", "cfg_sts[69]", "cfg_sts[70]", "cfg_sts[71]", "cfg_sts[72]", "cfg_sts[73]", "cfg_sts[74]", "cfg_sts[75]", "cfg_sts[76]", "cfg_sts[77]", "cfg_sts[78]", "cfg_sts[79]", "cfg_sts[80]", "cfg_sts[81]", "cfg_sts[82]", "cfg_sts[83]", "cfg_sts[84]", "cfg_sts[85]", "cfg_sts[86]", "cfg_sts[87]"]
reason = "the status bus keeps the bit positions of the ring's status word; bits 121 to 114 are the ring's ignored-strobe count, filled in at the top, and bits 87 to 64 are zero in the status word, so the front-end drives both as 0 and the top does not store them"
