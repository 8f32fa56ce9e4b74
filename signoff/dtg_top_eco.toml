include = "signoff/dtg_top.limits.toml"
patience = 2
design = "$eco/src/design.json"

# the patched copy, the changed front-end and both tops laid out from the patched copy, which make writes under
# build/eco
[vars]
eco = "build/eco"

[files]
synth = "$eco/dtg_top/synth/dtg_top.v"
def = "$eco/dtg_top/final/dtg_top.def"
gds = "$eco/dtg_top/final/dtg_top.gds"

# release 1.1's top in the same outline, which the patched copy's changes reach
[frozen]
start = "build/dtg_top/final/dtg_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The trigger frame reset, the command port's kept command and the reset bypass gate change the top's logic, so the top is laid out again from the patched copy by its own stages, with a new netlist, placement, clock tree and wiring. The chip sees the same top: its ports, the place, layer and shape of every pin, the order of the pins along each edge, and the die and core are release 1.1's."

[power]
# supply bumps at a 38.4 um pitch, 8 by 6, with 20 um pads, one line a bump, from
# scripts/bump_sources.tcl (make bump-sources)
sources.VDD = [
  ["M9", 27.200, 15.880], ["M9", 27.200, 19.880], ["M9", 27.200, 23.880], ["M9", 27.200, 27.880], ["M9", 27.200, 31.880],
  ["M9", 104.000, 15.880], ["M9", 104.000, 19.880], ["M9", 104.000, 23.880], ["M9", 104.000, 27.880], ["M9", 104.000, 31.880],
  ["M9", 180.800, 15.880], ["M9", 180.800, 19.880], ["M9", 180.800, 23.880], ["M9", 180.800, 27.880], ["M9", 180.800, 31.880],
  ["M9", 257.600, 15.880], ["M9", 257.600, 19.880], ["M9", 257.600, 23.880], ["M9", 257.600, 27.880], ["M9", 257.600, 31.880],
  ["M9", 65.600, 54.280], ["M9", 65.600, 58.280], ["M9", 65.600, 62.280], ["M9", 65.600, 66.280], ["M9", 65.600, 70.280],
  ["M9", 142.400, 54.280], ["M9", 142.400, 58.280], ["M9", 142.400, 62.280], ["M9", 142.400, 66.280], ["M9", 142.400, 70.280],
  ["M9", 219.200, 54.280], ["M9", 219.200, 58.280], ["M9", 219.200, 62.280], ["M9", 219.200, 66.280], ["M9", 219.200, 70.280],
  ["M9", 296.000, 54.280], ["M9", 296.000, 58.280], ["M9", 296.000, 62.280], ["M9", 296.000, 66.280], ["M9", 296.000, 70.280],
  ["M9", 27.200, 92.680], ["M9", 27.200, 96.680], ["M9", 27.200, 100.680], ["M9", 27.200, 104.680], ["M9", 27.200, 108.680],
  ["M9", 104.000, 92.680], ["M9", 104.000, 96.680], ["M9", 104.000, 100.680], ["M9", 104.000, 104.680], ["M9", 104.000, 108.680],
  ["M9", 180.800, 92.680], ["M9", 180.800, 96.680], ["M9", 180.800, 100.680], ["M9", 180.800, 104.680], ["M9", 180.800, 108.680],
  ["M9", 257.600, 92.680], ["M9", 257.600, 96.680], ["M9", 257.600, 100.680], ["M9", 257.600, 104.680], ["M9", 257.600, 108.680],
  ["M9", 65.600, 131.080], ["M9", 65.600, 135.080], ["M9", 65.600, 139.080], ["M9", 65.600, 143.080], ["M9", 65.600, 147.080],
  ["M9", 142.400, 131.080], ["M9", 142.400, 135.080], ["M9", 142.400, 139.080], ["M9", 142.400, 143.080], ["M9", 142.400, 147.080],
  ["M9", 219.200, 131.080], ["M9", 219.200, 135.080], ["M9", 219.200, 139.080], ["M9", 219.200, 143.080], ["M9", 219.200, 147.080],
  ["M9", 296.000, 131.080], ["M9", 296.000, 135.080], ["M9", 296.000, 139.080], ["M9", 296.000, 143.080], ["M9", 296.000, 147.080],
  ["M9", 27.200, 169.480], ["M9", 27.200, 173.480], ["M9", 27.200, 177.480], ["M9", 27.200, 181.480], ["M9", 27.200, 185.480],
  ["M9", 104.000, 169.480], ["M9", 104.000, 173.480], ["M9", 104.000, 177.480], ["M9", 104.000, 181.480], ["M9", 104.000, 185.480],
  ["M9", 180.800, 169.480], ["M9", 180.800, 173.480], ["M9", 180.800, 177.480], ["M9", 180.800, 181.480], ["M9", 180.800, 185.480],
  ["M9", 257.600, 169.480], ["M9", 257.600, 173.480], ["M9", 257.600, 177.480], ["M9", 257.600, 181.480], ["M9", 257.600, 185.480],
  ["M9", 65.600, 207.880], ["M9", 65.600, 211.880], ["M9", 65.600, 215.880], ["M9", 65.600, 219.880], ["M9", 65.600, 223.880],
  ["M9", 142.400, 207.880], ["M9", 142.400, 211.880], ["M9", 142.400, 215.880], ["M9", 142.400, 219.880], ["M9", 142.400, 223.880],
  ["M9", 219.200, 207.880], ["M9", 219.200, 211.880], ["M9", 219.200, 215.880], ["M9", 219.200, 219.880], ["M9", 219.200, 223.880],
  ["M9", 296.000, 207.880], ["M9", 296.000, 211.880], ["M9", 296.000, 215.880], ["M9", 296.000, 219.880], ["M9", 296.000, 223.880],
]
sources.VSS = [
  ["M9", 62.400, 15.880], ["M9", 62.400, 19.880], ["M9", 62.400, 23.880], ["M9", 62.400, 27.880], ["M9", 62.400, 31.880],
  ["M9", 139.200, 15.880], ["M9", 139.200, 19.880], ["M9", 139.200, 23.880], ["M9", 139.200, 27.880], ["M9", 139.200, 31.880],
  ["M9", 216.000, 15.880], ["M9", 216.000, 19.880], ["M9", 216.000, 23.880], ["M9", 216.000, 27.880], ["M9", 216.000, 31.880],
  ["M9", 292.800, 15.880], ["M9", 292.800, 19.880], ["M9", 292.800, 23.880], ["M9", 292.800, 27.880], ["M9", 292.800, 31.880],
  ["M9", 24.000, 54.280], ["M9", 24.000, 58.280], ["M9", 24.000, 62.280], ["M9", 24.000, 66.280], ["M9", 24.000, 70.280],
  ["M9", 100.800, 54.280], ["M9", 100.800, 58.280], ["M9", 100.800, 62.280], ["M9", 100.800, 66.280], ["M9", 100.800, 70.280],
  ["M9", 177.600, 54.280], ["M9", 177.600, 58.280], ["M9", 177.600, 62.280], ["M9", 177.600, 66.280], ["M9", 177.600, 70.280],
  ["M9", 254.400, 54.280], ["M9", 254.400, 58.280], ["M9", 254.400, 62.280], ["M9", 254.400, 66.280], ["M9", 254.400, 70.280],
  ["M9", 62.400, 92.680], ["M9", 62.400, 96.680], ["M9", 62.400, 100.680], ["M9", 62.400, 104.680], ["M9", 62.400, 108.680],
  ["M9", 139.200, 92.680], ["M9", 139.200, 96.680], ["M9", 139.200, 100.680], ["M9", 139.200, 104.680], ["M9", 139.200, 108.680],
  ["M9", 216.000, 92.680], ["M9", 216.000, 96.680], ["M9", 216.000, 100.680], ["M9", 216.000, 104.680], ["M9", 216.000, 108.680],
  ["M9", 292.800, 92.680], ["M9", 292.800, 96.680], ["M9", 292.800, 100.680], ["M9", 292.800, 104.680], ["M9", 292.800, 108.680],
  ["M9", 24.000, 131.080], ["M9", 24.000, 135.080], ["M9", 24.000, 139.080], ["M9", 24.000, 143.080], ["M9", 24.000, 147.080],
  ["M9", 100.800, 131.080], ["M9", 100.800, 135.080], ["M9", 100.800, 139.080], ["M9", 100.800, 143.080], ["M9", 100.800, 147.080],
  ["M9", 177.600, 131.080], ["M9", 177.600, 135.080], ["M9", 177.600, 139.080], ["M9", 177.600, 143.080], ["M9", 177.600, 147.080],
  ["M9", 254.400, 131.080], ["M9", 254.400, 135.080], ["M9", 254.400, 139.080], ["M9", 254.400, 143.080], ["M9", 254.400, 147.080],
  ["M9", 62.400, 169.480], ["M9", 62.400, 173.480], ["M9", 62.400, 177.480], ["M9", 62.400, 181.480], ["M9", 62.400, 185.480],
  ["M9", 139.200, 169.480], ["M9", 139.200, 173.480], ["M9", 139.200, 177.480], ["M9", 139.200, 181.480], ["M9", 139.200, 185.480],
  ["M9", 216.000, 169.480], ["M9", 216.000, 173.480], ["M9", 216.000, 177.480], ["M9", 216.000, 181.480], ["M9", 216.000, 185.480],
  ["M9", 292.800, 169.480], ["M9", 292.800, 173.480], ["M9", 292.800, 177.480], ["M9", 292.800, 181.480], ["M9", 292.800, 185.480],
  ["M9", 24.000, 207.880], ["M9", 24.000, 211.880], ["M9", 24.000, 215.880], ["M9", 24.000, 219.880], ["M9", 24.000, 223.880],
  ["M9", 100.800, 207.880], ["M9", 100.800, 211.880], ["M9", 100.800, 215.880], ["M9", 100.800, 219.880], ["M9", 100.800, 223.880],
  ["M9", 177.600, 207.880], ["M9", 177.600, 211.880], ["M9", 177.600, 215.880], ["M9", 177.600, 219.880], ["M9", 177.600, 223.880],
  ["M9", 254.400, 207.880], ["M9", 254.400, 211.880], ["M9", 254.400, 215.880], ["M9", 254.400, 219.880], ["M9", 254.400, 223.880],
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
