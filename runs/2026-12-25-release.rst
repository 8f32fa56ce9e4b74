Release 1.0: both outlines from a clean checkout
================================================

``make -j2 THREADS=4 signoff`` ran in a fresh clone of commit 1515470, with the locked limits beside it, so
that the lock, the goals and the levels were judged. It rebuilt every level from the RTL to GDS, the reduced
outline as the ECO on the base top's placed database, the hand-off views of both outlines and both partitions,
ran the sign-off command on dtg_slice, dtg_frontend, dtg_top and dtg_top_reduced in turn, and then the
project's own checks on both outlines and the pin comparison. It took 50 minutes, and every step passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dtg_top_reduced: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - dtg_slice
     - dtg_frontend
     - dtg_top
     - dtg_top_reduced
   * - Setup slack, SS (ps)
     - +68.0
     - +44.4
     - +92.5
     - +94.3
   * - Hold slack (ps)
     - +8.8
     - +13.9
     - +14.3
     - +12.7
   * - Power, typical corner (mW)
     - 31.17
     - 5.89
     - 132.76
     - 132.70
   * - IR drop VDD / VSS
     - 0.306% / 0.566%
     - 0.341% / 0.443%
     - 1.844% / 1.731%
     - 1.660% / 1.385%
   * - Die (um2)
     - 12,345
     - 2,310
     - 73,824 (goal at most 73,830)
     - 67,838 (goal at most 67,918)

The reduced top's frozen check found no change of logic, ports or pin order against the base top's placed
layout, and both tops' levels checks found the partitions' passing runs of the same run on the same GDS. The
record check compared every figure with ``runs/signoff.csv`` and passed at every level.

Own checks
----------

.. code-block:: text

   flat timing func slow: setup wns 43.95 ps tns 0.00 ps, hold wns 19.57 ps tns 0.00 ps, pass
   flat timing func fast: setup wns 255.19 ps tns 0.00 ps, hold wns 12.86 ps tns 0.00 ps, pass
   flat timing shift slow: setup wns 797.99 ps tns 0.00 ps, hold wns 19.57 ps tns 0.00 ps, pass
   flat timing shift fast: setup wns 906.66 ps tns 0.00 ps, hold wns 12.86 ps tns 0.00 ps, pass
   scan check: all 16 chains shift
   xcheck: no control output unknown after the resets
   pass  ir_drop_sum        dtg_slice     VSS 0.566% in the partition and 1.731% at the top, 2.296% of at most 3.0%
   bump-sources: the feed points in signoff/dtg_top.toml match the final layout
   block placed cells 64919

The reduced outline, with ``TOP_DIR=dtg_top_reduced``:

.. code-block:: text

   flat timing func slow: setup wns 43.95 ps tns 0.00 ps, hold wns 10.54 ps tns 0.00 ps, pass
   flat timing func fast: setup wns 255.82 ps tns 0.00 ps, hold wns 8.92 ps tns 0.00 ps, pass
   flat timing shift slow: setup wns 790.37 ps tns 0.00 ps, hold wns 10.54 ps tns 0.00 ps, pass
   flat timing shift fast: setup wns 903.02 ps tns 0.00 ps, hold wns 8.92 ps tns 0.00 ps, pass
   scan check: all 16 chains shift
   xcheck: no control output unknown after the resets
   pass  channels           dtg_top       widest 11.862 um, at most 12.0 um
   pass  ir_drop_sum        dtg_frontend  VDD 0.341% in the partition and 1.660% at the top, 2.001% of at most 3.0%
   bump-sources: the feed points in signoff/dtg_top_reduced.toml match the final layout
   compare_pins: west   66 pins at the same place, layer and shape
   compare_pins: south  41 pins at the same place, layer and shape
   compare_pins: east   67 pins at the same place, layer and shape
   compare_pins: north  49 pins on the north edge, 19.440 um lower, moved 0.000 um along it at most
   compare_pins: PASS
   handoff: the views of both outlines and of both partitions are in build/handoff

Every target line of ``make targets`` passed in both outlines (SLVT 0.1%, 6.1%, 2.5% and 3.0% of the cells of
the slice, the front-end and the two tops; starting utilization 52.07% and 51.98%; M7 stripes 33.5%; every
port on its planned edge).

Reproduction
------------

The final DEFs of all four layouts are byte-identical to those of the main build at commit fc09333, on which
the runs balanced-chains and reduced-outline were made, so their sign-off figures are the same. Only the GDS
files differ, in their time stamps.

Checks on bad input
-------------------

The checks that must fail on a bad input are not part of ``make signoff``. They were run once more in the same
clone on this run's layouts, after it, and each failed its broken copy as it must:

.. code-block:: text

   scan-sim-cut: chain 1 fails, chains 0 and 2 shift
   xcheck-cut: without the front-end's reset, trig_pulse and m_axis_dens_tvalid are unknown
   flat-timing-bad: a missing SPEF and a slice SPEF short of half its nets stop the run, and a 600 ps clock fails setup
   targets-bad: all 20 target lines fail
   bump-sources-bad: the layout without M9 straps gives no feed points
   compare-pins-bad: the moved west pin fails the comparison
   handoff-sdc-bad: the check refuses each of the 4 copies

These ran with the base outline's top, and compare-pins-bad on both outlines. ``flat-timing-bad`` and
``targets-bad`` were also run with ``TOP_DIR=dtg_top_reduced`` and gave the same lines. The scan, reset and
bump checks on bad input were not run with the reduced top. Not run either: a chip built on
the top's abstract or timing models, and any comparison of the top's models with flat timing. The DRC deck ran,
as the command does, on a drawn sample of the windows of each die.

Check at the release commit
---------------------------

The commits after 1515470 change documents, records, pictures, the testbench's comments and two Makefile rules
that build no layout (the reduced outline's early checks in CI, and ``make size`` for either outline, now also
among the reduced outline's checks in ``make signoff``). ``make -j2 THREADS=4 signoff`` ran again in a fresh
clone of commit 9a05bf8 (run release-1.0-check). It passed every step in 40 minutes, and its four final DEFs are
byte-identical to those of run release-1.0.

.. code-block:: text

   SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dtg_top_reduced: 31 passed; not applicable: antenna, rebuilt, faults
   block placed cells 64919
   block placed cells 65084
   signoff: every level and every check passed

The second size line is the reduced outline's (top 12,342 cells).

Check at the final commit
-------------------------

Two commits then made one piece of code serve where the flow had two copies: ``flow/lib/models.tcl`` writes the
timing-model constraints and the clipped abstract for both the partitions' views and the top's hand-off
views, and the scan stitching finds each partition chain's port centre once. The partitions' views and every
hand-off view rebuilt byte for byte the same in the main build. ``make -j2 THREADS=4 signoff`` then ran in a
fresh clone of commit 57e62eb (run release-1.0-final). It passed every step in 54 minutes with the same lines as
above, and its four final DEFs, the partitions' views and the tops' hand-off abstracts and Liberty files are
byte-identical to those of the main build.

Continuous integration
----------------------

``bash .ci/run`` in a fresh clone of commit 66b62c1, with an empty home folder and without the locked limits
beside it, passed in 10 minutes: the function checks of every level, the slice through global placement with its
checks, the equivalence proof of that netlist, and the early checks of every level and of the reduced outline.
