Release 1.5: the 1.1 GHz grade at half its power
================================================

Release 1.5 holds the same two speed grades as release 1.4. The 1.0 GHz grade is release 1.2, rebuilt as it
is. The 1.1 GHz grade clocks each SRAM macro through a clock gate opened by the macro's chip enable, and its
tops draw 67.93 mW (base outline) and 67.75 mW (reduced outline) at the sign-off workload, against 145.8 mW in
release 1.4 and the goal of at most 131.2 mW. The change, its breakdown and its checks are in
``2026-12-26-power-recovery.rst``.

``make -j2 THREADS=4 signoff`` ran in a fresh clone of commit 61e4023, with the locked limits beside it, in
131 minutes. For the 1.0 GHz grade it rebuilt release 1.1's layouts, derived the late change's patch
again (equal to the committed one), applied it, and gave SIGNOFF PASS at dtg_slice (28 passed),
dtg_frontend_eco (30), dtg_top_eco (31) and dtg_top_reduced_eco (31), with every own check, the pin
comparison and the hand-off passing. Its 55 DEF, netlist, parasitic, constraint, view and patch files are
byte-identical to the main build's before this release's changes, which were release 1.4's. For the 1.1 GHz
grade it built every level and both outlines, byte-identical to the main build on which ``runs/signoff.csv``
was written with ``--record``, and gave SIGNOFF PASS at dtg_slice_1100 (28 passed), dtg_frontend_1100 (28),
dtg_top_1100 (30) and dtg_top_reduced_1100 (31). Both outlines' pins equal release 1.2's (``make
compare-pins-release``, all 223), every port buffer of both outlines passes ``make port-buffers``, and every
own check of both outlines passed, with the memory gate proof, the memory clock monitor and its three mutants,
the gate enables' timing and its failing case, the power breakdown and its failing case, the stage power, the
pin comparison and the hand-off (``build/grade_1100/handoff``, whose abstracts and pin files equal release
1.4's).

One step failed: ``make memory-gate-proof-bad GRADE=1100``. Under the release run's ``make -j2`` the proof
program joined make's job server, and two of the four tasks of the first broken copy (the 256x128 and 256x64
models) never got a slot and stopped at their 300 s limit with no result ("DONE (TIMEOUT, rc=8)"), which the
step counts as a failure, as it must. The same hang came back in main with ``make -j2``, and with the proof
program given a job server of its own (commit aa8410d, ``mk/formal.mk`` only) the step passed in 26 s. In the
release clone, updated to aa8410d, ``make -j2 THREADS=4 GRADE=1100 memory-gate-proof memory-gate-proof-bad``
passed. The rest of ``make signoff`` was not run again at aa8410d, and the run ended ``signoff: failed:`` with
that one step listed.

Lines of the release run's log::

  SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dtg_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dtg_top_reduced_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dtg_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dtg_top_reduced_1100: 31 passed; not applicable: antenna, rebuilt, faults
  memory-gate-proof-bad: gate_enable_from_write did not fail sram_256x128 as expected
  memory-clock-check: every memory's clock pulsed in exactly the requested cycles in 12 tests
  memory-clock-check-mutants: every broken copy shows its memories clocked without a request in every test
  gate-enables-bad: release 1.2's slice has seven memories without a clock gate
  power-breakdown: dtg_top power_mw                   67.932             67.932
  power-breakdown: dtg_top_reduced power_mw                   67.754             67.754
  block placed cells 63120
  block spare cells used 0 left 666
  signoff: failed:
  make memory-gate-proof-bad GRADE=1100

and of the step run again at aa8410d::

  memory-gate-proof-bad: every broken gate enable fails the proof
  memory-gate-proof: each of the 4 memory models keeps its array and read port behind its clock gate

The grade's DEF, netlists and parasitics of every level and both outlines in the release clone are
byte-identical to the main build's.

CI (``.ci/run`` with an empty HOME) passed in 15.4 minutes in a fresh clone of 61e4023 with the release run
beside it. ``signoff lock`` passes, with ``tb/pending`` empty.

What was not run
----------------

- The own checks' failing cases that ``make signoff`` does not run (README, Use) were not run again.
- CI passed again in 16.1 minutes in a fresh clone of caeb9f5, which holds the ``mk/formal.mk`` fix.
- ``make signoff`` was not run again in full at aa8410d.
