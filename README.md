# Lefkada-DTG

Lefkada-DTG is the density trigger of a real-time spectrum analyzer's signal-analysis ASIC. It takes 2048-bin
spectra at four bins per cycle, keeps a 512-column by 64-row density map of the last 4 to 16 spectra, fires a
trigger with a 48-bit frame number when in each of a programmed number of consecutive spectra some masked cell of
the map is above a threshold, logs the last 256 triggers, and streams the map as 8-bit density. It is built in
ASAP7 at 1.0 GHz as one front-end partition, four slice partitions and a top level, with 29 SRAM macros. It is
delivered in two outlines, the base outline and a reduced one without the north 8% of the height.

<img src="runs/img/dtg_top_routed.png" width="480" alt="Routed top level in the base outline: four slices, the front-end between them">

This is release 1.0, commit 57e62eb. Its figures come from one `make signoff` in a fresh clone of commit 1515470
(run release-1.0 in `runs/README.rst`, record `runs/2026-12-25-release.rst`). That run rebuilt both outlines
from the RTL to GDS, built the hand-off views of both, gave SIGNOFF PASS at dtg_slice, dtg_frontend, dtg_top
and dtg_top_reduced, and passed every own check on both outlines and the pin comparison. The later commits
change documents, records, pictures and CI, and share two pieces of the flow's code without changing its
output. `make signoff` in fresh clones of 9a05bf8 and of 57e62eb passed in the same way, with the same four
layouts byte for byte (runs release-1.0-check and release-1.0-final).

## Targets and results

Setup is the sign-off command's at SS, hold the worse of SS and FF. Figures that rest on the SRAMs'
typical-only Liberty are estimates. Every figure comes from run release-1.0 at commit 1515470, and the last
column names the check or step that gave it.

| Target | Specified | Base outline | Reduced outline | From |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +68.0 ps, front-end +44.4 ps, top +92.5 ps | top +94.3 ps (partitions as base) | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | slice +8.8 ps, front-end +13.9 ps, top +14.3 ps | top +12.7 ps | sign-off slack |
| Flat timing across the levels | met in func and shift at SS and FF | func: setup +43.9 ps, hold +12.9 ps; shift: setup +798.0 ps, hold +12.9 ps | func: setup +43.9 ps, hold +8.9 ps; shift: setup +790.4 ps, hold +8.9 ps | make flat-timing |
| Sustained input | one spectrum per 512 cycles | 512 cycles per spectrum | same RTL | bench workload |
| Trigger latency | at most 19 cycles | 16 cycles | same RTL | bench workload |
| Port budgets | 450, 500, 550 ps; ring 4 ns | met, port skew 25.3 ps (clk), 2.1 ps (ring_clk) | met, 13.1 ps and 3.7 ps | sign-off clocks |
| Starting utilization | 52% in slices and front-end | 52.07% (slice), 51.98% (front-end) | same partitions | make targets |
| Outline | about 1.3 times as wide as tall; reduced: 8% of the height off the north edge | 307.908 x 239.76 um, 73,824 um2 (goal at most 73,830), 1.28 | 307.908 x 220.32 um, 67,838 um2 (goal at most 67,918) | sign-off goals |
| Kept pins | west, south and east unchanged, north moved with the edge | - | 174 pins identical, 49 north pins 19.44 um lower in order | make compare-pins |
| Channels | at most 12 um | 11.862 um widest | 11.862 um widest | make targets |
| M7 for the chip's buses | a third of the tracks left free | 33.5% blocked in stripes | 33.5% | make targets |
| SLVT share | at most 32% of cells | 0.1% (slice), 6.1% (front-end), 2.5% (top) | 3.0% (top) | make targets |
| Static IR drop | at most 3% per rail, 1.0% per partition and 2.0% at the top | top 1.84% VDD, 1.73% VSS from 48 bumps; worst sum 2.30% | top 1.66% VDD, 1.38% VSS; worst sum 2.00% | sign-off ir, make targets |
| Scan | full scan, balanced chains | 15 core chains of 923 or 924 flops, ring chain 315, all 16 shift | same chains | make scan-sim |
| Size | about 107,000 cells | 64,919 placed cells (44,880 at synthesis), ROWS at its largest value | 65,084 placed cells | make size (runs release-1.0-check and release-1.0-final) |

## What is closed and what is open

Both outlines are signed off at every level, the hand-off views of both are built, and the pin comparison
passes. The RTL is frozen (doc/plan.rst, RTL freeze), and the reduced outline is an ECO on the base top's placed
database (doc/plan.rst, Outline change). No sign-off item is pending, so there is no `signoff/pending`. Open and
weak points:

- The block has 64,919 placed cells against the requirements' estimate of about 107,000. Every unit and macro is
  at its specified size and ROWS at its largest accepted value, so no logic was added.
- The base outline is 1.28 times as wide as tall, because the front-end at 52% cannot be shorter than its log
  macro.
- The top's IR drop from the bumps (1.84% on VDD in the base outline) leaves 0.16 points to its 2.0% share, and
  each bump is modelled as a 20 um pad fed at five points along its strap.
- The bench's frame_carry run brings the frame number to its carry into bit 21 only, so bits 22 to 47 are never
  set by a test. The bench's twelve runs took 33 s on an idle machine and 44 s on a loaded one, against the 40 s
  that the sign-off command asks for (`runs/2026-12-25-mutants.rst`).
- Survivors of the mutant check that no test at the pins can catch are listed in `runs/2026-12-25-mutants.rst`.
- Flat timing reads less hold margin than sign-off of the top alone on its partitions' views (reduced outline
  +8.9 ps against +12.7 ps at FF, on a spectrum input's port register). Both pass, and the cause was not looked
  into further (doc/integration.rst).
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
against the RTL, and the early constraint checks of every level and of the reduced outline. `make signoff`
rebuilds both outlines from the RTL to GDS, builds the hand-off views (`make handoff`, in `build/handoff`), runs
the sign-off command on dtg_slice, dtg_frontend, dtg_top and dtg_top_reduced, then the project's own checks on
both outlines and the pin comparison. `make final` builds every level of the base outline to GDS, and
`make final-dtg_top_reduced` the reduced top. The documents are in `doc/`: `plan.rst` (the specification with
its floorplan and clocking), `interface.rst` (ports, registers and behaviour), `integration.rst` (what chip
integration needs, with the hand-off views) and `design_review.rst`.
