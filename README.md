# Lefkada-DTG

Lefkada-DTG is the density trigger of a real-time spectrum analyzer's signal-analysis ASIC. It takes 2048-bin
spectra at four bins per cycle, keeps a 512-column by 64-row density map of the last 4 to 16 spectra, and fires
a trigger with a 48-bit frame number when some masked cell of the map stays above a threshold for a programmed
number of spectra. It also logs the last 256 triggers and streams the map as 8-bit density. The core runs at
1.0 GHz, and configuration comes over a register ring on its own 100 MHz clock. The block is built in ASAP7 as
one front-end partition, four slice partitions and a top level, with 29 SRAM macros. Each slice holds two
history macros, four count macros and a mask macro, and the front-end holds the trigger log.

There are three products of the same function and top-level pins:

- Release 1.2, the 1.0 GHz grade: release 1.1's frozen RTL with the patches of `eco/`. The trigger rearm is a
  metal-only ECO of the routed front-end. Three repairs of the top (`trig_frame` cleared with the core reset, a
  command port that keeps a command strobed while a withdrawn one completes, and a test-mode reset bypass that
  passes the reset pins only in test mode) are in both outlines' tops, which are laid out again from the
  patched copy.
- The 1.1 GHz grade (`GRADE=1100`), release 1.2's function at a 909 ps clock on the same die, pins and bumps.
  Each SRAM's clock is gated by the macro's chip enable.
- The 32-row derivative (`GRADE=r32`), at 1.0 GHz with 32 amplitude rows, two count macros a slice and 21 SRAM
  macros, on a die of 286.416 x 220.32 um.

The two grades come in two outlines, the base outline and a reduced one without the north 8% of the height.

Release 1.7 holds all three products. Run signoff-5396743, one `make signoff` in a fresh clone of commit
5396743 with the locked limits beside it, gave SIGNOFF PASS at all eleven configurations and passed every own
check, with the derivative's slice utilization as the one listed miss. Both grades are signed off at 5396743.
The derivative is not signed off, because its slice misses the starting utilization (below).

<img src="runs/img/dtg_top_routed_small.png" width="480" alt="Routed top level in the base outline: four slices, the front-end between them">

## Targets and results

Setup is the sign-off command's at SS, hold the worse of SS and FF. Figures are given as slice / front-end /
top where a level has its own, and the grades' figures are the base outline's. The SRAMs have a typical Liberty
view only, which every corner uses with a 10% derate, so the rows marked (est.) are estimates: timing of paths
that start or end at an SRAM, the timing models, IR drop and power. `runs/results.rst` gives each figure with
the check that made it, and both outlines in full.

| Target | Specified | 1.0 GHz, release 1.2 | 1.1 GHz grade | 32-row derivative |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS at all four configurations, signed off at 5396743 | PASS at all four, signed off at 5396743 | PASS at all three, not signed off (listed miss) |
| Setup WNS (est.) | 1.0 GHz (grade: 909 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +51.9 / +23.0 / +122.8 ps | +40.6 / +32.3 / +45.0 ps | +37.1 / +40.3 / +96.7 ps |
| Hold WNS (est.) | met at SS and FF, 8 ps uncertainty | +5.3 / +10.1 / +12.8 ps | +8.2 / +14.6 / +11.8 ps | +11.8 / +13.0 / +9.5 ps |
| Reduced top, setup / hold (est.) | as above | +71.7 / +11.8 ps | +30.7 / +5.1 ps | no reduced outline |
| Flat timing, func setup / hold, shift setup (est.) | met in func and shift at SS and FF | +20.7 / +4.3, +825.1 ps | +5.1 / +9.4, +745.1 ps | +31.7 / +10.3, +802.2 ps |
| Scan enable in shift, setup (est.) | input 4 ns, at SS and FF | +5.06 / +5.48 / +5.02 ns | +4.97 / +5.52 / +4.94 ns | +5.03 / +5.55 / +5.24 ns |
| Timing models, own check (est.) | at most 2 ps optimistic, 10 ps pessimistic | within +0.93, -1.29 ps | within +0.53, -0.84 ps | within +0.63, -0.91 ps |
| Throughput, trigger latency | one spectrum per 512 cycles, at most 19 cycles | 512, 16 cycles | 512, 16 cycles | 512, 16 cycles |
| Frame number | 48 bits, one per spectrum | proved on the patched RTL | proved on the grade's copy, by hand (below) | proved on the front-end |
| Coverage, top | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 / 29 / 28 of 30, 19 / 19 / 20 of 20 | 28 / 29 / 28 of 30, 19 / 19 / 20 of 20 | 29 / 28 / 28 of 30, 19 / 19 / 19 of 20 |
| Port budgets | 450, 500, 550 ps; ring 4 ns | met, skew 23.0 ps | met, skew 28.8 ps | met, skew 13.1 ps |
| Port buffers (own check) | first cell within 20 um of its pin | not checked (as built) | within 2.38 um | within 1.32 um |
| Starting utilization | 52% in slices and front-end | 52.07% / 51.98% | 52.15% / 51.90% | **35.71% (missed)** / 52.53% |
| Die | about 1.3:1; at most 73,830 um2 (derivative 63,104 um2) | 307.908 x 239.76 um, 73,824 um2 | same die | 286.416 x 220.32 um, 63,103 um2 |
| Top pins | reduced: west, south, east kept; later products on release 1.2's edges | 174 kept, 49 north pins moved in order | all 223 equal release 1.2's | all 223 on its edges, in order per layer |
| Channels | at most 12 um | 11.862 um | 11.862 um | 11.67 um |
| M7 for the chip's buses | a third of the tracks free | 33.5% blocked | 33.5% blocked | 33.5% blocked |
| SLVT share | at most 32% | 0.3% / 4.7% / 1.8% | 2.1% / 11.3% / 3.6% | 2.9% / 4.5% / 1.9% |
| Static IR drop (est.) | 3% per rail; 1.0% a partition, 2.0% at the top | top 1.85%, worst sum 2.26% | top 0.79%, worst sum 1.32% | top 0.58%, worst sum 1.13% |
| Power at the workload (est.) | 1.1 GHz grade: at most 131.2 mW | 132.7 mW | 67.72 mW | 44.56 mW |
| Scan | full scan, balanced chains | 15 chains of 923 or 924, ring 315, all shift | same | 15 chains of 662 or 663, ring 315, all shift |
| Spare cells | about 1% of each level | 666, 2 used | 666, none used | 450 |
| Size | about 107,000 cells, 29 macros | 65,250 placed cells | 64,092 | 46,986, 21 macros |

Every figure is from run signoff-5396743 (`runs/2026-12-28-signoff-5396743.rst`), the sign-off command's
reports and the own checks of that one `make signoff`, but the grade's frame number proof, which was run by hand
on that run's copy.

The scan enable's row gives the setup slack at SS of its worst path in shift at each level (slice / front-end /
top). Its hold at FF is above each level's worst hold path, which the hold row gives, except at the 1.1 GHz
grade's reduced top, where the worst hold path (+5.1 ps) starts at `scan_en`. `runs/results.rst` gives both
outlines of every level.

## Closed and open

Release 1.2 (1.0 GHz):

- Signed off at 5396743 (run signoff-5396743): SIGNOFF PASS at dtg_slice, dtg_frontend_eco, dtg_top_eco and
  dtg_top_reduced_eco, every own check of both outlines, the pin comparison of the reduced outline, the repair
  tests (`make repair-bench-bad`) and the hand-off. The tops' [frozen] tables hold ports, pins, pin order and
  outline to release 1.1's tops.
- Open: the reduced top keeps 62 port buffers more than 20 um from their pins (`make port-buffers-bad`),
  because release 1.2's tops are laid out without the grade's port buffer placement.
- Release 1.1 (`make signoff-1.1`) is no longer signed off: its frozen tops fail the crossing check in the
  functional mode (289 raw-reset crossings), which release 1.2 mends with the reset bypass gate.

1.1 GHz grade:

- Signed off at 5396743 (run signoff-5396743): SIGNOFF PASS at all four configurations, every own check of
  both outlines, the power goal met at both tops (67.72 and 67.79 mW), both outlines' pins equal to release
  1.2's, and the repair tests.
- Open: the power saving rests on the SRAMs' typical-only Liberty, which charges every clock edge whatever the
  enable. A compiled SRAM that draws less while deselected would gain less from the memory clock gates.
- Open: the slice catches 28 of 30 mutants, one below release 1.4, because two survivors change only power.
  The memory clock monitor catches them outside sign-off (`make memory-clock-check-mutants`).
- Open: `make signoff` does not prove the frame number on the grade's copy, whose front-end differs from
  release 1.2's by the trigger log memory's clock gate. The proof passed on that copy by hand, after run
  signoff-5396743 (its record).
- Open: at exactly 909 ps the order of the testbench's core and ring steps at coinciding clock edges is the
  simulator's, and no run at 909 ps reaches the density scaler's saturating arm.

32-row derivative:

- Closed: SIGNOFF PASS at its three levels with the die goal met (63,103 of at most 63,104 um2), the top's
  pins on release 1.2's edges, 19 of the 20 target lines, the repair tests and its hand-off views (`make
  handoff GRADE=r32`), all in run signoff-5396743.
- Open: the slice starts at 35.71% utilization against 52%. This is a listed miss, the row
  `dtg_slice_r32-start_utilization` of `tb/pending`, the project's one list of open items, and `make targets
  GRADE=r32` prints it as MISS. At 52% the stacked count macros' write wires overflowed the global route in
  every floorplan tried, and only an 11.2 um datapath channel routed clean.
- tool: the memory clock monitor is not in the sign-off testbench, whose design check refuses a bench that
  binds into the design (`tb/pending`; tried with signoff 1.6d). `make derivative-memory-clock` runs it in
  every test.
- Open: front-end mutant 2 (readout requests 6 cycles apart in place of 8) survives sign-off, because the
  locked testbench does not check the density stream's pace. `make derivative-readout-pace` catches it.

In every product, frame number bits 22 to 47 are set by no test and rest on the proof, and the SRAMs are empty
cells in every GDS. The sign-off command asks for at most 40 s of simulation for the bench's twelve runs, which
it does not enforce: in run signoff-5396743, beside the other products' runs, they took 41.5 s (base top) and
43.1 s (reduced top) on release 1.2, 44.5 and 50.1 s on the 1.1 GHz grade, and 38.9 s on the derivative.
The full lists, with their causes, are in `runs/results.rst`.

## Use

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence programs that `tools/README.rst` lists with their versions and
the step each runs. The frame number proofs need SymbiYosys, Yosys with read_slang, and z3. `build` is a link
to a cache folder outside the checkout, where every stage writes, and `GRADE=1100` and `GRADE=r32` build under
`build/grade_1100` and `build/grade_r32`. The test command, which CI runs, is:

    make ci

It runs the function checks of every level (design description, testbench, coverage, mutants), the 1.0 GHz
slice through global placement with its floorplan, scan and constraint checks and the equivalence proof of its
netlist, the early checks of every level and outline, and the frame number proof. On release 1.2's patched
copy it runs the changed levels' descriptions and the top's testbench, shows that testbench failing on the
frozen RTL, and proves the frame number. For the 1.1 GHz grade and the derivative it makes each copy,
synthesizes every level, runs the top's testbench, shows the testbench failing on the frozen RTL (grade) or on a
broken copy (derivative), and runs the early checks on the synthesized netlists. On each product it shows the
repair tests failing on a copy without the repairs and passing on the product's own (`make repair-bench-bad`).
It also proves the memory clock gates on the memory models. `make ci` runs three steps at a time with four
cores each, and fails at the end, naming each failed step. `.ci/run` installs any missing package and calls
it. It passed in 12.1 minutes in a fresh clone of 915c48f with an empty HOME, with nothing else running.

| Target | What it runs |
|---|---|
| `make signoff` | release 1.7: the three products side by side under `make -j`, each from a clean checkout to GDS, with the front-end's patch derived again and applied and release 1.2's tops laid out from the patched copy, the sign-off command on all eleven configurations, the own checks, pin comparisons and hand-off |
| `make signoff-1.2`, `make signoff-1100`, `make signoff-r32` | one product of `make signoff` (the other two also build release 1.2's layouts, whose pins they compare) |
| `make final`, with `GRADE=1100` or `GRADE=r32` | every level of the base outline to GDS (`make final-dtg_top_reduced` for the reduced top); without `GRADE`, release 1.1's levels |
| `make eco-tops`, `make eco-images` | release 1.2's changed front-end and both tops to GDS, and the pictures of its tops |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin tables of each outline's top and both partitions (`ECO=1` for release 1.2) |

Each sign-off target runs every step, names each failed step at its end, and fails if any did. A missed
target that stands in `tb/pending` prints as MISS, and the run then ends with `signoff: open:` and the list of
those misses. A product is signed off only when every level gives SIGNOFF PASS and every own check passes.
`runs/results.rst` describes each target's steps, what CI leaves to `make signoff`, and which failing cases
each target runs. `runs/README.rst` holds the table of runs and a record of each run that decided something.

The documents are in `doc/`: `plan.rst` (the specification with its floorplan and clocking), `interface.rst`
(ports, registers and behaviour), `integration.rst` (what chip integration needs, with the hand-off views) and
`design_review.rst`.
