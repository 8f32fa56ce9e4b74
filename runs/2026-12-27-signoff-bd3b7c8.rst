make signoff at bd3b7c8
=======================

Run release-1.5 at 61e4023 ended with one failed step, ``memory-gate-proof-bad``, whose proof runs had waited
on make's job server. That step was mended in aa8410d, and every proof got a job server of its own in a85780f,
but the whole of ``make signoff`` had not run after them. This run is that whole run.

``make -j2 THREADS=4 signoff`` ran in a fresh clone of bd3b7c8, main's head when it started (release 1.5 with
the job server fixes, the copied lock with the 32-row derivative's limits, and no change to either grade's
sources or flow), with the locked limits beside it and an empty build folder. It took 151 minutes (03:21 to
05:52 UTC), beside the derivative's layout work in the main checkout, and ended::

  signoff: every level and every check of both grades passed

Lines of its log::

  eco-patch: flow/dtg_frontend/eco.tcl equals the derived patch
  SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dtg_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dtg_top_reduced_eco: 31 passed; not applicable: antenna, rebuilt, faults
  tops-unchanged: the DEF, netlist, parasitics and constraints of both tops in build/eco are the release's
  SIGNOFF PASS dtg_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dtg_top_reduced_1100: 31 passed; not applicable: antenna, rebuilt, faults
  port-buffers-bad: release 1.2's reduced top fails
  grade-bench-bad: the grade's testbench passes the duration run at 0.909 ns on the grade's copy and fails it on the frozen RTL
  memory-gate-proof: each of the 4 memory models keeps its array and read port behind its clock gate
  memory-gate-proof-bad: every broken gate enable fails the proof
  memory-clock-check: every memory's clock pulsed in exactly the requested cycles in 12 tests
  memory-clock-check-mutants: every broken copy shows its memories clocked without a request in every test
  gate-enables-bad: release 1.2's slice has seven memories without a clock gate
  power-breakdown: dtg_top power_mw                   67.932             67.932
  power-breakdown: dtg_top_reduced power_mw                   67.754             67.754
  block placed cells 63120
  block spare cells used 0 left 666

Every own check of both outlines of both grades passed in it: scan shift (all chains), the four-state reset
simulation, flat timing, the 20 target lines, bump feed points, size and spares, the model check, the pin
comparisons (``compare-pins`` of both grades, ``compare-pins-release``), the port buffers of the 1.1 GHz grade
and the hand-off of both grades. The sign-off command's record check passed at every configuration, so the
figures lie within 2% of ``runs/signoff.csv``, which holds release 1.5's.

Both grades after the derivative's flow changes
-----------------------------------------------

The derivative added a lookup of a variant's own block files to every flow script, and changed the scan
enable tree's walk, the floorplan check and the top's floorplan script. In the main checkout every stage of
both grades then ran again (71 layout stages, the late change's patch derived and applied again), and the 104
DEF, netlist, parasitic, constraint, abstract and timing view files of every level, both outlines and both
grades, with the derived patch, are byte-identical to this run's (the flow of eca1e47, unchanged since, against
bd3b7c8's).
The own checks whose scripts the derivative changed were run again on both grades in the main checkout at
7b8f773: ``compare-pins`` and ``compare-pins-bad`` (1.0 GHz, with ``ECO=1``), ``compare-pins``,
``compare-pins-release`` and ``compare-pins-release-bad`` (1.1 GHz), ``targets`` of both outlines of both grades
(80 of 80 target lines pass) and ``targets-bad`` (all 20 lines fail), all as expected.
