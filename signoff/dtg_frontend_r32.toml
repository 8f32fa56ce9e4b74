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

[[allow]]
what = "unread_input"
names = ["cfg_cmd_data[32]", "cfg_cmd_data[33]", "cfg_cmd_data[34]", "cfg_cmd_data[35]", "cfg_cmd_data[36]", "cfg_cmd_data[37]", "cfg_cmd_data[38]", "cfg_cmd_data[39]", "cfg_cmd_data[40]", "cfg_cmd_data[41]", "cfg_cmd_data[42]", "cfg_cmd_data[43]", "cfg_cmd_data[44]", "cfg_cmd_data[45]", "cfg_cmd_data[46]", "cfg_cmd_data[47]", "cfg_cmd_data[48]", "cfg_cmd_data[49]", "cfg_cmd_data[50]", "cfg_cmd_data[51]", "cfg_cmd_data[52]", "cfg_cmd_data[53]", "cfg_cmd_data[54]", "cfg_cmd_data[55]", "cfg_cmd_data[56]", "cfg_cmd_data[57]", "cfg_cmd_data[58]", "cfg_cmd_data[59]", "cfg_cmd_data[60]", "cfg_cmd_data[61]", "cfg_cmd_data[62]", "cfg_cmd_data[63]"]
reason = "at 32 rows MASK_WRITE takes its mask bits from data bits 31:0 and ignores bits 63:32, and no other command reads them (WRITE_REG takes the low bits of its register's width, at most 16); the command port keeps the ring's 64-bit data field"
