# Lefkada-DTG

Lefkada-DTG is the density trigger of a real-time spectrum analyzer's signal-analysis ASIC. It takes 2048-bin
spectra at four bins per cycle, keeps a 512-column by 64-row density map of the last 4 to 16 spectra, fires a
trigger with a 48-bit frame number when some masked cell stays above a threshold for a programmed number of
spectra, logs the last 256 triggers, and streams the map as 8-bit density. It is built in ASAP7 at 1.0 GHz as one
front-end partition, four slice partitions and a top level, with 29 SRAM macros.

![Placed top level](runs/img/dtg_top_placed.png)

## Targets and results

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | placed WNS +51 ps (slice), +19 ps (front-end), +97 ps (top); not routed | trial-placement, 1b1fb3c |
| Sustained input | one spectrum per 512 cycles | 512 cycles per spectrum | bench workload run, 20457c6 |
| Trigger latency | at most 19 cycles | 16 cycles | bench workload run, 20457c6 |
| Starting utilization | 52% in slices and front-end | 36.5% (slice), 21.7% (front-end) | trial-placement, 1b1fb3c |
| Size | about 107,000 cells | 44,880 cells at first synthesis | trial-placement, 1b1fb3c |
| SLVT share | at most 32% of cells | 0.9% (slice), 15.6% (front-end), 0.0% (top) | trial-placement, 1b1fb3c |

## What is closed and what is open

The block is not signed off. Closed: the specification, the reference model, the RTL of every level, the
self-checking testbench (ten runs, passing at every level), the mutant check, the constraints of both modes
and every level (early sign-off checks pass), and placement of every level with positive slack at the slow
corner. Open: the starting utilization, scan chain stitching, clock trees, routing, GDS, the partitions'
final views, the reduced outline and every layout, timing and deck check of sign-off. `signoff/pending` lists
the misses with their figures, and `runs/` records each run.

## Use

The project needs the installed sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence programs that `tools/README.rst` lists with their versions and steps. The test command, which CI
runs, is:

    make ci

It runs the function checks of every level (design description, testbench, mutants), the slice through
global placement with its floorplan and constraint checks, the equivalence proof of that netlist against the
RTL, and the early constraint checks of every level. `make place-dtg_top` builds every level through
placement. The documents are in `doc/`: `plan.rst` (the specification with its floorplan and clocking),
`interface.rst` (ports, registers and behaviour), `integration.rst` and `design_review.rst`.
