Release 1.2: trigger rearm as a metal-only change of the front-end
==================================================================

Release 1.2 lets a trigger clear the front-end's duration count, so a long run of over spectra fires at every
DURATION-th spectrum. The RTL, model and testbench changes are the patches in ``eco/`` (function record
``runs/2026-12-26-trigger-rearm-function.rst``). In the layout the change is a metal-only ECO of release 1.1's
routed front-end, made from two of its spare cells, with both tops unchanged on top of it.

``make -j2 THREADS=4 signoff`` ran in a fresh clone of commit 18c2e96, with the locked limits beside it. It
rebuilt release 1.1's layouts of every level and both outlines from the RTL, derived the patch again and found it
equal to the committed one, applied it to the routed front-end, built the changed front-end's stream and views
and the tops' streams on it, ran the sign-off command on dtg_slice, dtg_frontend_eco, dtg_top_eco and
dtg_top_reduced_eco in turn, and then the proof on the patched copy, the comparison of the tops' files with the
release's, every own check on both outlines with the changed front-end, the pin comparison and the hand-off of
the changed design. It took 57 minutes, and every step passed. All layouts, the derived patch and the changed
front-end's DEF, netlist and views are byte-identical to the main build's, on which ``runs/signoff.csv`` was
renewed with ``--record`` for the three new configurations.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_frontend_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtg_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dtg_top_reduced_eco: 31 passed; not applicable: antenna, rebuilt, faults

The changed front-end's frozen check passed 18 of 18 items against the release's routed layout, and its goals
measured 0 cells added, removed, moved and resized and 9 nets routed again (at most 9). Its equivalence check
proved the final netlist against the resynthesized patched RTL, and its bench, gate-level runs, coverage and
mutants ran on the patched testbench. The tops' frozen checks held ports, netlist, logic and clock tree against
release 1.1's top netlists, and their levels checks took the changed front-end's run.

Own checks
----------

.. code-block:: text

   eco-patch: flow/dtg_frontend/eco.tcl equals the derived patch
   SBY 10:29:32 [/work/release12/build/eco/formal/frame_number] DONE (PASS, rc=0)
   tops-unchanged: the DEF, netlist, parasitics and constraints of both tops in build/eco are the release's
   scan check: all 16 chains shift
   xcheck: 9150 core cycles, 2 triggers, 6812 density beats
   xcheck: no control output unknown after the resets
   flat timing func slow: setup wns 20.71 ps tns 0.00 ps, hold wns 28.77 ps tns 0.00 ps, pass
   flat timing func fast: setup wns 288.92 ps tns 0.00 ps, hold wns 11.33 ps tns 0.00 ps, pass
   block spare cells used 2 left 664
   model check: pass, every model of dtg_slice dtg_frontend dtg_top (base outline on the changed design) within 2 ps optimistic and 10 ps pessimistic at SS FF
   compare_pins: PASS
   handoff: dtg_frontend against release 1.1: 6 of 10 files differ (dtg_frontend.gds, dtg_frontend.v, dtg_frontend_fast.lib, dtg_frontend_slow.lib, dtg_frontend_ss_tt_ff.spef, dtg_frontend_typical.lib)
   handoff: dtg_slice against release 1.1: 0 of 10 files differ

The reduced outline gave the same lines, with flat hold +9.41 ps at FF, and both outlines passed all 20 target
lines and the bump feed points. Flat timing's worst setup path stays the mapper path of release 1.1 (+20.71 ps), so
no changed path is worse than that in the flat design, where the front-end's reset comes from the top's reset
synchronizer and not at the end of the partition's 650 ps budget. The
hand-off keeps the front-end's abstract, pins and constraints, and the tops' GDS and timing models differ from
release 1.1's.

The patch
---------

``scripts/eco_derive.py`` read the release's final netlist of the front-end (7,904 cells with fill and taps) and
the patched copy synthesized with the release's settings (5,071 cells), and simulated both on 262,144 random
vectors, with registers, ports and the log memory's outputs matched by name and ``scan_en`` and ``test_mode``
held at 0:

.. code-block:: text

   eco derive: 1089 registers compared, 8 changed: u_trigger.run_count[0]$_SDFFE_PP0P_ ... run_count[7]...
   eco derive: 384 outputs compared, 0 changed
   eco derive: the changed registers' own logic has 27 cells in the old netlist and 21 in the new one
   eco derive: 2 distinct existing signals act as the clear condition
   eco derive: 2 ways to fold the clear into a signal of the own logic
   eco derive: the patched netlist equals the new one at all 1089 registers and 384 outputs on 262144 vectors

The 21 new cells include an AO332 and OA332s that are not among the spare kinds, so the new cone could not be
copied. Each changed register is only cleared where it was loaded before, and the clear is folded into the
synchronous reset of their own logic, which ten pins read (buffered ``rst_n``) and one pin reads inverted. The
ten pins move to a new net ``eco_run_count_clear_n`` (``rst_n`` and not ``fire``), the one pin to its
complement ``eco_run_count_clear``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Inputs
     - Output
   * - OAI21x1
     - ``spare_2_oai21``
     - A1, A2: ``_01255_`` (``fire`` inverted, before the reset), B: ``net237`` (reset tree, before its last buffer)
     - ``eco_run_count_clear``, to ``_08854_/C``
   * - INVx2
     - ``spare_2_inv0``
     - ``eco_run_count_clear``
     - ``eco_run_count_clear_n``, to ``_08835_/A1, B1``, ``_08838_/C``, ``_08842_/B``, ``_08847_/B``,
       ``_08848_/A1, B1``, ``_08853_/B``, ``_08859_/A1, B1``

Both spares are of group 2, beside the trigger, and ``eco_spare`` in ``flow/lib/eco_patch.tcl`` finds them as
the nearest free spares of their kind to the cells they drive (6.3 and 7.0 um). Of 3,000 listed variants with
one or two spare cells, each was timed on the release layout with estimated wires, and the six best were laid
out in full (``make eco-patch``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells and reset input
     - Setup at SS (ps)
   * - 0
     - OAI21 + INV, ``net235`` (after the input buffer and one inverter)
     - -8.33
   * - 1
     - NAND2 + INV, ``net235``
     - -17.02
   * - 2
     - OAI21 + INV, ``net235`` and ``_01257_``
     - -4.34
   * - 3
     - OAI21 + INV, ``net237`` and ``_01257_``
     - +6.60
   * - 4
     - OAI21 + INV, ``net235`` on A1 and A2
     - -39.76
   * - 5
     - OAI21 + INV, ``net237``
     - +6.94

The estimate put ``net235`` first, but that net crosses the log memory on M5 and M6, and its branch below M5
had to go round the memory's top. ``rst_n`` has 650 ps of outside delay, so every gate on its path counts, and
every variant that took the reset after the tree's last buffer, the single inverter of the trigger log's
clock-gate enable among them, missed setup on the estimate by 15 ps or more. Trial 5 is
``flow/dtg_frontend/eco.tcl``, and the fresh clone derived the same file again.

Layout
------

The ECO stage (``make eco-final``) reads the release's routed database, applies the patch's connections, cuts
back the wires of the nets that lost pins, routes the rest on M1 to M4 with every other net's wires held as
special wiring, and joins the new wires into the patched layout. ``net237`` has wires on M5 and M6 and keeps
them. Its new pin is routed as a branch from its pin ``_08709_/A``, the second nearest, after the router left
three end-of-line violations from the nearest. The router finished with 0 violations.

.. code-block:: text

   eco wires: 9 nets with changed wires: _01255_ eco_run_count_clear eco_run_count_clear_n net237 net242 net243 net246 net264 spare_2_low
   eco wires: M1 4 added, 0 removed
   eco wires: M2 30 added, 11 removed
   eco wires: M3 23 added, 7 removed
   eco wires: M4 8 added, 6 removed
   eco wires: VIA12 23 added, 15 removed
   eco wires: VIA23 30 added, 7 removed
   eco wires: VIA34 8 added, 5 removed

The changed masks are M1 to M4 and V1 to V3. M5, M6, V4 to V6 and every layer above are unchanged, which the
sign-off command's frozen check of ``dtg_frontend_eco`` confirms layer by layer with the base layers, ports,
pins, pin order, outline and clock tree (18 of 18 items). ``runs/img/dtg_frontend_eco.png`` shows the
front-end's cells with the nine nets alone, east of the log memory, and the M6 trunk of ``net237`` across it.

After the run, every bad-input check of the change failed its broken copy in the main build, whose layouts
are byte-identical:

.. code-block:: text

   eco-patch-bad: a count set at a trigger stops the derivation, and a patch on another reset net fails the comparison
   eco-bench-bad: the patched testbench passes the duration run on the patched RTL and fails it on the frozen RTL
   size-bad: the moved spare counts as used, and the tied spare with a load and the untied one without fail
   tops-unchanged-bad: the base top's DEF with one component moved fails the comparison
   handoff-changes-bad: the shortened model alone differs, and a folder without a manifest fails

The bad-input checks of release 1.1 were not run again, because the files they check are those of release 1.1.

Before and after
----------------

Release 1.1 is run release-1.1 (commit 63037fd). Setup and hold are the sign-off command's (setup at SS, hold
the worse of SS and FF), power at TT. The changed paths' slack is the flow's at SS on its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - 1.1
     - 1.2
   * - Setup slack (ps)
     - slice, front-end, top, reduced top
     - +51.9, +29.2, +138.7, +115.5
     - +51.9, +23.0, +138.7, +115.5
   * - Hold slack (ps)
     - slice, front-end, top, reduced top
     - +5.3, +10.1, +10.8, +9.0
     - +5.3, +10.1, +10.8, +9.0
   * - Setup slack at ``run_count`` (ps)
     - bits 0 to 7
     - +92.2, +89.8, +90.4, +90.4, +54.2, +90.4, +70.5, +91.0
     - +43.6, +53.6, +46.2, +46.7, +6.9, +46.5, +41.4, +42.6
   * - Cells added, removed, moved, resized
     - front-end
     - -
     - 0, 0, 0, 0
   * - Nets routed again
     - front-end
     - -
     - 9 (goal at most 9)
   * - Free spare cells
     - front-end, block
     - 72, 666
     - 70, 664
   * - Wire length (um)
     - front-end
     - 45,060
     - 45,096
   * - Power (mW)
     - slice, front-end, top, reduced top
     - 31.21, 5.87, 132.82, 132.65
     - 31.21, 5.87, 132.82, 132.65
   * - IR drop
     - front-end, top, reduced top
     - 0.41%, 1.85%, 1.66%
     - 0.41%, 1.85%, 1.66%

Bench time
----------

The function record gives the patched bench's twelve runs with other work beside them (45.6 and 54.4 s of CPU
time, release 1.1's bench 38.7 and 45.2 s in the same runs). With the machine nearly idle (load 1.9 to 3.0),
``signoff run signoff/dtg_top_eco.toml --only bench`` took 46.7 s and the same for ``signoff/dtg_top.toml``
43.3 s, frame_carry 23.1 and 28.8 s of them. Both miss the 40 s, which the sign-off command notes but does not
enforce.

Open
----

* The tops' frozen tables start from release 1.1's top netlists, because the sign-off command takes no start
  that is the final layout itself and reads no release database of another schema. ``make tops-unchanged``
  holds their DEF, netlist, parasitics and constraints to release 1.1's byte for byte instead.
* The front-end loses 6 ps of setup margin, and the changed paths keep +6.9 ps in the flow's timing (the
  sign-off command's worst path of the level is +23.0 ps).
* Three branches of ``net242`` and one of ``net243`` end open at M4 landings under M5 vias that stay, each with
  a minimum-area patch, so the reset tree carries a little more wire.
* The patch's derivation rests on simulation and handles only changes that clear registers. The sign-off
  command's equivalence check proves the changed netlist against the resynthesized patched RTL.
* The estimate that ranks the variants cannot see detours round the log memory, so only the six best are laid
  out, and the first of them missed setup.
* The bench stays over 40 s, front-end mutant 101 survives unreachable from the pins, and the other points of
  the function record stand.
