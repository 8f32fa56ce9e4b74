# Lefkada-DTG

Lefkada-DTG is the density trigger of a real-time spectrum analyzer's signal-analysis ASIC. It takes 2048-bin
spectra at four bins per cycle, keeps a 512-column by 64-row density map of the last 4 to 16 spectra, fires a
trigger with a 48-bit frame number when in each of a programmed number of consecutive spectra some masked cell of
the map is above a threshold, logs the last 256 triggers, and streams the map as 8-bit density. It is built in
ASAP7 as one front-end partition, four slice partitions and a top level, with 29 SRAM macros, in two speed
grades, 1.0 GHz and 1.1 GHz, and in two outlines, the base outline and a reduced one without the north 8% of the
height. A 32-row derivative for a lower-cost analyzer, with 21 SRAM macros, has had its first full pass and is
not signed off (below).

<img src="runs/img/dtg_top_routed_small.png" width="480" alt="Routed top level in the base outline: four slices, the front-end between them">

This is release 1.5, built from commit 61e4023. It holds two grades of the same function and outline:

- The 1.0 GHz grade is release 1.2 as it was (built then from 18c2e96): the frozen RTL laid out as release 1.1,
  with the trigger rearm as a metal-only ECO of the routed front-end (`eco/`, `make eco-patch`, `make
  eco-final`). Its layouts, views, derived patch and changed front-end rebuild byte for byte the same from this
  commit, GDS time stamps aside.
- The 1.1 GHz grade (`GRADE=1100`, `build/grade_1100`) is a full-layer implementation of release 1.2's function
  at a 909 ps clock, in both outlines, with the same die, top-level pins and supply bumps, so the chip needs no
  change to take it (`make compare-pins-release GRADE=1100`). Its RTL is release 1.2's with two changes: the
  top's `trig_frame` register is cleared with the core reset, and each SRAM macro's clock comes through a clock
  gate opened by the macro's chip enable, which halves the grade's power at the workload (below).

The figures come from one `make signoff` in a fresh clone of that commit with the locked limits beside it (run
release-1.5 in `runs/README.rst`, record `runs/2026-12-27-release-1.5.rst`), 131 minutes. It gave
SIGNOFF PASS at all eight configurations, dtg_slice, dtg_frontend_eco, dtg_top_eco and dtg_top_reduced_eco for
the 1.0 GHz grade and dtg_slice_1100, dtg_frontend_1100, dtg_top_1100 and dtg_top_reduced_1100 for the 1.1 GHz
grade, with both outlines' pins of the 1.1 GHz grade identical to release 1.2's, both grades' hand-off views
built, and every own check of both outlines of both grades passing but one: `memory-gate-proof-bad` failed in
that run, because its proof runs joined make's job server under `make -j2` and two of them waited for a slot
until their time limit. Commit aa8410d gives those runs a job server of their own, and in the same clone at
aa8410d `make -j2 GRADE=1100 memory-gate-proof memory-gate-proof-bad` passed. A second whole `make signoff`,
in a fresh clone of bd3b7c8 after the job server fixes, passed every level and every check of both grades in
151 minutes (run signoff-bd3b7c8, record `runs/2026-12-27-signoff-bd3b7c8.rst`). The 32-row derivative's
later changes to the flow scripts leave both grades' 104 layout and view files and the derived patch byte for
byte as that run built them, and the own checks whose scripts changed pass again on both grades. `signoff
lock` passes.

<img src="runs/img/dtg_top_1100_routed_small.png" width="320" alt="Routed top level of the 1.1 GHz grade in the base outline">

Since release 1.4, all in the 1.1 GHz grade (record `runs/2026-12-26-power-recovery.rst`):

- The sign-off power at the workload was 145.8 mW, and 59% of it was the SRAM macros' Liberty clock-pin
  energy, charged on every clock edge whatever the enable (2.96 mW a macro), while the macros' enables are high
  in 0.06% to 12.9% of the workload's cycles (`make power-breakdown GRADE=1100` gives the breakdown of every
  level). Each macro's clock now comes through a clock gate opened by its chip enable, with the scan enable on
  its test enable (`grade/1100/memory-clock-gates.patch`, five gates a slice and one in the front-end). The
  block draws 67.93 mW at the base top and 67.75 mW at the reduced top, against the goal of at most
  131.2 mW.
- A proof for each memory model shows the gated memory keeping the same array and read port as one on the free
  clock (`make memory-gate-proof`, with `memory-gate-proof-bad`), a monitor in the grade's testbench requires
  each memory's clock to pulse exactly in the cycles in which a unit asked for an access (`make
  memory-clock-check`, with `memory-clock-check-mutants` catching the slice's three surviving mutants), and
  `make gate-enables` gives the gates' enable timing on the final layouts. The plan of the change was reviewed
  once (`doc/design_review.rst`, M1 to M12).
- The tops' repair before detailed routing keeps slews 20% under their limit (`SLEW_MARGIN`), after the reduced
  top left a scan enable branch of 44 loads at 0.36 ns against 0.32 ns on its extracted wires.

## Targets and results

Setup is the sign-off command's at SS, hold the worse of SS and FF. Figures that rest on the SRAMs'
typical-only Liberty are estimates. The 1.0 GHz columns are release 1.2's (run release-1.2, commit 18c2e96),
whose layouts this commit rebuilds unchanged. The 1.1 GHz columns come from run release-1.5 at commit
61e4023. The last column names the check or step that gave each figure.

| Target | Specified | 1.0 GHz, base | 1.0 GHz, reduced | 1.1 GHz, base | 1.1 GHz, reduced | From |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS at all four | PASS (reduced top) | PASS at all four | PASS (reduced top) | sign-off |
| Core clock, setup | 1.0 GHz (1.1 GHz grade: 909 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +51.9 ps, front-end +23.0 ps, top +138.7 ps | top +115.5 ps | slice +40.6 ps, front-end +32.3 ps, top +79.1 ps | top +25.9 ps | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | slice +5.3 ps, front-end +10.1 ps, top +10.8 ps | top +9.0 ps | slice +8.2 ps, front-end +14.6 ps, top +8.7 ps | top +11.0 ps | sign-off slack |
| Flat timing across the levels | met in func and shift at SS and FF | func: setup +20.7 ps, hold +11.3 ps; shift: setup +799.6 ps | func: setup +20.7 ps, hold +9.4 ps | func: setup +24.8 ps, hold +9.4 ps; shift: setup +726.4 ps, hold +9.4 ps | func: setup +24.8 ps, hold +7.5 ps; shift: setup +731.8 ps | make flat-timing |
| Timing models against the layouts | (own check) at most 2 ps optimistic, 10 ps pessimistic | within +0.8 and -0.7 ps | within +1.2 and -1.3 ps | within +0.5 and -0.75 ps | within +0.38 and -0.76 ps | make model-check |
| Sustained input | one spectrum per 512 cycles | 512 cycles per spectrum | same RTL | 512 cycles per spectrum | same RTL | bench workload |
| Trigger latency | at most 19 cycles | 16 cycles | same RTL | 16 cycles | same RTL | bench workload |
| Frame number | 48 bits, one per spectrum | proved on the RTL for all 48 bits | same RTL | proved on the copy | same RTL | make formal, make eco-formal |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught | release 1.2's record | same RTL | top: lines 100%, branches 99.4%, mutants 28 of 30 and 20 of 20; slice 28 of 30 and 19 of 20 (release 1.4: 29 of 30) | same | sign-off coverage, mutants |
| Port budgets | 450, 500, 550 ps; ring 4 ns | met, port skew 17.0 ps (clk) | met, 12.2 ps | met, port skew 18.5 ps (at most 45.5) | met, 18.8 ps | sign-off clocks |
| Port buffers | (own check) each port's first cell, within 20 um of its pin | not checked (release 1.2 as built) | 64 over 20 um, 70 behind repair buffers (`make port-buffers-bad`) | all within 2.38 um | all within 1.84 um | make port-buffers |
| Starting utilization | 52% in slices and front-end | 52.07% (slice), 51.98% (front-end) | same partitions | 52.15% (slice), 51.90% (front-end) | same partitions | make targets |
| Outline | about 1.3 times as wide as tall; reduced: 8% of the height off the north edge | 307.908 x 239.76 um, 73,824 um2 (goal at most 73,830), 1.28 | 307.908 x 220.32 um, 67,838 um2 | same die | same die | sign-off goals |
| Kept pins | west, south and east unchanged, north moved with the edge; the 1.1 GHz grade as release 1.2 | - | 174 pins identical, 49 north pins 19.44 um lower in order | all 223 pins identical to release 1.2's base top | all 223 pins identical to release 1.2's reduced top | make compare-pins, make compare-pins-release |
| Channels | at most 12 um | 11.862 um widest | 11.862 um | 11.862 um | 11.862 um | make targets |
| M7 for the chip's buses | a third of the tracks left free | 33.5% blocked in stripes | 33.5% | 33.5% | 33.5% | make targets |
| SLVT share | at most 32% of cells | 0.3% (slice), 4.7% (front-end), 2.1% (top) | 2.2% (top) | 2.1% (slice), 11.3% (front-end), 1.6% (top) | 3.2% (top) | make targets |
| Static IR drop | at most 3% per rail, 1.0% per partition and 2.0% at the top | top 1.85% VDD, 1.73% VSS; worst sum 2.26% | top 1.66% VDD, 1.39% VSS | top 1.12% VDD, 0.96% VSS; slice 0.21% and 0.53%, front-end 0.45% and 0.52%; worst sum 1.57%; memories at their 1.1 GHz power | top 0.57% VDD, 0.51% VSS; worst sum 1.04% | sign-off ir, make targets |
| Power at the workload | 1.1 GHz grade: at most 131.2 mW (release 1.4: 145.8 mW) | block 132.8 mW, leakage 3.76 mW | block 132.6 mW | block 67.93 mW (slice 15.50, front-end 3.51), leakage 3.79 mW | block 67.75 mW | sign-off power and goals, make power-breakdown |
| Scan | full scan, balanced chains | 15 core chains of 923 or 924 flops, ring chain 315, all 16 shift | same chains | 15 chains of 923 or 924, ring chain 315, all 16 shift | same chains | make scan-sim |
| Spare cells | about 1% of each level's placed cells | 117 a slice, 72 front-end (2 used), 126 top; 664 of 666 left | 126 top | 117 a slice, 72 front-end, 126 top; 666 left | 126 top | make size |
| Size | about 107,000 cells | 64,794 placed function cells | 64,332 | 63,120 placed function cells | 64,419 | make size |

## 32-row derivative, first pass

The derivative (`GRADE=r32`, `build/grade_r32`) is the 1.1 GHz grade's RTL with ROWS = 32 at the 1.0 GHz
clock: two 64x256 count macros a slice and 21 SRAM macros in the block, made as a patched copy (`grade/r32`)
so that release 1.2 and the 1.1 GHz grade rebuild as they were. Its specification is the section "32-row
derivative" of `doc/interface.rst`, its plan the section of the same name in `doc/plan.rst`, and its plan's
review rows R1 to R9 of `doc/design_review.rst`. Its RTL is frozen at `grade/r32/rows.patch` of e2515a8. Its
first full pass took dtg_slice_r32, dtg_frontend_r32 and dtg_top_r32 to GDS and through the sign-off command
in every mode (commits e2515a8 to f928657 for the layouts, record `runs/2026-12-27-derivative-first-pass.rst`).
The sign-off command gives SIGNOFF PASS at all three levels, but the derivative is not signed off: its slice
starts at 35.71% utilization against the requirements' 52%, and `make targets GRADE=r32` fails that line (19 of
20 lines pass).

<img src="runs/img/dtg_top_r32_routed.png" width="320" alt="Routed top level of the 32-row derivative">

| Target | Specified | Derivative | From |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS at all three levels (second runs; the first runs failed only record, structure and levels) | sign-off |
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +37.1 ps, front-end +40.3 ps, top +100.2 ps | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | slice +11.8 ps, front-end +13.0 ps, top +9.7 ps | sign-off slack |
| Placed timing before the clock tree | within about 5% of the period | slice -3.3 ps (reset port), front-end +20.9 ps, top +0.9 ps | flow, place stage |
| Flat timing across the levels | met in func and shift at SS and FF | func: setup +31.7 ps, hold +2.3 ps (FF); shift: setup +790.1 ps | make flat-timing GRADE=r32 |
| Timing models against the layouts | (own check) at most 2 ps optimistic, 10 ps pessimistic | within +0.47 and -0.70 ps | make model-check GRADE=r32 |
| Sustained input, trigger latency | one spectrum per 512 cycles, at most 19 cycles | 512 cycles, 16 cycles | bench workload |
| Frame number | 48 bits, one per spectrum | proved on the derivative's front-end | make derivative-formal GRADE=r32 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught | top: 100%, 99.7%, 28 of 30, 19 of 20; slice: 100%, 100%, 29 of 30, 19 of 20; front-end: 100%, 100%, 28 of 30, 19 of 20 | sign-off coverage, mutants |
| Port budgets | 450, 500, 550 ps; ring 4 ns | met, port skew 13.5 ps | sign-off clocks |
| Port buffers | (own check) each port's first cell, within 20 um of its pin | all within 1.30 um | make port-buffers GRADE=r32 |
| Top pins | release 1.2's edges, in its order on each edge | all 223 on release 1.2's edges and layers, in its order on each layer | make pin-order GRADE=r32 |
| Starting utilization | 52% in slices and front-end | slice 35.71% (missed), front-end 52.53%; on the final layouts the standard cells fill 43.6% (slice) and 64.0% (front-end) of the area free of macros | make targets GRADE=r32, sign-off cell area |
| Outline | about 1.3 times as wide as tall | 286.416 x 220.32 um, 63,103 um2, 1.30; slice 83.376 x 105.84 um, front-end 50.922 x 45.36 um | sign-off figures |
| Channels | at most 12 um | 11.67 um widest | make targets GRADE=r32 |
| M7 for the chip's buses | a third of the tracks left free | 33.5% blocked in stripes | make targets GRADE=r32 |
| SLVT share | at most 32% of cells | 2.9% (slice), 4.5% (front-end), 1.7% (top) | make targets GRADE=r32 |
| Static IR drop | 1.0% per partition, 2.0% at the top, 3% in all | slice 0.30%, front-end 0.55%, top 0.58% (worst rails); worst sum 1.13% | sign-off ir, make targets GRADE=r32 |
| Power at the workload | (estimate) | block 44.58 mW | sign-off power |
| Scan | full scan, balanced chains | 15 core chains of 662 or 663 flops, ring chain 315, all 16 shift | make scan-sim GRADE=r32 |
| Spare cells | about 1% of each level's placed cells | 63 a slice, 72 front-end, 126 top (450 of 46,469) | make size GRADE=r32 |
| Size | 32 to 64 rows accepted at two 64x256 macros per 32 rows | 46,469 placed function cells, 21 macros | make size GRADE=r32 |

Open in the derivative:

- The slice starts at 35.71% utilization against 52%. With its two count macros stacked, each bit of the write
  word runs about 50 um between their pins, and three floorplans at 52% overflowed the global route by 3,585 to
  9,553 gcell edges; only an 11.2 um datapath channel routed clean. Duplicating the update datapath, one at
  each count macro, would shorten those wires and let the slice shrink; it changes the frozen RTL and needs a
  report's reason, which the first pass's record gives.
- The memory clock monitor is not in the sign-off command's testbench: the command's design check refuses a
  testbench that binds into the design, and its mutant check simulates one flattened netlist (tool: row in
  `tb/pending`). `make derivative-memory-clock GRADE=r32` runs it in every test, and `-bad` shows it catching
  the slice's two sign-off survivors, which only clock a count macro without a request.
- The locked testbench does not check the density stream's pace, so the front-end's mutant 2 (readout requests
  every 6 cycles in place of 8) survives sign-off's mutant check. A monitor of the project's own (`make
  derivative-readout-pace GRADE=r32`) requires any two column requests to be at least 8 cycles apart in all 12
  tests, and `derivative-readout-pace-bad` shows it failing that mutant; like the memory clock monitor it runs
  outside sign-off.
- The top's west and east pins keep release 1.2's order on each layer, but the interleave of their M4 and M6
  pins differs.
- The derivative is not part of `make signoff`. `make signoff-r32` ran end to end at cdded96 in the main
  checkout (46 minutes): SIGNOFF PASS at its three levels and every step and own check passing but `make
  targets GRADE=r32`, so it ends `signoff: failed`. The derivative's rows in `runs/signoff.csv` come from its
  sign-off runs of this pass.

## What is closed and what is open

Both grades are signed off at every level of both outlines, with SIGNOFF PASS at all eight configurations,
and every own check passes on both outlines of both grades. The 1.1 GHz grade's pins are release 1.2's in
both outlines, and both of its tops meet the power goal of at most 131.2 mW at the workload (67.93 and
67.75 mW). No sign-off item of either grade is pending. `tb/pending` holds one tool: row, for the 32-row
derivative's memory clock monitor (above). Open and weak points of the 1.1 GHz grade:

- The power saving of release 1.5 rests on the SRAMs' typical-only Liberty, which charges every clock edge in
  full whatever the enable. A compiled SRAM that draws less while deselected would gain less from the memory
  clock gates, and every power figure is an estimate.
- The slice's mutant count is 28 of 30, one below release 1.4's 29 of 30. The new survivor (23) holds the test
  enable of one memory clock gate high, and survivor 16 enables a count pair in every cycle. Both change power
  and no port, so the locked testbench cannot see them. `make memory-clock-check-mutants` shows the memory
  clock monitor catching both, and control survivor 102.
- The monitor trusts the history and mask units' own request terms, and does not check scan shift or the
  cycles before the first reset. The memory gate proof covers the memory models, not real SRAMs, and treats
  their unknown values as one fixed value. The project's equivalence flow cannot compare the gated slice with
  release 1.4's, because the macros are black boxes whose clock pins differ, and it reports them as different
  there.
- The grade's tops repair slew with a 20% margin before detailed routing (`SLEW_MARGIN`), another setting
  selected by `GRADE`. The grade has no stage that repairs a routed database.

- The testbench still projects the input stream one cycle late when the ring clock's edge falls in the first
  half of a core cycle, and its stimulus at a seed depends on the simulator's build (a `&&` whose right side
  draws a random number is evaluated in full by Verilator's plain build). Every run passes in both builds at
  909 ps, but the duration run's stop of release 1.3 can come back with other stimulus. At exactly 909 ps the
  order of the testbench's core and ring steps at coinciding clock edges is the simulator's
  (`runs/2026-12-26-testbench-period.rst`, design review P6).
- The 100 fs precision keeps the testbench's clock and its predictions equal only for periods that are a
  multiple of 200 fs.
- No run at 909 ps reaches the saturating arm of the density scaler, which the runs at 1.0 ns reach.
- The reduced top's worst path is the `m_axis_dens_tready` input to the density FIFO's output clock gate at
  +25.9 ps, and flat timing's worst functional setup path has +24.8 ps in both outlines.
- The top's IR drop reads a partition's current along its M6 pins from the top's vias, so its figure depends
  on where the abstract's pin rectangles end. The pins hold the largest share of the drop with the grade's
  mesh.
- The top's functional-mode scan port budget is 409 ps at the grade, against 500 ps at 1.0 GHz. The ports
  carry no data in that mode, and shift mode keeps its 4 ns.
- The grade's flow settings (`DENSE_MESH`, `PORT_BUFFERS_AT_PINS`, `SLEW_MARGIN`, `GRADE_TOP_ENV`) are special cases selected
  by `GRADE`, so that release 1.2's layouts stay as built. Release 1.2's reduced top therefore keeps 64 port
  buffers more than 20 um from their pins, and its top keeps the release 1.2 fault below.
- `scan_en` and `test_mode` have no port buffer at either grade's tops: the flow's port buffering passes over
  ports that the constraints hold by case analysis, and each net reaches a single buffer of the signal's tree.

Open and weak points that stay from release 1.2:

- Release 1.2's top shows the last trigger's frame on `trig_frame` without its pulse for one cycle when a
  trigger fires in the edge at which the core reset reaches the front-end, against the interface's reset
  values. Its RTL is frozen, so only the 1.1 GHz grade mends it; release 1.2's sign-off starts do not reach it.
- tool: the tops' own layouts are copied from release 1.1 unchanged, and the sign-off command refuses a frozen
  start that is the final layout itself ("frozen.start is the final layout itself", tried again for releases
  1.3 and 1.4 with signoff 1.6d, `--only frozen` on a scratch copy of `dtg_top_eco.toml` with the final DEF as
  start), and reads no release database of another schema. The tops' [frozen]
  tables therefore start from release 1.1's top netlists and hold ports, netlist, logic and clock tree, and
  `make tops-unchanged` holds each top's DEF, netlist, parasitics and constraints byte for byte to release
  1.1's, which a moved cell fails (`make tops-unchanged-bad`). Cells moved and nets routed again are not
  measured at the tops by the sign-off command.
- The change costs the front-end 6 ps of setup margin (+23.0 ps against +29.2 ps), and the changed paths have
  +6.9 ps in the flow's own timing. The clear sits on the path from the reset port, whose budget is 650 ps of
  outside delay, and the spares are of drive 1 and 2.
- The nets that lost pins keep their wires on M5 and above, so three branches of the reset tree's net `net242`
  and one of `net243` now end open at an M4 landing under an M5 via, with a patch added for the landing's
  minimum area. They add a little capacitance to the reset tree, which sign-off timing includes.
- The patch is derived by simulation on 262,144 random vectors, and only for changes that clear registers; the
  proof that the changed netlist equals the resynthesized patched RTL is the sign-off command's equivalence
  check. The choice of patch times every variant on estimated wires and lays out only the six best.
- Front-end mutant 101 (`record_duration != 0` stuck at 1) survives. With the new rule no input at the pins
  reaches it (`runs/2026-12-26-trigger-rearm-function.rst`).
- The patched bench's twelve runs take 46.7 s of CPU time on a nearly idle machine and 45 to 54 s with other
  work beside them, against the 40 s that the sign-off command asks for (it does not enforce it). Release
  1.1's bench took 43.3 s in the same idle measurement. frame_carry takes 23 to 34 s of it, in the
  simulation of the design itself, because the carry into bit 21 needs 2,097,152 cycles, and the project keeps
  it at full length as the only run that reaches the carry at the gate level and in the mutant count
  (`runs/2026-12-26-release-1.2.rst`).
- Frame number bits 22 to 47 are set by no test. The proof covers them on the RTL of the front-end, under the
  assumptions its record lists. It does not cover when the trigger fires, the trigger log's copy of the frame
  number, or the top's output register of `trig_frame`.
- The block has 64,794 placed function cells against the requirements' estimate of about 107,000. Every unit
  and macro is at its specified size and ROWS at its largest accepted value, so no logic was added.
- The base outline is 1.28 times as wide as tall, because the front-end at 52% cannot be shorter than its log
  macro.
- The top's spare groups lie up to 60 um (base outline) and 38 um (reduced) from a point of its free area,
  against 12 to 14 um in the partitions, because the top's free area is its channels and central column.
- Flat timing reads less hold margin than sign-off of the top on the spectrum inputs, because it counts their
  port budgets from a register nearer the mean of every level's clock arrivals (about 4.7 ps), and its
  extraction differs from sign-off's (2.2 ps). No model is optimistic (`runs/2026-12-26-model-check.rst`).
- The model check compares SS and FF in functional mode, with the flow's parasitics, one driving cell, one
  clock slew and one load. The typical corner and the shift mode are not compared.
- Survivors of the mutant check that no test at the pins can catch are listed in `runs/2026-12-25-mutants.rst`.
- The SRAMs are empty cells in every GDS, and every figure that rests on their typical-only Liberty is an
  estimate.

`runs/` records each run that decided something.

## Use

The project needs the installed sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence programs that `tools/README.rst` lists with their versions and steps. The test command, which CI
runs, is:

    make ci

It runs the function checks of every level (design description, testbench, coverage, mutants), the slice
through global placement with its floorplan, scan and constraint checks, the equivalence proof of that netlist
against the RTL, the early constraint checks of every level and of the reduced outline, and the frame number
proof (`make formal`, which needs SymbiYosys, Yosys with read_slang, and z3). For release 1.2's late change it
makes the patched copy (`make eco-source`), runs the front-end's design description and the top's description
and testbench on it, shows the patched testbench failing on the frozen RTL (`make eco-bench-bad`) and proves
the frame number on the copy (`make eco-formal`). For the 1.1 GHz grade (`make ci-grade`) it makes the grade's
copy, synthesizes every level, runs the top's design description and testbench at 909 ps, shows the grade's
testbench failing on the frozen RTL (`make grade-bench-bad`), runs the memories' clock monitor in the grade's
testbench (`make memory-clock-check`), and runs the early constraint checks of every level and of the reduced
outline on the synthesized netlists. It also proves the memory clock gates on the memory models (`make
memory-gate-proof`). For the 32-row derivative (`make ci-r32`) it makes the derivative's copy, synthesizes
every level, runs the top's lock, design description and testbench at 32 rows, shows the derivative's
testbench failing on a copy whose mask writes take the upper data bits (`make derivative-bench-bad
GRADE=r32`), and runs the early constraint checks of its three levels on the synthesized netlists.

`make ci` runs these steps three at a time (`CI_JOBS`), the longest first, at `THREADS=4`, and gives each
sign-off run in them four cores (`signoff run -j 4`), because the command otherwise takes every core of the
machine. CI therefore takes at most twelve of the machine's 15 cores. A failing step does not stop the others,
and `make ci` fails at the end, naming each step that failed. In fresh clones of 1f50801 with an empty HOME,
`.ci/run` took 13.6 and 13.0 minutes beside other work (mean load average 9.5 and 8.5, CI included), against
20.6 minutes for the same steps one after another at 9.7, and 14.1 minutes in a fresh clone of 3b56d92 with
release 1.4's release run beside it (mean load average 13.7, record `runs/2026-12-26-ci-time.rst`). With the
memory clock gates' proof and monitor added, `.ci/run` passed in 15.4 minutes in a fresh clone of 61e4023 with
an empty HOME and release 1.5's release run beside it (15-minute load average 12.5 at its end), and in 16.1
minutes in a fresh clone of caeb9f5, after the proof runs got a job server of their own, with nothing else
running. With the 32-row derivative's steps added (`make ci-r32`, 4.8 minutes on its own at `-j 2`), it passed
in 18.8 minutes in a fresh clone of 849fcf2 with an empty HOME, beside a sign-off run and the grades' own
checks (15-minute load average 19 at its start and 15 at its end), and in 20.8 minutes in a fresh clone of
e4c1159 (the readout pace monitor added) on a nearly idle machine, two steps at a time. With three steps at a
time it passed in 15.3 minutes in a fresh clone of f866402 with an empty HOME (load average 8.4 during it).

CI leaves the rest to `make signoff`:

| Left to `make signoff` | What CI runs in its place |
|---|---|
| Layouts of every level and both outlines to GDS, and the partitions' views, in both grades | synthesis of every level in both grades, and the 1.0 GHz grade's slice through global placement |
| The sign-off command's other checks at all eight configurations: gate-level simulation, equivalence, clock-domain crossings, timing at both corners with parasitics, electrical limits, placement, routing, antennas, the power grid, IR drop, DRC, LVS and the rest | the function checks of every level, the early checks on the synthesized netlists and on the placed slice, and the equivalence proof of the placed slice |
| Coverage and mutants of the changed design and of the 1.1 GHz grade, and the design descriptions of the grade's partitions | the changed front-end's description, the changed top's description and testbench, and the grade's top description and testbench at 909 ps |
| The late change's patch derived again and compared with the committed one, its metal-only change of the routed front-end, and the tops' files compared with the release's (`make eco-patch`, `make eco-final`, `make tops-unchanged`) | the patched copy, the patched testbench failing on the frozen RTL, and the frame number proof on the copy |
| The own checks of the final layouts in both outlines: scan shift, four-state reset, flat timing, targets, bump feed points, size and spares, model check | the flow's floorplan, scan and constraint checks of the placed slice |
| The pin comparisons (`make compare-pins`, `make compare-pins-release`) and the hand-off views of both grades | nothing |

`make signoff-r32` runs the derivative's first full pass: its three levels to GDS and their views, the
sign-off command on dtg_slice_r32, dtg_frontend_r32 and dtg_top_r32 (with their coverage and mutants, which CI
leaves out), the order of the top's pins against release 1.2's (`make pin-order`, with `pin-order-bad`), its
port buffers, its memory clock gates' enables, the derivative's testbench on a broken copy, the memory clock
monitor in every test and on three broken copies (`make derivative-memory-clock`, with `-bad`), the readout
pace monitor (`make derivative-readout-pace`, with `-bad`), the frame
number proof on its front-end (`make derivative-formal`), and the own checks (scan shift, four-state reset,
flat timing, targets, bump feed points, size, model check). It is not part of `make signoff`, because the
derivative is not signed off.

Of the own checks' failing cases (the targets ending in `-bad`, `-cut` and `-mutants`), CI runs
`eco-bench-bad`, `grade-bench-bad` and `derivative-bench-bad`, `make signoff-r32` runs `pin-order-bad`,
`derivative-bench-bad`, `derivative-memory-clock-bad` and `derivative-readout-pace-bad`, and `make signoff` runs `port-buffers-bad`, `grade-bench-bad`,
`memory-gate-proof-bad`, `memory-clock-check-mutants`, `gate-enables-bad` and `power-breakdown-bad`. The
others run in neither.

`make signoff` builds release 1.5. For the 1.0 GHz grade it rebuilds release 1.1's layouts of both outlines
from the RTL to GDS, derives the late change's patch again and compares it with the committed one (`make
eco-patch`), applies it to the routed front-end (`make eco-final`), runs the sign-off command on dtg_slice,
dtg_frontend_eco, dtg_top_eco and dtg_top_reduced_eco, then the project's own checks on both outlines (scan
shift, four-state reset, flat timing, targets, bump feed points, size with spares used and left, model check),
the pin comparison and the hand-off (`build/handoff_eco`). For the 1.1 GHz grade it builds every level and
both outlines under `build/grade_1100`, runs the sign-off command on dtg_slice_1100, dtg_frontend_1100,
dtg_top_1100 and dtg_top_reduced_1100, compares both outlines' pins with release 1.2's (`make
compare-pins-release`), checks the port buffers of both outlines (`make port-buffers`, and `make
port-buffers-bad` on release 1.2's reduced top), shows the grade's testbench failing on the frozen RTL (`make
grade-bench-bad`), runs the memory clock gates' proof, monitor, enable timing, power breakdown and stage power
(`make memory-gate-proof memory-clock-check gate-enables power-breakdown stage-power`, each with its failing
case), and runs the same own checks, the pin comparison and the hand-off
(`build/grade_1100/handoff`) with `GRADE=1100`. Every step runs, and the run fails at the end if any step
failed, listing each. `make signoff-1.2` and `make signoff-1100` run one grade, `make signoff-1.1` signs off
release 1.1 itself, and `make ir-estimate GRADE=1100` gives the top's IR drop estimate. `make final` builds every
level of the base outline to GDS, and `make final-dtg_top_reduced` the reduced top, both with `GRADE=1100` for
the grade.

The documents are in `doc/`: `plan.rst` (the specification with its floorplan and clocking), `interface.rst`
(ports, registers and behaviour), `integration.rst` (what chip integration needs, with the hand-off views) and
`design_review.rst`.
