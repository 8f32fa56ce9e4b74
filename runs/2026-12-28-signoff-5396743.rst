Make signoff at 5396743
=======================

Run release-1.7 at 7efa093 gave SIGNOFF PASS at all eleven configurations but ended ``signoff: failed`` on one
failing case, ``make port-buffers-bad GRADE=1100``, whose expected counts (98 port buffers over 20 um, 69
faults) had been taken on a layout of release 1.2's reduced top made before the reset bypass gate. Commit
8f51bdd made the step expect the counts of the top as now laid out (62 and 70). A whole ``make signoff`` at
8f51bdd was started and stopped before its end, with no result kept. This run is the whole run after the mend.

``make -j4 THREADS=4 signoff`` ran in a fresh clone of 5396743, main's head when it started (8f51bdd and five
commits of documents and comments only), with the locked limits copied beside it (``signoff lock``: LOCK PASS,
0 of 22 locked files missing or changed) and an empty build folder. It took 125 minutes (04:16 to 06:21 UTC on
2026-12-28), with nothing else running on the machine, and exited with status 0. Its last lines::

  signoff: listed misses, each a row of tb/pending:
  make targets GRADE=r32: start_utilization  dtg_slice     utilization 35.71% is outside 50 to 54%; listed in tb/pending as dtg_slice_r32-start_utilization
  signoff: open: every level and every check of the three products passed but the 1 listed above

No step failed (the run wrote no list of failed steps), and the one MISS is the row of ``tb/pending``.

Verdicts
--------

The sign-off command, one line for each configuration::

  SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dtg_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dtg_top_reduced_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dtg_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dtg_top_reduced_1100: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dtg_slice_r32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_r32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_top_r32: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 (lines of the log, in the order written)::

  eco-patch: flow/dtg_frontend/eco.tcl equals the derived patch
  repair-bench-bad: the new tests pass on the repaired RTL and fail as expected without eco/04-trig-frame-reset.patch eco/05-command-keep.patch at 1 ns
  SBY  6:10:17 [/work/release17d/build/eco/formal/frame_number] summary: successful proof by k-induction.
  bump-sources: the feed points in signoff/dtg_top_eco.toml match the final layout
  model check: pass, every model of dtg_slice dtg_frontend dtg_top (base outline on the changed design) within 2 ps optimistic and 10 ps pessimistic at SS FF
  bump-sources: the feed points in signoff/dtg_top_reduced_eco.toml match the final layout
  model check: pass, every model of dtg_slice dtg_frontend dtg_top (reduced outline on the changed design) within 2 ps optimistic and 10 ps pessimistic at SS FF
  handoff: the views of both outlines and of both partitions of the changed design are in build/handoff_eco

The 1.1 GHz grade::

  compare-pins-release: dtg_top against release 1.2
  compare_pins: PASS
  compare-pins-release: dtg_top_reduced against release 1.2
  compare_pins: PASS
  port buffer distance: 221 ports, 2 without a port buffer, 0 port buffers over 20 um, 0 faults, worst 2.38 um
  port buffer distance: 221 ports, 2 without a port buffer, 0 port buffers over 20 um, 0 faults, worst 1.84 um
  port buffer distance: 221 ports, 9 without a port buffer, 62 port buffers over 20 um, 70 faults, worst 110.88 um
  port-buffers-bad: release 1.2's reduced top fails
  grade-bench-bad: the grade's testbench passes the duration run at 0.909 ns on the grade's copy and fails it on the frozen RTL
  repair-bench-bad: the new tests pass on the repaired RTL and fail as expected without eco/05-command-keep.patch at 0.909 ns
  memory-gate-proof: each of the 4 memory models keeps its array and read port behind its clock gate
  memory-gate-proof-bad: every broken gate enable fails the proof
  memory-clock-check: every memory's clock pulsed in exactly the requested cycles in 12 tests
  memory-clock-check-mutants: every broken copy shows its memories clocked without a request in every test
  gate-enables-bad: release 1.2's slice has seven memories without a clock gate
  power-breakdown: dtg_top power_mw                   67.717             67.717
  power-breakdown: dtg_top_reduced power_mw                   67.787             67.787
  power-breakdown-bad: a line cut short in the power table stops the breakdown
  handoff: the views of both outlines and of both partitions are in build/grade_1100/handoff

The 32-row derivative::

  compare_pins: PASS, every pin on its edge and layer in the release's order
  pin-order-bad: two swapped east pins fail the order check
  port buffer distance: 221 ports, 2 without a port buffer, 0 port buffers over 20 um, 0 faults, worst 1.32 um
  derivative-bench-bad: the derivative's testbench passes the duration run on its copy and fails it on a copy whose mask writes take the upper data bits
  repair-bench-bad: the new tests pass on the repaired RTL and fail as expected without eco/05-command-keep.patch at 1.0 ns
  derivative-memory-clock: every memory's clock pulsed in exactly the requested cycles in 12 tests
  derivative-memory-clock-bad: every broken copy shows a count macro clocked without a request in every test
  derivative-readout-pace: every two column requests of the front-end at least 8 cycles apart in 12 tests, each with requests and BENCH PASS
  derivative-readout-pace-bad: the copy whose requests come 6 cycles apart fails the readout pace monitor in 12 tests
  SBY  5:49:15 [/work/release17d/build/grade_r32/derivative/formal/frame_number] summary: successful proof by k-induction.
  bump-sources: the feed points in signoff/dtg_top_r32.toml match the final layout
  model check: pass, every model of dtg_slice dtg_frontend dtg_top (base outline) within 2 ps optimistic and 10 ps pessimistic at SS FF
  handoff: the views of the top's base outline and of both partitions are in build/grade_r32/handoff
  targets-pending-bad: the targets check fails without the listed row, with a row for a met target and with a row that names no target

The own checks of each outline of each product (five outlines): ``make targets`` ended ``check_targets: every
target met`` at the four outlines of the two grades (20 target lines each) and ``check_targets: 1 missed and
listed in tb/pending (dtg_slice_r32-start_utilization), every other target met`` at the derivative (19 lines
pass); flat timing passed in func and shift at SS and FF at all five; the scan shift simulation ended ``scan
check: all 16 chains shift`` at every top, and all chains of every partition shifted; the four-state reset
simulation ended ``xcheck: no control output unknown after the resets`` at all five; the size and spare
count, the bump feed points, the model check and the pin comparison of release 1.2's reduced outline ran and
passed.

Figures
-------

Every figure of the sign-off command's eleven reports equals run release-1.7's at 7efa093 but the RTL
simulation time, and the own checks' outputs equal that run's but for time stamps, paths and the one mended
step, so the layouts of the two runs give the same results. These are the figures that ``README.md`` and
``results.rst`` give. The RTL simulation time of the bench's twelve runs at the tops (``rtl_simulation_s``),
with the three products' sign-off runs side by side:

.. list-table::
   :header-rows: 1

   * - Configuration
     - This run (s)
     - Run release-1.7 (s)
   * - dtg_top_eco
     - 41.5
     - 38.6
   * - dtg_top_reduced_eco
     - 43.1
     - 53.1
   * - dtg_top_1100
     - 44.5
     - 47.1
   * - dtg_top_reduced_1100
     - 50.1
     - 55.9
   * - dtg_top_r32
     - 38.9
     - 40.0

In reading the figures of ``README.md`` and ``results.rst`` against this run's reports, four were found
to be older than the tops laid out again in release 1.7 and are corrected with this record: the port skew at
release 1.2's base top (23.0 ps, was 18.2 ps), at the 1.1 GHz reduced top (22.5 ps, was 22.4 ps) and at the
derivative's top (13.1 ps, was 11.3 ps), and the 1.1 GHz front-end's branch coverage (100%, was 99.4%).

Not run
-------

``make signoff`` proves the frame number on release 1.2's patched copy (``make eco-formal``) and on the
derivative's front-end (``make derivative-formal``), but not on the 1.1 GHz grade's copy, whose ``dtg_fe_log``
and ``dtg_frontend`` carry the grade's memory clock gate and so differ from the proved release 1.2 files. After
the run the same proof was run by hand from inside this run's copy of the grade's sources, with the proof's own
make include, as ``make derivative-formal`` runs it for the derivative, and passed in 20 s::

  make -C build/grade_1100/src -f /work/release17d/mk/formal.mk formal BUILD=/var/cache/formal1100
  SBY  6:48:25 [/var/cache/formal1100/formal/frame_number] summary: successful proof by k-induction.
  SBY  6:48:25 [/var/cache/formal1100/formal/frame_number] DONE (PASS, rc=0)

``make signoff-1.1`` (release 1.1, whose tops fail the crossings check in the functional mode) is not part of
``make signoff`` and was not run. CI was not run beside this run.
