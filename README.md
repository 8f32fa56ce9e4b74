# Lefkada-DTG

Lefkada-DTG is the density trigger of a real-time spectrum analyzer's signal-analysis ASIC. It takes 2048-bin
spectra at four bins per cycle, keeps a 512-column by 64-row density map of the last 4 to 16 spectra, fires a
trigger with a 48-bit frame number when in each of a programmed number of consecutive spectra some masked cell of
the map is above a threshold, logs the last 256 triggers, and streams the map as 8-bit density. It is built in
ASAP7 at 1.0 GHz as one front-end partition, four slice partitions and a top level, with 29 SRAM macros.

<img src="runs/img/dtg_top_routed.png" width="480" alt="Routed top level: four slices, the front-end between them">

## Targets and results

Sign-off figures come from whole `signoff run` passes of each level: the slice and the front-end at commit
b21f9c5, the top at commit 1a7b37b with its supply bumps as sources (run routed-final in `runs/README.rst`, record `runs/2026-12-25-top-signoff.rst`). Figures that rest
on the SRAMs' typical-only Liberty are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +68.0 ps (slice), +44.4 ps (front-end), +79.8 ps (top) | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | +8.8 ps (slice), +13.9 ps (front-end), +10.9 ps (top) | sign-off slack |
| Flat timing across the levels | met in func and shift at SS and FF | func: setup +43.9 ps, hold +8.9 ps; shift: setup +798.9 ps, hold +8.9 ps | make flat-timing |
| Sustained input | one spectrum per 512 cycles | 512 cycles per spectrum | bench workload |
| Trigger latency | at most 19 cycles | 16 cycles | bench workload |
| Port budgets | 450, 500, 550 ps; ring 4 ns | met, port skew 22.5 ps (clk), 2.3 ps (ring_clk) | sign-off clocks |
| Starting utilization | 52% in slices and front-end | 52.07% (slice), 51.98% (front-end) | make targets |
| Outline | about 1.3 times as wide as tall | 307.908 x 239.76 um, 1.28 | floorplan-dtg_top |
| Channels | at most 12 um | 11.862 um widest | make targets |
| M7 for the chip's buses | a third of the tracks left free | 33.5% blocked in stripes | make targets |
| SLVT share | at most 32% of cells | 0.1% (slice), 6.1% (front-end), 2.2% (top) | make targets |
| Static IR drop | at most 3% per rail, 1.0% per partition and 2.0% at the top | 0.57% (slice), 0.44% (front-end), 1.84% (top, fed from 48 bumps at a 38.4 um pitch); 2.30% worst sum | sign-off ir |
| Size | about 107,000 cells | 44,880 cells at first synthesis, with ROWS at its largest value | trial-placement |

## What is closed and what is open

Every level (dtg_slice, dtg_frontend, dtg_top) gives SIGNOFF PASS, and the project's own checks (scan shift
through all 16 chains, the four-state reset simulation, flat timing, the floorplan and IR targets) pass on the
same layouts. `make signoff` in a fresh clone at commit ca20448 rebuilt every level to GDS and passed all of
these (`runs/2026-12-25-top-signoff.rst`). The RTL is frozen (doc/plan.rst, RTL freeze). Open:

- The block is 42% of the planned cell count. No logic was added to reach the size.
- The outline is 1.28 times as wide as tall, because the front-end at 52% cannot be shorter than its log macro.
- The top's IR drop from the bumps (1.84% on VDD) leaves 0.16 points to its 2.0% share, and each bump is modelled as
  a 20 um pad fed at five points along its strap.
- The reduced outline (the north 8% removed) is floorplanned and placed with its pin comparison passing, but is
  not routed or signed off, and the hand-off views and the ECO for it are not built yet.
- Survivors of the mutant check that no test at the pins can catch are listed in `runs/2026-12-25-mutants.rst`.

No sign-off item is pending, so there is no `signoff/pending`. `runs/` records each run that decided something.

## Use

The project needs the installed sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence programs that `tools/README.rst` lists with their versions and steps. The test command, which CI
runs, is:

    make ci

It runs the function checks of every level (design description, testbench, coverage, mutants), the slice
through global placement with its floorplan, scan and constraint checks, the equivalence proof of that netlist
against the RTL, and the early constraint checks of every level. `make signoff` rebuilds every level to GDS and
runs the sign-off command on each, then the project's own checks. `make final` builds every level to GDS. The
documents are in `doc/`: `plan.rst` (the specification with its floorplan and clocking), `interface.rst`
(ports, registers and behaviour), `integration.rst` and `design_review.rst`.
