Release 1.6: the 32-row derivative beside the two grades
=========================================================

Release 1.6 holds three products of one function: release 1.2 (the 1.0 GHz grade), the 1.1 GHz grade, and
the 32-row derivative (``GRADE=r32``) at its locked outline of 286.416 x 220.32 um (63,103 um2, goal at most
63,104 um2). ``make signoff`` now builds and judges all three, side by side under ``make -j``, on eleven
sign-off configurations with every own check and failing case of each, and the derivative's hand-off views.

The derivative is not signed off. Its slice starts at 35.71% utilization against the requirements' 52%
(50 to 54% held), which seven floorplans of its first pass could not reach
(``2026-12-27-derivative-first-pass.rst``). The miss stands as the row
``dtg_slice_r32-start_utilization`` of ``tb/pending`` with its best figures and cause, and ``make targets
GRADE=r32`` prints it as MISS. The requirements name ``signoff/pending`` for such a row, but the sign-off
command refuses a second list beside ``tb/pending`` ("there are two lists of open items, tb/pending and
signoff/pending; keep one"), so the row stands in ``tb/pending``, which the lock accepts. The RTL is not
changed for it, because a narrower slice shrinks no die (design plan, section Slice starting utilization).

Release run
-----------

``make -j4 THREADS=4 signoff`` ran in a fresh clone of commit fb75fa9, with the locked limits beside it
(``signoff lock``: LOCK PASS), in 145 minutes (run release-1.6). The three products' layouts took the first 6 minutes, side by side, and
the eleven sign-off runs most of the rest, three at a time. It gave SIGNOFF PASS at every configuration, every
own check and failing case passed, and it ended open with the derivative's one listed miss. Lines of its log::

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
  eco-patch: flow/dtg_frontend/eco.tcl equals the derived patch
  tops-unchanged: the DEF, netlist, parasitics and constraints of both tops in build/eco are the release's
  compare_pins: PASS, every pin on its edge and layer in the release's order
  port buffer distance: 221 ports, 2 without a port buffer, 0 port buffers over 20 um, 0 faults, worst 1.30 um
  derivative-memory-clock: every memory's clock pulsed in exactly the requested cycles in 12 tests
  derivative-readout-pace-bad: the copy whose requests come 6 cycles apart fails the readout pace monitor in 12 tests
  check_targets: 1 missed and listed in tb/pending (dtg_slice_r32-start_utilization), every other target met
  targets-pending-bad: the targets check fails without the listed row, with a row for a met target and with a row that names no target
  handoff: the views of the top's base outline and of both partitions are in build/grade_r32/handoff
  signoff: listed misses, each a row of tb/pending:
  make targets GRADE=r32: start_utilization  dtg_slice     utilization 35.71% is outside 50 to 54%; listed in tb/pending as dtg_slice_r32-start_utilization
  signoff: open: every level and every check of the three products passed but the 1 listed above

The derivative's top report gives ``die_area_um2`` 63,103 against its goal ("63103 (at most 63104)").

Every DEF, netlist, parasitic, constraint, LEF and Liberty file of every level, outline and product, and the
derived ECO patch (106 files), is byte-identical to the main build made before this release's changes
(release 1.5's two grades and the derivative's first pass). The 14 final GDS files are equal once the time
stamps of their library and structure records are set aside. So the shared setup files changed nothing in
release 1.2 or the 1.1 GHz grade, and the derivative's layouts are those of its first pass. The derivative's
34 hand-off files equal those that ``make handoff GRADE=r32`` wrote in the main build from the first pass's
layouts (GDS again apart from time stamps).

A first release run at d09d7a4 (133.7 minutes, same layouts byte for byte) gave the same eleven SIGNOFF PASS
and every own check, but printed the derivative's one miss twice, because ``make targets-pending-bad`` ran
``make targets`` again inside its own step::

  signoff: listed misses, each a row of tb/pending:
  make targets GRADE=r32: start_utilization  dtg_slice     utilization 35.71% is outside 50 to 54%; ...
  make targets-pending-bad GRADE=r32: start_utilization  dtg_slice     utilization 35.71% is outside ...
  signoff: open: every level and every check of the three products passed but the 2 listed above

Since fb75fa9 the failing-case step reads the last ``make targets`` run instead of repeating it.

The derivative beside release 1.2
---------------------------------

Figures of run release-1.6. Setup is the sign-off command's at SS, hold the worse of SS and FF. Timing at an
SRAM, IR drop and power rest on the SRAMs' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2 (1.0 GHz)
     - 32-row derivative
   * - synthesis cells, slice / front-end / top
     - 8,520 / 5,070 / 5,680
     - 5,029 / 5,425 / 5,676
   * - placed cells, slice / front-end / top
     - 11,465 / 7,159 / 11,775
     - 6,983 / 7,450 / 11,087
   * - placed cells, block (four slices)
     - 64,794
     - 46,469
   * - SRAM macros
     - 29 (7 a slice, 1 in the front-end)
     - 21 (5 a slice, 1 in the front-end)
   * - die
     - 307.908 x 239.76 um, 73,824 um2 (reduced outline 67,838 um2)
     - 286.416 x 220.32 um, 63,103 um2
   * - slice size
     - 116.64 x 105.84 um
     - 83.376 x 105.84 um
   * - starting utilization, slice / front-end
     - 52.07% / 51.98%
     - 35.71% (listed miss) / 52.53%
   * - final utilization, slice / front-end (sign-off cell area over area free of macros)
     - 62.1% / 63.6%
     - 43.6% / 64.0%
   * - setup WNS, slice / front-end / top
     - +51.9 / +23.0 / +138.7 ps (reduced top +115.5)
     - +37.1 / +40.3 / +100.2 ps
   * - hold WNS, slice / front-end / top
     - +5.3 / +10.1 / +10.8 ps (reduced top +9.0)
     - +11.8 / +13.0 / +9.7 ps
   * - flat timing, func setup / hold, shift setup
     - +20.7 / +11.3 / +799.6 ps
     - +31.7 / +2.3 / +790.1 ps
   * - static IR drop VDD / VSS, slice, front-end, top
     - 0.31 / 0.44%, 0.41 / 0.38%, 1.85 / 1.73%
     - 0.27 / 0.30%, 0.55 / 0.50%, 0.58 / 0.49%
   * - power at the workload, slice / front-end / block
     - 31.21 / 5.87 / 132.8 mW
     - 9.92 / 3.18 / 44.58 mW
   * - SLVT share, slice / front-end / top
     - 0.3 / 4.7 / 2.1%
     - 2.9 / 4.5 / 1.7%
   * - scan chains
     - 15 of 923 or 924 flops, ring chain 315, all shift
     - 15 of 662 or 663 flops, ring chain 315, all shift
   * - spare cells
     - 666 (2 used by the ECO)
     - 450 (none used)
   * - coverage at the top, lines / branches
     - 100% / 99.7%
     - 100% / 99.7%
   * - mutants caught, slice / front-end / top
     - 29 / 29 / 28 of 30, 19 / 19 / 20 of 20
     - 29 / 28 / 28 of 30, 19 / 19 / 19 of 20
   * - top pins
     - 223, reduced outline 174 kept and 49 north pins moved in order
     - 223, on release 1.2's edges and layers, in its order on each layer
   * - CI steps
     - function of every level, slice flow and equivalence, early checks, ECO steps
     - ``ci-r32``: copy, synthesis of every level, top testbench, broken copy, early checks of three levels

Release 1.2's figures are unchanged from run release-1.2 (18c2e96), since its layouts rebuilt byte for byte.
The derivative's equal its first pass's (runs r32-first-pass and signoff-r32), for the same reason.

What else changed
-----------------

- The derivative's top and slice setups source the settings they share with the 64-row ones
  (``flow/dtg_top/shared.tcl``, ``flow/dtg_slice/shared.tcl``), and every stage's stamp holds the shared
  file. Each setup's variables were compared before and after by sourcing both versions (both outlines):
  all equal.
- ``make targets`` takes ``-pending tb/pending``: a missed target with its row prints as MISS and does not
  fail, while a row for a met target, or one that names no target, fails. ``make targets-pending-bad
  GRADE=r32`` shows the three failures.
- ``make handoff GRADE=r32`` writes the base outline's top and both partitions.
- The sign-off command was tried again on the derivative with the memory clock monitor in its bench
  (signoff 1.6d, ``--only design,bench``): the design check still refuses the bench ("2 places where the
  bench reaches inside the design: ... bind dtg_slice, ... bind dtg_fe_log"), and its simulator does not
  build the monitor ("Assignment pattern with too many elements" at the monitor's NAMES parameter, an
  unpacked string array sized by another parameter). The ``tool:`` row stays; ``make
  derivative-memory-clock`` runs the monitor with the project's simulator.

What was not run
----------------

- Failing cases that ``make signoff`` does not run (``runs/results.rst``, Failing cases) were not run again.
- CI (``.ci/run``, fresh clone of fb75fa9, empty HOME) passed in 12.3 minutes with nothing else running, and
  in 21.9 minutes with the release run beside it (load about 30 on 15 cores), over the 20-minute aim there.
