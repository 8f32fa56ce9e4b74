include = "signoff/dtg_top_r32.limits.toml"
patience = 2
design = "$grade/src/design.json"

# the 32-row derivative's sources and layouts, which make writes under build/grade_r32 (GRADE=r32)
[vars]
grade = "build/grade_r32"

[files]
synth = "$grade/dtg_top/synth/dtg_top.v"
def = "$grade/dtg_top/final/dtg_top.def"
gds = "$grade/dtg_top/final/dtg_top.gds"

[power]
# supply bumps, one line a bump, from scripts/bump_sources.tcl (make bump-sources GRADE=r32)
sources.VDD = [
]
sources.VSS = [
]

[[mode]]
name = "func"
sdc = ["constraints/dtg_top_func_r32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtg_top_shift_r32.sdc"]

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
lef = "$grade/dtg_slice/views/dtg_slice.lef"
gds = "$grade/dtg_slice/final/dtg_slice.gds"
lib = { slow = "$grade/dtg_slice/views/dtg_slice_slow.lib", fast = "$grade/dtg_slice/views/dtg_slice_fast.lib", typical = "$grade/dtg_slice/views/dtg_slice_typical.lib" }

[[macro]]
name = "dtg_frontend"
lef = "$grade/dtg_frontend/views/dtg_frontend.lef"
gds = "$grade/dtg_frontend/final/dtg_frontend.gds"
lib = { slow = "$grade/dtg_frontend/views/dtg_frontend_slow.lib", fast = "$grade/dtg_frontend/views/dtg_frontend_fast.lib", typical = "$grade/dtg_frontend/views/dtg_frontend_typical.lib" }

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_port.ack", "u_ring.req"]
reason = "the four-phase request and acknowledge of the register ring, each through a two-flop dtg_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.meta_n", "u_core_reset.settled_n"]
reason = "the core reset pin clears the two asynchronous stages of its synchronizer, whose release is retimed to clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.meta_n", "u_ring_reset.settled_n"]
reason = "the ring reset pin clears the two asynchronous stages of its synchronizer, whose release is retimed to ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
reason = "in test_mode each reset synchronizer is bypassed and the pin drives the domain's synchronous reset, so that the tester controls reset; test_mode is 0 in functional operation"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_opcode", "u_ring.command_address", "u_ring.command_data"]
to = ["u_cmd_port.cfg_cmd_op", "u_cmd_port.cfg_cmd_addr", "u_cmd_port.cfg_cmd_data"]
reason = "the command hold register is loaded with the request and stays unchanged until the acknowledge has fallen; the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_port.status_opcode", "u_cmd_port.status_counters", "u_cmd_port.status_data"]
to = ["u_ring.hold_opcode", "u_ring.hold_counters", "u_ring.hold_data"]
reason = "the core's status register is loaded before the acknowledge rises and holds while it is high; the ring copies it on the synchronized acknowledge"
