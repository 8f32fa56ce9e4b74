include = "signoff/dtg_top_reduced.limits.toml"
patience = 2
design = "$eco/src/design.json"

# the patched copy, the changed front-end and both tops laid out from the patched copy, which make writes under
# build/eco
[vars]
eco = "build/eco"

[files]
synth = "$eco/dtg_top/synth/dtg_top.v"
def = "$eco/dtg_top_reduced/final/dtg_top.def"
gds = "$eco/dtg_top_reduced/final/dtg_top.gds"

# release 1.1's top in the same outline, which the patched copy's changes reach
[frozen]
start = "build/dtg_top_reduced/final/dtg_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The trigger frame reset, the command port's kept command and the reset bypass gate change the top's logic, so the top is laid out again from the patched copy by its own stages, with a new netlist, placement, clock tree and wiring. The chip sees the same top: its ports, the place, layer and shape of every pin, the order of the pins along each edge, and the die and core are release 1.1's."

[power]
# supply bumps at a 38.4 um pitch, 8 by 6, with 20 um pads, one line a bump, from
# scripts/bump_sources.tcl (make bump-sources)
sources.VDD = [
  ["M9", 27.200, 6.160], ["M9", 27.200, 10.160], ["M9", 27.200, 14.160], ["M9", 27.200, 18.160], ["M9", 27.200, 22.160],
  ["M9", 104.000, 6.160], ["M9", 104.000, 10.160], ["M9", 104.000, 14.160], ["M9", 104.000, 18.160], ["M9", 104.000, 22.160],
  ["M9", 180.800, 6.160], ["M9", 180.800, 10.160], ["M9", 180.800, 14.160], ["M9", 180.800, 18.160], ["M9", 180.800, 22.160],
  ["M9", 257.600, 6.160], ["M9", 257.600, 10.160], ["M9", 257.600, 14.160], ["M9", 257.600, 18.160], ["M9", 257.600, 22.160],
  ["M9", 65.600, 44.560], ["M9", 65.600, 48.560], ["M9", 65.600, 52.560], ["M9", 65.600, 56.560], ["M9", 65.600, 60.560],
  ["M9", 142.400, 44.560], ["M9", 142.400, 48.560], ["M9", 142.400, 52.560], ["M9", 142.400, 56.560], ["M9", 142.400, 60.560],
  ["M9", 219.200, 44.560], ["M9", 219.200, 48.560], ["M9", 219.200, 52.560], ["M9", 219.200, 56.560], ["M9", 219.200, 60.560],
  ["M9", 296.000, 44.560], ["M9", 296.000, 48.560], ["M9", 296.000, 52.560], ["M9", 296.000, 56.560], ["M9", 296.000, 60.560],
  ["M9", 27.200, 82.960], ["M9", 27.200, 86.960], ["M9", 27.200, 90.960], ["M9", 27.200, 94.960], ["M9", 27.200, 98.960],
  ["M9", 104.000, 82.960], ["M9", 104.000, 86.960], ["M9", 104.000, 90.960], ["M9", 104.000, 94.960], ["M9", 104.000, 98.960],
  ["M9", 180.800, 82.960], ["M9", 180.800, 86.960], ["M9", 180.800, 90.960], ["M9", 180.800, 94.960], ["M9", 180.800, 98.960],
  ["M9", 257.600, 82.960], ["M9", 257.600, 86.960], ["M9", 257.600, 90.960], ["M9", 257.600, 94.960], ["M9", 257.600, 98.960],
  ["M9", 65.600, 121.360], ["M9", 65.600, 125.360], ["M9", 65.600, 129.360], ["M9", 65.600, 133.360], ["M9", 65.600, 137.360],
  ["M9", 142.400, 121.360], ["M9", 142.400, 125.360], ["M9", 142.400, 129.360], ["M9", 142.400, 133.360], ["M9", 142.400, 137.360],
  ["M9", 219.200, 121.360], ["M9", 219.200, 125.360], ["M9", 219.200, 129.360], ["M9", 219.200, 133.360], ["M9", 219.200, 137.360],
  ["M9", 296.000, 121.360], ["M9", 296.000, 125.360], ["M9", 296.000, 129.360], ["M9", 296.000, 133.360], ["M9", 296.000, 137.360],
  ["M9", 27.200, 159.760], ["M9", 27.200, 163.760], ["M9", 27.200, 167.760], ["M9", 27.200, 171.760], ["M9", 27.200, 175.760],
  ["M9", 104.000, 159.760], ["M9", 104.000, 163.760], ["M9", 104.000, 167.760], ["M9", 104.000, 171.760], ["M9", 104.000, 175.760],
  ["M9", 180.800, 159.760], ["M9", 180.800, 163.760], ["M9", 180.800, 167.760], ["M9", 180.800, 171.760], ["M9", 180.800, 175.760],
  ["M9", 257.600, 159.760], ["M9", 257.600, 163.760], ["M9", 257.600, 167.760], ["M9", 257.600, 171.760], ["M9", 257.600, 175.760],
  ["M9", 65.600, 198.160], ["M9", 65.600, 202.160], ["M9", 65.600, 206.160], ["M9", 65.600, 210.160], ["M9", 65.600, 214.160],
  ["M9", 142.400, 198.160], ["M9", 142.400, 202.160], ["M9", 142.400, 206.160], ["M9", 142.400, 210.160], ["M9", 142.400, 214.160],
  ["M9", 219.200, 198.160], ["M9", 219.200, 202.160], ["M9", 219.200, 206.160], ["M9", 219.200, 210.160], ["M9", 219.200, 214.160],
  ["M9", 296.000, 198.160], ["M9", 296.000, 202.160], ["M9", 296.000, 206.160], ["M9", 296.000, 210.160], ["M9", 296.000, 214.160],
]
sources.VSS = [
  ["M9", 62.400, 6.160], ["M9", 62.400, 10.160], ["M9", 62.400, 14.160], ["M9", 62.400, 18.160], ["M9", 62.400, 22.160],
  ["M9", 139.200, 6.160], ["M9", 139.200, 10.160], ["M9", 139.200, 14.160], ["M9", 139.200, 18.160], ["M9", 139.200, 22.160],
  ["M9", 216.000, 6.160], ["M9", 216.000, 10.160], ["M9", 216.000, 14.160], ["M9", 216.000, 18.160], ["M9", 216.000, 22.160],
  ["M9", 292.800, 6.160], ["M9", 292.800, 10.160], ["M9", 292.800, 14.160], ["M9", 292.800, 18.160], ["M9", 292.800, 22.160],
  ["M9", 24.000, 44.560], ["M9", 24.000, 48.560], ["M9", 24.000, 52.560], ["M9", 24.000, 56.560], ["M9", 24.000, 60.560],
  ["M9", 100.800, 44.560], ["M9", 100.800, 48.560], ["M9", 100.800, 52.560], ["M9", 100.800, 56.560], ["M9", 100.800, 60.560],
  ["M9", 177.600, 44.560], ["M9", 177.600, 48.560], ["M9", 177.600, 52.560], ["M9", 177.600, 56.560], ["M9", 177.600, 60.560],
  ["M9", 254.400, 44.560], ["M9", 254.400, 48.560], ["M9", 254.400, 52.560], ["M9", 254.400, 56.560], ["M9", 254.400, 60.560],
  ["M9", 62.400, 82.960], ["M9", 62.400, 86.960], ["M9", 62.400, 90.960], ["M9", 62.400, 94.960], ["M9", 62.400, 98.960],
  ["M9", 139.200, 82.960], ["M9", 139.200, 86.960], ["M9", 139.200, 90.960], ["M9", 139.200, 94.960], ["M9", 139.200, 98.960],
  ["M9", 216.000, 82.960], ["M9", 216.000, 86.960], ["M9", 216.000, 90.960], ["M9", 216.000, 94.960], ["M9", 216.000, 98.960],
  ["M9", 292.800, 82.960], ["M9", 292.800, 86.960], ["M9", 292.800, 90.960], ["M9", 292.800, 94.960], ["M9", 292.800, 98.960],
  ["M9", 24.000, 121.360], ["M9", 24.000, 125.360], ["M9", 24.000, 129.360], ["M9", 24.000, 133.360], ["M9", 24.000, 137.360],
  ["M9", 100.800, 121.360], ["M9", 100.800, 125.360], ["M9", 100.800, 129.360], ["M9", 100.800, 133.360], ["M9", 100.800, 137.360],
  ["M9", 177.600, 121.360], ["M9", 177.600, 125.360], ["M9", 177.600, 129.360], ["M9", 177.600, 133.360], ["M9", 177.600, 137.360],
  ["M9", 254.400, 121.360], ["M9", 254.400, 125.360], ["M9", 254.400, 129.360], ["M9", 254.400, 133.360], ["M9", 254.400, 137.360],
  ["M9", 62.400, 159.760], ["M9", 62.400, 163.760], ["M9", 62.400, 167.760], ["M9", 62.400, 171.760], ["M9", 62.400, 175.760],
  ["M9", 139.200, 159.760], ["M9", 139.200, 163.760], ["M9", 139.200, 167.760], ["M9", 139.200, 171.760], ["M9", 139.200, 175.760],
  ["M9", 216.000, 159.760], ["M9", 216.000, 163.760], ["M9", 216.000, 167.760], ["M9", 216.000, 171.760], ["M9", 216.000, 175.760],
  ["M9", 292.800, 159.760], ["M9", 292.800, 163.760], ["M9", 292.800, 167.760], ["M9", 292.800, 171.760], ["M9", 292.800, 175.760],
  ["M9", 24.000, 198.160], ["M9", 24.000, 202.160], ["M9", 24.000, 206.160], ["M9", 24.000, 210.160], ["M9", 24.000, 214.160],
  ["M9", 100.800, 198.160], ["M9", 100.800, 202.160], ["M9", 100.800, 206.160], ["M9", 100.800, 210.160], ["M9", 100.800, 214.160],
  ["M9", 177.600, 198.160], ["M9", 177.600, 202.160], ["M9", 177.600, 206.160], ["M9", 177.600, 210.160], ["M9", 177.600, 214.160],
  ["M9", 254.400, 198.160], ["M9", 254.400, 202.160], ["M9", 254.400, 206.160], ["M9", 254.400, 210.160], ["M9", 254.400, 214.160],
]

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
lef = "$eco/dtg_frontend/views/dtg_frontend.lef"
gds = "$eco/dtg_frontend/final/dtg_frontend.gds"
lib = { slow = "$eco/dtg_frontend/views/dtg_frontend_slow.lib", fast = "$eco/dtg_frontend/views/dtg_frontend_fast.lib", typical = "$eco/dtg_frontend/views/dtg_frontend_typical.lib" }
report = "build/signoff/dtg_frontend_eco/report.json"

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
modes = ["shift"]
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
