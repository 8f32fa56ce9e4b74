Release 1.1: spare cells, fixed port buffers and the model check
=================================================================

``make -j2 THREADS=4 signoff`` ran in a fresh clone of commit 63037fd, with the locked limits beside it, so
that the lock, the goals and the levels were judged. It rebuilt every level from the RTL to GDS with the
spare cells and the fixed port buffers, the reduced outline as the ECO on the base top's placed database, the
hand-off views of both outlines and both partitions, ran the sign-off command on dtg_slice, dtg_frontend,
dtg_top and dtg_top_reduced in turn, and then the project's own checks on both outlines, the model check
among them, and the pin comparison. It took 56 minutes, and every step passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dtg_top_reduced: 31 passed; not applicable: antenna, rebuilt, faults

The reduced top's frozen check found no change of logic, ports or pin order against the base top's placed
layout, which holds the spare cells, so the spares that the ECO moved count as kept. The record check
compared every figure with ``runs/signoff.csv``, renewed at commit 63037fd from the main build's layouts,
which are byte-identical to this run's.

Before and after
----------------

Release 1.0 is run release-1.0 (commit 1515470), release 1.1 this run. Placed cells are the function cells of
``make size``, spares are the spare cells and their ties, and the block counts four slices. Setup is at SS,
hold the worse of SS and FF, power at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - 1.0
     - 1.1
   * - Placed cells
     - slice, front-end, top (reduced top)
     - 11,391, 7,178, 12,177 (12,342)
     - 11,465, 7,159, 11,775 (11,313)
   * - Placed cells in the block
     - base (reduced)
     - 64,919 (65,084)
     - 64,794 (64,332)
   * - Spare cells and ties
     - slice, front-end, top, block
     - none
     - 130, 80, 140, 740
   * - Port buffers
     - slice, front-end, top (reduced top)
     - 176, 773, 136 (209)
     - 204, 773, 211 (211)
   * - Setup slack (ps)
     - slice, front-end, top, reduced top
     - +68.0, +44.4, +92.5, +94.3
     - +51.9, +29.2, +138.7, +115.5
   * - Hold slack (ps)
     - slice, front-end, top, reduced top
     - +8.8, +13.9, +14.3, +12.7
     - +5.3, +10.1, +10.8, +9.0
   * - Flat timing, func (ps)
     - setup; hold base, reduced
     - +43.95; +12.86, +8.92
     - +20.71; +11.33, +9.41
   * - IR drop VDD / VSS
     - top
     - 1.844% / 1.731%
     - 1.847% / 1.734%
   * - IR drop VDD / VSS
     - reduced top
     - 1.660% / 1.385%
     - 1.661% / 1.386%
   * - Worst IR sum
     - base (reduced)
     - 2.296% (2.001%)
     - 2.257% (2.071%), front-end VDD
   * - Power (mW)
     - slice, front-end, top, reduced top
     - 31.17, 5.89, 132.76, 132.70
     - 31.21, 5.87, 132.82, 132.65
   * - Port skew, clk (ps)
     - top (reduced top)
     - 25.3 (13.1)
     - 17.0 (12.2)

The partitions lost setup margin: the spares and the port buffers changed the placements, and the clock
trees came out differently. The front-end's worst path is inside its mapper (``u_mapper.sub_diff`` to
``u_mapper.mul_over``), where the launch clock now arrives 33 ps after the capture clock, and flat timing
reads the same path. The dont_touch port buffers are BUFx2 and cannot be sized. The slice's hold margin fell
to +5.3 ps, still met at both corners.

Own checks
----------

.. code-block:: text

   flat timing func slow: setup wns 20.71 ps tns 0.00 ps, hold wns 28.77 ps tns 0.00 ps, pass
   flat timing func fast: setup wns 288.92 ps tns 0.00 ps, hold wns 11.33 ps tns 0.00 ps, pass
   flat timing shift slow: setup wns 799.63 ps tns 0.00 ps, hold wns 28.77 ps tns 0.00 ps, pass
   flat timing shift fast: setup wns 906.84 ps tns 0.00 ps, hold wns 11.33 ps tns 0.00 ps, pass
   scan check: all 16 chains shift
   xcheck: no control output unknown after the resets
   pass  ir_drop_sum        dtg_frontend  VDD 0.410% in the partition and 1.847% at the top, 2.257% of at most 3.0%
   bump-sources: the feed points in signoff/dtg_top.toml match the final layout
   block placed cells 64794
   block spare cells 740
   model check: pass, every model of dtg_slice dtg_frontend dtg_top (base outline) within 2 ps optimistic and 10 ps pessimistic at SS FF

The reduced outline, with ``TOP_DIR=dtg_top_reduced``:

.. code-block:: text

   flat timing func slow: setup wns 20.71 ps tns 0.00 ps, hold wns 25.86 ps tns 0.00 ps, pass
   flat timing func fast: setup wns 267.83 ps tns 0.00 ps, hold wns 9.41 ps tns 0.00 ps, pass
   flat timing shift slow: setup wns 799.60 ps tns 0.00 ps, hold wns 25.86 ps tns 0.00 ps, pass
   flat timing shift fast: setup wns 906.75 ps tns 0.00 ps, hold wns 9.41 ps tns 0.00 ps, pass
   scan check: all 16 chains shift
   xcheck: no control output unknown after the resets
   pass  ir_drop_sum        dtg_frontend  VDD 0.410% in the partition and 1.661% at the top, 2.071% of at most 3.0%
   bump-sources: the feed points in signoff/dtg_top_reduced.toml match the final layout
   block placed cells 64332
   block spare cells 740
   model check: pass, every model of dtg_slice dtg_frontend dtg_top (reduced outline) within 2 ps optimistic and 10 ps pessimistic at SS FF
   compare_pins: west   66 pins at the same place, layer and shape
   compare_pins: south  41 pins at the same place, layer and shape
   compare_pins: east   67 pins at the same place, layer and shape
   compare_pins: north  49 pins on the north edge, 19.440 um lower, moved 0.000 um along it at most
   compare_pins: PASS
   handoff: the views of both outlines and of both partitions are in build/handoff

Every target line of ``make targets`` passed in both outlines (SLVT 0.3%, 4.7%, 2.1% and 2.2% of the cells of
the slice, the front-end and the two tops; starting utilization 52.07% and 51.98%; widest channel 11.862 um;
M7 stripes 33.5%; every port on its planned edge). The scan chains kept the lengths of release 1.0 (15 core
chains of 923 or 924 flops, ring chain 315), and the 74 spare flops are on none of them. The model check's
worst figures were +1.20 ps optimistic and -1.27 ps pessimistic, both at the reduced top's
``s_axis_spec_tdata[4]``.

Reproduction
------------

The final DEFs of all four layouts are byte-identical to those of the main build at commit bf05ed2, on which
``runs/signoff.csv`` was renewed. Only the GDS files differ, in their time stamps.

Checks on bad input
-------------------

The checks that must fail on a bad input are not part of ``make signoff``. They were run in the same clone on
this run's layouts, after it, and each failed its broken copy as it must:

.. code-block:: text

   scan-sim-cut: chain 1 fails, chains 0 and 2 shift
   xcheck-cut: without the front-end's reset, trig_pulse and m_axis_dens_tvalid are unknown
   flat-timing-bad: a missing SPEF and a slice SPEF short of half its nets stop the run, and a 600 ps clock fails setup
   targets-bad: all 20 target lines fail
   bump-sources-bad: the layout without M9 straps gives no feed points
   compare-pins-bad: the moved west pin fails the comparison
   handoff-sdc-bad: the check refuses each of the 4 copies
   model-check-bad: the slice's model with the clock-to-output arc of rdo_data[5] shortened fails at that port
   formal-bad: every broken copy fails the proof

These ran with the base outline's top, and ``flat-timing-bad`` and ``targets-bad`` again with the reduced
top, which failed in the same way.

``make spares-bad`` was added after this run (commit 33ad7f1) and ran on the main build, whose layouts are
byte-identical to this run's. It moves the scan enable of one slice spare flop off its tie net, and the scan
flop count, the floorplan check and the constraint check each fail on that flop:

.. code-block:: text

   scan prepare: the chains hold 2472 flops, the netlists 2473 scan flops
   check_floorplan: scan flop spare_0_flop is not on scan_en
   check_constraints: There are 13 unclocked register/latch pins. spare_0_flop/CLK
   spares-bad: a spare flop off its tie net fails the scan flop count, the floorplan and the constraint check

Bench time
----------

The bench's twelve runs took 41.0 to 44.3 s of CPU time with this run's flow building beside them, over the
40 s that the sign-off command asks for and does not enforce (``runs/2026-12-26-bench-time.rst``). This stays
open.

Not checked
-----------

The spare cells were not used in a trial metal-only change, so the steps in the integration notes were not
run. Their spread is measured on a 2 um grid of free points at placement, before legalization moved the cells
by up to a few um. No signoff/pending row was needed.
