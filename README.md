# Lefkada-DTG

Lefkada-DTG is the density trigger of a real-time spectrum analyzer's signal-analysis ASIC. It takes 2048-bin
spectra at four bins per cycle, keeps a 512-column by 64-row density map of the last 4 to 16 spectra, fires a
trigger with a 48-bit frame number when in each of a programmed number of consecutive spectra some masked cell of
the map is above a threshold, logs the last 256 triggers, and streams the map as 8-bit density. It is built in
ASAP7 at 1.0 GHz as one front-end partition, four slice partitions and a top level, with 29 SRAM macros. It is
delivered in two outlines, the base outline and a reduced one without the north 8% of the height.

<img src="runs/img/dtg_top_routed_small.png" width="480" alt="Routed top level in the base outline: four slices, the front-end between them">

This is release 1.2, built from commit 18c2e96. Release 1.2 lets a trigger clear the front-end's
duration count, so a long run of over spectra fires at every DURATION-th spectrum (doc/interface.rst, Trigger
rule). The change is a metal-only ECO of release 1.1's routed front-end: the RTL, model and testbench changes
are patches in `eco/`, applied to a copy under `build/eco/src`, and the frozen files still build release 1.1
(`make final`, `make signoff-1.1`). The figures come from one `make signoff` in a fresh clone of that commit
(run release-1.2 in `runs/README.rst`, record `runs/2026-12-26-release-1.2.rst`). That run rebuilt release
1.1's layouts from the RTL, derived the patch again from the resynthesized patched RTL and found it equal to
the committed one, applied it to the routed front-end, gave SIGNOFF PASS at dtg_slice, dtg_frontend_eco,
dtg_top_eco and dtg_top_reduced_eco, and passed every own check on both outlines with the changed front-end,
the pin comparison and the hand-off of the changed design, in 57 minutes. The later commits change documents
and records, give the simulator's command for `make eco-bench-bad`, add the changed design's checks to CI (a
trial of `.ci/run` with an empty HOME passed in a fresh clone of 83a5bad in 18 minutes), add a bad-input check
of the patch's derivation (`make eco-patch-bad`), join two copies of a LEF reader in the ECO stage and two copies of the final stage's
hand-off writing and extraction, and simplify the patch derivation. After them the patch was derived the same
again, and the four release layouts, their views and the changed front-end rebuilt byte for byte the same.

<img src="runs/img/dtg_frontend_eco.png" width="320" alt="Changed front-end with the patch's nine nets alone, east of the log memory">

Since release 1.1 (commit 63037fd):

- The patch (`flow/dtg_frontend/eco.tcl`, derived by `scripts/eco_derive.py` and checked by `make eco-patch`)
  uses two spare cells of the front-end, an OAI21x1 and an INVx2 of the group beside the trigger. No cell is
  added, removed, moved or resized, fill included. Nine nets are routed again, only on M1 to M4 and the vias
  between them, so M5, M6 and every layer above keep their masks (doc/plan.rst, Late change: trigger rearm).
- The changed front-end's setup slack is +23.0 ps (+29.2 ps in 1.1). Every other level's figures are those of
  release 1.1, because their layouts are unchanged.
- The patched testbench checks the new rule inside its twelve runs and fails on the frozen RTL
  (`make eco-bench-bad`), and the frame number proof passes on the patched copy (`make eco-formal`)
  (`runs/2026-12-26-trigger-rearm-function.rst`).
- The hand-off of the changed design (`make handoff ECO=1`) lists in each manifest which files differ from
  release 1.1's (doc/integration.rst, Release 1.2).

## Targets and results

Setup is the sign-off command's at SS, hold the worse of SS and FF. Figures that rest on the SRAMs'
typical-only Liberty are estimates. Every figure comes from run release-1.2 at commit 18c2e96, and the
last column names the check or step that gave it. The slices and the tops keep release 1.1's layouts, so their
figures equal release 1.1's.

| Target | Specified | Base outline | Reduced outline | From |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +51.9 ps, front-end +23.0 ps, top +138.7 ps | top +115.5 ps (partitions as base) | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | slice +5.3 ps, front-end +10.1 ps, top +10.8 ps | top +9.0 ps | sign-off slack |
| Flat timing across the levels | met in func and shift at SS and FF | func: setup +20.7 ps, hold +11.3 ps; shift: setup +799.6 ps, hold +11.3 ps | func: setup +20.7 ps, hold +9.4 ps; shift: setup +799.6 ps, hold +9.4 ps | make flat-timing |
| Timing models against the layouts | (own check) at most 2 ps optimistic, 10 ps pessimistic | within +0.8 and -0.7 ps, changed front-end within +0.1 and -0.5 ps | within +1.2 and -1.3 ps | make model-check |
| Late change of the front-end | metal-only, from spare cells | 2 spares used (OAI21x1, INVx2), 0 cells added, removed, moved or resized, 9 nets routed again on M1 to M4 only | same front-end | sign-off frozen and goals, ECO stage |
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
| Spare cells | about 1% of each level's placed cells | 117 a slice, 72 front-end (2 used), 126 top; 664 of 666 left in the block, 74 ties | 126 top, spread again | make size |
| Size | about 107,000 cells | 64,794 placed function cells (44,880 at synthesis), ROWS at its largest value | 64,332 placed function cells | make size |

## What is closed and what is open

Both outlines are signed off at every level on the changed front-end, the hand-off views of the changed
design are built, every model is within its tolerance of its layout, the frame number proof passes on the
patched copy, and the pin comparison passes. Release 1.1 still builds from the frozen files and is signed off
by `make signoff-1.1`. The RTL is frozen (doc/plan.rst, RTL freeze), late changes are patches in `eco/`, and the
reduced outline is an ECO on the base top's placed database (doc/plan.rst, Outline change). No sign-off item is
pending, so there is no `signoff/pending`. Open and weak points:

- tool: the tops' own layouts are copied from release 1.1 unchanged, and the sign-off command refuses a frozen
  start that is the final layout itself, and reads no release database of another schema. The tops' [frozen]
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
proof (`make formal`, which needs SymbiYosys, Yosys with read_slang, and z3). For the changed design it makes
the patched copy (`make eco-source`), runs its design description and testbench at the front-end and the top,
shows the patched testbench failing on the frozen RTL (`make eco-bench-bad`) and proves the frame number on
the copy (`make eco-formal`). `make signoff` rebuilds release 1.1's layouts of both outlines from the RTL to GDS,
derives the patch again and compares it with the committed one (`make eco-patch`), applies it to the routed
front-end and builds the changed front-end's and the tops' streams and views (`make eco-final`), runs the
sign-off command on dtg_slice, dtg_frontend_eco, dtg_top_eco and dtg_top_reduced_eco, then the project's own
checks on both outlines with the changed front-end (scan shift, four-state reset, flat timing, targets, bump
feed points, size with spares used and left, model check), the pin comparison and the hand-off of the changed
design (`build/handoff_eco`). `make signoff-1.1` signs off release 1.1 itself. `make final` builds every level
of the base outline to GDS, and `make final-dtg_top_reduced` the reduced top.
The documents are in `doc/`: `plan.rst` (the specification with
its floorplan and clocking), `interface.rst` (ports, registers and behaviour), `integration.rst` (what chip
integration needs, with the hand-off views) and `design_review.rst`.
