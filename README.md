# Lefkada-DTG

Lefkada-DTG is the density trigger of a real-time spectrum analyzer's signal-analysis ASIC. It takes 2048-bin
spectra at four bins per cycle, keeps a 512-column by 64-row density map of the last 4 to 16 spectra, fires a
trigger with a 48-bit frame number when in each of a programmed number of consecutive spectra some masked cell of
the map is above a threshold, logs the last 256 triggers, and streams the map as 8-bit density. It is built in
ASAP7 at 1.0 GHz as one front-end partition, four slice partitions and a top level, with 29 SRAM macros. It is
delivered in two outlines, the base outline and a reduced one without the north 8% of the height.

<img src="runs/img/dtg_top_routed_small.png" width="480" alt="Routed top level in the base outline: four slices, the front-end between them">

This is release 1.1, built from commit 63037fd. Its figures come from one `make signoff` in a fresh clone of
that commit (run release-1.1 in `runs/README.rst`, record `runs/2026-12-26-release.rst`). That run rebuilt both
outlines from the RTL to GDS, built the hand-off views of both, gave SIGNOFF PASS at dtg_slice, dtg_frontend,
dtg_top and dtg_top_reduced, and passed every own check on both outlines (the model check among them) and the
pin comparison. The later commits change documents and records, add a bad-input check of the spare flops
(`make spares-bad`) that builds no layout, and join two copies of a computation in the spare placement, after
which all four layouts rebuilt byte for byte the same.

Since release 1.0 (commit 57e62eb):

- Every level holds spare cells for metal-only changes: 13 groups in each slice, 8 in the front-end and 14 at
  the top in either outline, 666 spare cells and 74 tie cells in the block (doc/plan.rst, Spare cells, and
  doc/integration.rst, Spare cells).
- Every level's ports have fixed port buffers from the placement stage, which repair cannot remove.
- `make model-check` times each partition's views and the top's hand-off views against the final netlists
  with their parasitics, and runs in `make signoff` for both outlines (`runs/2026-12-26-model-check.rst`).
- `make formal` proves the 48-bit frame number and its capture in `trig_frame` on the RTL, and runs in CI
  (`runs/2026-12-26-formal.rst`).
- The reference model's readout check is faster, and its argument for unstored column versions is now a proof
  (`runs/2026-12-26-bench-time.rst`).

## Targets and results

Setup is the sign-off command's at SS, hold the worse of SS and FF. Figures that rest on the SRAMs'
typical-only Liberty are estimates. Every figure comes from run release-1.1 at commit 63037fd, and the last
column names the check or step that gave it.

| Target | Specified | Base outline | Reduced outline | From |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +51.9 ps, front-end +29.2 ps, top +138.7 ps | top +115.5 ps (partitions as base) | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | slice +5.3 ps, front-end +10.1 ps, top +10.8 ps | top +9.0 ps | sign-off slack |
| Flat timing across the levels | met in func and shift at SS and FF | func: setup +20.7 ps, hold +11.3 ps; shift: setup +799.6 ps, hold +11.3 ps | func: setup +20.7 ps, hold +9.4 ps; shift: setup +799.6 ps, hold +9.4 ps | make flat-timing |
| Timing models against the layouts | (own check) at most 2 ps optimistic, 10 ps pessimistic | within +0.8 and -0.7 ps | within +1.2 and -1.3 ps | make model-check |
| Sustained input | one spectrum per 512 cycles | 512 cycles per spectrum | same RTL | bench workload |
| Trigger latency | at most 19 cycles | 16 cycles | same RTL | bench workload |
| Frame number | 48 bits, one per spectrum | proved on the RTL for all 48 bits | same RTL | make formal |
| Port budgets | 450, 500, 550 ps; ring 4 ns | met, port skew at SS 17.0 ps (clk), 2.2 ps (ring_clk) | met, 12.2 ps and 1.3 ps | sign-off clocks |
| Starting utilization | 52% in slices and front-end | 52.07% (slice), 51.98% (front-end) | same partitions | make targets |
| Outline | about 1.3 times as wide as tall; reduced: 8% of the height off the north edge | 307.908 x 239.76 um, 73,824 um2 (goal at most 73,830), 1.28 | 307.908 x 220.32 um, 67,838 um2 (goal at most 67,918) | sign-off goals |
| Kept pins | west, south and east unchanged, north moved with the edge | - | 174 pins identical, 49 north pins 19.44 um lower in order | make compare-pins |
| Channels | at most 12 um | 11.862 um widest | 11.862 um widest | make targets |
| M7 for the chip's buses | a third of the tracks left free | 33.5% blocked in stripes | 33.5% | make targets |
| SLVT share | at most 32% of cells | 0.3% (slice), 4.7% (front-end), 2.1% (top) | 2.2% (top) | make targets |
| Static IR drop | at most 3% per rail, 1.0% per partition and 2.0% at the top | top 1.85% VDD, 1.73% VSS from 48 bumps; worst sum 2.26% | top 1.66% VDD, 1.39% VSS; worst sum 2.07% | sign-off ir, make targets |
| Scan | full scan, balanced chains | 15 core chains of 923 or 924 flops, ring chain 315, all 16 shift | same chains | make scan-sim |
| Spare cells | about 1% of each level's placed cells | 117 a slice, 72 front-end, 126 top; 666 in the block with 74 ties | 126 top, spread again | make size |
| Size | about 107,000 cells | 64,794 placed function cells (44,880 at synthesis), ROWS at its largest value | 64,332 placed function cells | make size |

## What is closed and what is open

Both outlines are signed off at every level with the spare cells in place, the hand-off views of both are
built, every model is within its tolerance of its layout, the frame number proof passes, and the pin
comparison passes. The RTL is frozen (doc/plan.rst, RTL freeze), and the reduced outline is an ECO on the base
top's placed database (doc/plan.rst, Outline change). No sign-off item is pending, so there is no
`signoff/pending`. Open and weak points:

- The bench's twelve runs take 41 to 44 s of CPU time with the flow running beside them and up to 51 s on a
  loaded machine, against the 40 s that the sign-off command asks for (the check does not enforce it).
  frame_carry takes 21 to 36 s of that, in the simulation of the frozen design itself, because the carry into
  bit 21 needs 2,097,152 cycles (`runs/2026-12-26-bench-time.rst`).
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
proof (`make formal`, which needs SymbiYosys, Yosys with read_slang, and z3). `make signoff`
rebuilds both outlines from the RTL to GDS, builds the hand-off views (`make handoff`, in `build/handoff`), runs
the sign-off command on dtg_slice, dtg_frontend, dtg_top and dtg_top_reduced, then the project's own checks on
both outlines (scan shift, four-state reset, flat timing, targets, bump feed points, size, model check) and the
pin comparison. `make final` builds every level of the base outline to GDS, and
`make final-dtg_top_reduced` the reduced top. The documents are in `doc/`: `plan.rst` (the specification with
its floorplan and clocking), `interface.rst` (ports, registers and behaviour), `integration.rst` (what chip
integration needs, with the hand-off views) and `design_review.rst`.
