Reduced outline as an ECO on the base top
==========================================

The reduced outline is built by ``make final-dtg_top_reduced``. The ECO (``flow/lib/eco.tcl`` with
``flow/dtg_top/eco.tcl``) reads the base top's placed database, ``build/dtg_top/place/dtg_top.odb``, which is
taken before the clock tree and the port buffers, so nothing built later has to be torn out. The base top was
rebuilt for this run with the balanced scan chains of commit 061f62f, and the partitions are the signed-off
ones, read unchanged. The ECO does the following on that database:

#. It sets the die to 307.908 x 220.32 um by the level's own floorplan script with ``OUTLINE=reduced``, which
   makes the rows and tracks again, places the partitions where they were and draws the M7 bus stripes over the
   new height.
#. It removes the taps and endcaps and inserts them again for the new rows.
#. It removes the power grid with its M9 supply pins and builds the level's grid again.
#. It draws every north pin again with its layer and shape, 19.44 um lower.
#. It removes the 1,084 repair buffers of the base placement.
#. It places the top's cells again, with the channels beside the front-end held to 25% density.
#. It replaces the placement's buffers on ports by dont_touch ``BUFx2`` port buffers, repairs the nets and
   legalizes.
#. It marks the top's logic gates dont_touch.

The base top's clock tree, global route, route and final stages then run on it in ``build/dtg_top_reduced``.
The figures below are from a build outside the main one at commit 2cafe37, with the sign-off configuration of
commit 74e7e8c.

Global route overflow east of the front-end
-------------------------------------------

The first ECO on the older chains left 3 tracks of overflow. After the chain change it left 633 tracks on 612
gcell edges, all on the vertical layers next to the front-end's south-east corner:

.. code-block:: text

   M3              554192         65599           11.84%             0 /  3 / 245
   M5              393494         45601           11.59%             0 /  1 / 221
   M7              644154         19397            3.01%             0 /  1 / 152
   [INFO GRT-9011] Tightest area (181.3, 90.1) (183.5, 92.3) um: 116% of what detailed routing can fill

The column above the front-end is 19.44 um shorter than in the base outline, and the placer packed the density
FIFO and readout logic into the 11.86 um channel east of the front-end, through which the routes between the
north and south halves of the column pass. Both side channels, from 10 um below to 10 um above the front-end,
are now held to 25% density in global placement. The overflow fell to 22 tracks on 21 edges, none short of
tracks, against 2 for the base top of the same chains, and detailed routing ended with no violation.

Port buffer and frozen logic
----------------------------

A first sign-off run of the layout checks failed two items:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   FAIL  frozen       fail logic: 75 changes: u_dens_fifo.count[0] (its logic differs from remap3019.Y on), ...

Timing-driven placement had put its own buffer on ``ring_rst_n``. The clock tree stage took it as the port's
buffer, and its setup repair then removed it. The ECO now replaces placement buffers on ports by the level's
``BUFx2`` port buffer and marks them dont_touch. The same setup repair rebuilt the gates ahead of the density
FIFO's count and read pointer from other cells (``remap*``), which the frozen logic check does not allow. The
ECO now marks the top's 1,356 logic gates dont_touch, so that later stages only add buffers and size
registers, buffers, inverters and clock gates. Both items then passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - GR overflow (tracks)
     - Route violations
   * - base top, final
     - +98.5
     - +14.6
     - 2
     - 0
   * - reduced, first ECO after the chain change
     - +80.1
     - +14.1
     - 633
     - 0
   * - reduced, final ECO
     - +91.5
     - +12.9
     - 22
     - 0

``signoff run signoff/dtg_top_reduced.toml --only`` with the checks below, on a copy of the configuration whose
paths point at the private build:

.. code-block:: text

   PASS  size, structure, placement, frozen (3 of 3), equiv, crossings, parasitics, electrical, corners,
         slack (42 of 42), grid, macros, constrained, clocks, sdc, exceptions, routing, power, ir
   PASS  rtl          6 of 6 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  drc          3 of 3 items passed, 813 s
   PASS  design, bench (16 of 16), goals (3 of 3), lock
   ERROR record       error run: runs/signoff.csv has no row for dtg_top_reduced: run once with --record, and commit it
   ir drop/VDD 1.6597 % (at most 2), 11.6 mV at u_slice2 (25.361, 76.565)
   ir drop/VSS 1.3846 % (at most 2), 9.69 mV at u_slice0 (28.568, 181.94)
   figures: die_area_um2=67838 cell_area_um2=2016.1 power_mw=132.69 setup_slack_ns=0.094349 hold_slack_ns=0.012683
   figures: bench_spectrum_cycles=512 bench_trigger_latency_cycles=16

The own checks with ``TOP_DIR=dtg_top_reduced`` passed:

.. code-block:: text

   compare_pins: west   66 pins at the same place, layer and shape
   compare_pins: south  41 pins at the same place, layer and shape
   compare_pins: east   67 pins at the same place, layer and shape
   compare_pins: north  49 pins on the north edge, 19.440 um lower, moved 0.000 um along it at most
   flat timing func slow: setup wns 43.95 ps tns 0.00 ps, hold wns 10.54 ps tns 0.00 ps, pass
   flat timing func fast: setup wns 255.82 ps tns 0.00 ps, hold wns 8.92 ps tns 0.00 ps, pass
   flat timing shift slow: setup wns 790.37 ps tns 0.00 ps, hold wns 10.54 ps tns 0.00 ps, pass
   flat timing shift fast: setup wns 903.02 ps tns 0.00 ps, hold wns 8.92 ps tns 0.00 ps, pass
   scan check: all 16 chains shift
   xcheck: no control output unknown after the resets
   pass  channels           dtg_top       widest 11.862 um, at most 12.0 um
   pass  bus_tracks         dtg_top       M7 stripes reserve 33.5% of the tracks, at least a third
   pass  ir_drop_sum        dtg_slice     VDD 0.306% in the partition and 1.660% at the top, 1.966% of at most 3.0%
   pass  ir_drop_sum        dtg_frontend  VDD 0.341% in the partition and 1.660% at the top, 2.001% of at most 3.0%
   bump-sources: the feed points in signoff/dtg_top_reduced.toml match the final layout

``make compare-pins-bad`` failed the comparison on the reduced layout with ``s_axis_spec_tdata[0]`` moved 48 nm
north, as it must.

Not checked here
----------------

The whole sign-off run was not made in this build, so the coverage and mutant checks and the levels check are
left to ``make signoff``. The record check fails until the first whole run of the reduced configuration is made
with ``--record`` and its rows of ``runs/signoff.csv`` are committed. The partitions' own runs in the main build were being
redone, and their GDS files had been streamed again, so the levels check could not find them on the same GDS.
The power and IR drop above rest on each partition's power taken from its last passing run (31.17 mW a slice,
5.89 mW for the front-end) through ``power.macro_mw`` in the copy, so they are estimates until the whole run
reads the partitions' own runs. Because the copy named its files by absolute paths, its report listed no
layout among its inputs, and the IR split above was read from a copy of the report with the layout's hash
added. The partitions' drops are from their last passing runs, on the same DEF.
