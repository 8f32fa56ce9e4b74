{
 "top": "dtg_top",
 "files": [
  "rtl/dtg_pkg.sv",
  "rtl/dtg_clock_gate.sv",
  "rtl/dtg_cmd_port.sv",
  "rtl/dtg_dens_fifo.sv",
  "rtl/dtg_fe_command.sv",
  "rtl/dtg_fe_distribute.sv",
  "rtl/dtg_fe_framing.sv",
  "rtl/dtg_fe_log.sv",
  "rtl/dtg_fe_mapper.sv",
  "rtl/dtg_fe_readout.sv",
  "rtl/dtg_fe_scaler.sv",
  "rtl/dtg_fe_trigger.sv",
  "rtl/dtg_frontend.sv",
  "rtl/dtg_reset_sync.sv",
  "rtl/dtg_ring.sv",
  "rtl/dtg_slice.sv",
  "rtl/dtg_slice_history.sv",
  "rtl/dtg_slice_mask.sv",
  "rtl/dtg_slice_readout.sv",
  "rtl/dtg_slice_sequencer.sv",
  "rtl/dtg_slice_update.sv",
  "rtl/dtg_sram_128x64.sv",
  "rtl/dtg_sram_256x128.sv",
  "rtl/dtg_sram_256x64.sv",
  "rtl/dtg_sram_64x256.sv",
  "rtl/dtg_sync.sv",
  "rtl/dtg_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dtg_tb",
  "files": [
   "model/dtg_model.sv",
   "tb/dtg_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ring",
   "+test=ring_reset",
   "+test=core_reset",
   "+test=backpressure",
   "+test=framing",
   "+test=duration",
   "+test=gaps",
   "+test=duration_hold",
   "+test=log",
   "+test=clear",
   "+test=frame_carry"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/dtg_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram_256x64",
  "dtg_slice",
  "dtg_frontend"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/dtg_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_spectrum_cycles",
  "claimed": 512
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Dominoputer modules: washing machine and LED matrix display (bachelor thesis), sections 3.3.2 and 3.4"
  ]
 }
}
