32-row derivative: first full pass
==================================

The 32-row derivative (``GRADE=r32``, ``build/grade_r32``) is the 1.1 GHz grade's RTL with ROWS = 32 at the
1.0 GHz clock, with two 64x256 count macros a slice and 21 SRAM macros in the block. This pass took its three
levels, dtg_slice_r32, dtg_frontend_r32 and dtg_top_r32, from synthesis to GDS and through the sign-off command
in every mode, with flat timing and the project's own checks on the result. Everything ran in the main checkout
at THREADS=4, at commits e2515a8 (RTL) to f928657 (top floorplan).

Sources and function
--------------------

``make grade-source GRADE=r32`` copies the frozen sources, applies the late change's patches, the 1.1 GHz
grade's ``memory-clock-gates.patch`` and ``trig-frame-reset.patch`` (not its testbench period patch), and the
derivative's own patches in name order:

* ``grade/r32/rows.patch``: ROWS = 32 in dtg_pkg, the count macros from a loop over COUNT_MACROS
  (``g_count[0].u_count`` for the even columns, ``g_count[1].u_count`` for the odd ones; the same code gives
  four at ROWS = 64), the update and readout taking the macros' read words as one array, the readout buffer
  and beat counter sized by ROWS, and the slice's and front-end's mask ports ROWS bits wide. The top's ports do
  not change. The mapper already clamped at ROWS - 1.
* ``grade/r32/tb-rows.patch``: the locked testbench's cases name rows and mask bits up to 63. Unchanged, its
  duration run failed six checks ("the region case gave 0 triggers, expected 2") and the workload fired no
  trigger. The patch takes the cases' rows modulo ROWS. It changes stimulus only, no check, tolerance,
  watchdog or run length, and at 64 rows the workload, duration, gaps and backpressure logs equal the
  release's. ``make derivative-bench-bad GRADE=r32`` runs the duration test on the derivative and on a copy
  whose MASK_WRITE takes data bits 63:32, which fails with "no trigger for frame 10 within 19 cycles" and "the
  region case gave 0 triggers, expected 2".
* ``grade/r32/memory-clock-monitor.patch``: the 1.1 GHz grade's memory clock monitor fitted to two count macros,
  raising an error at the first violation.

Sign-off's function checks (``--only lock,design,bench,coverage,mutants`` on a copy of the sources, one level at a
time) passed the twelve runs at the top and the eleven of each partition's design file:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 16 16

   * - Level
     - Runs
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - top
     - 12 of 12
     - 100%
     - 99.7%
     - 28 of 30
     - 19 of 20
   * - slice
     - 11 of 11
     - 100%
     - 100%
     - 29 of 30
     - 19 of 20
   * - front-end
     - 11 of 11
     - 100%
     - 100%
     - 28 of 30
     - 19 of 20

Survivors and their causes: top 2 (the hit bit of the aged code stuck for row 23; a code with row 23 always
has its hit bit), top 27 (bit 1 of the sequencer's slot inverted; every aging spectrum has an even number of
columns a slice), top control 98 (the readout tail register loads on beats 0, 1 and 3; the buffer cannot change
while a column is sent), front-end 2 (readout requests every 6 cycles in place of 8; a 4-beat column still
fits, so only the stream's pace changes, which the locked testbench does not check; ``make
derivative-readout-pace-bad GRADE=r32`` shows a monitor bound into the front-end, which requires any two column
requests to be at least 8 cycles apart, failing it in all 12 tests), front-end 28 (the framing flag
``new_pending`` clears at beat 256; no restart falls between beats 1 and 255 of an open spectrum), front-end
control 101 (``record_duration != 0`` stuck true, as in release 1.2), slice 14 and slice control 102 (a count
macro enabled without a request; power only). ``make derivative-memory-clock-bad GRADE=r32`` shows the memory
clock monitor catching both slice survivors in every test. The one uncovered branch is ``dtg_reset_sync``'s
``test_mode`` arm. The sign-off testbench could not be made to bind the monitor: sign-off's
design check refuses a testbench that reaches inside the design ("2 places where the bench reaches inside the
design: ... bind dtg_slice_sequencer, ... bind dtg_fe_log"), and its mutant check simulates one flattened
netlist, so the monitor runs in ``make derivative-memory-clock`` (all twelve tests, no violation) and stands in
``tb/pending`` as a 'tool:' row. ``make derivative-formal GRADE=r32`` proves the frame number on the
derivative's front-end by k-induction.

Slice floorplan
---------------

Each trial below ran the slice from its floorplan to the global route, and the kept one to detailed routing.
The 52% starting utilization of the requirements leaves 1,745 um2 of the slice's 8,028 um2 free of macros, and
in every arrangement at that size the channel where the update meets the count macros was too narrow.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Arrangement
     - Width (um)
     - Start
     - Result
   * - count macros stacked facing west, west history macro facing the same 5.7 um channel, east history and
       mask macros behind the counts across a 3.5 um pin channel
     - 75.870
     - 51.94%
     - global route 7,271 over capacity, stopped
   * - the same with a 2.0 um pin channel and the two read ports meeting (7.2 um channel)
     - 75.870
     - 51.94%
     - 9,553, stopped
   * - the same with an 11.2 um and a 15.2 um channel
     - 79.866 / 83.862
     - 41.8 / 35.0%
     - 2,343 (-66.9 ps on the routed estimate before repair) / 777, not routed further
   * - the mask moved above the west history macro
     - 75.870
     - 51.94%
     - 3,585, stopped
   * - the same with a 9.2 um channel
     - 77.868
     - 46.33%
     - 2,796; detailed route left 8,612 violations, most over the lower count macro, where the east history
       macro's wires crossed the count column
   * - history macros facing each other across one 3.5 um channel, count column facing east onto the port
       edge, lower macro turned by 180 degrees
     - 79.380 / 81.378 / 83.376
     - 42.8 / 39.0 / 35.7%
     - 7,837 / 5,144 / 1,003; the turned macro's pins had no access point
   * - the same mirrored: datapath channel of 11.2 um and ports on the west edge, lower count macro mirrored
       in y half an M4 pitch up
     - 83.376
     - 35.71%
     - 1,257; detailed route clean (kept)

Two facts set the kept floorplan. In a stacked count column each bit of the write word runs about 50 um
between the two macros' pins, where the facing macros of the 64-row slice are 9 um apart, so the channel needs
about 11 um. And the history write word goes to both history macros, so they face each other across one
channel, as the count pairs of the 64-row slice do, and only the codes, the aged codes and the mask bits cross
the count column. A macro mirrored in y at a whole row puts its M4 pins half a track pitch off the tracks
(pin centre 46.74 um, tracks at 0.012 + 0.048n), which the router reported as "No access point ... 521 pins have
none", so the lower count macro stands 24 nm up. The first routed version left four violations where the two
count macros (24 nm apart) and the mask and east history macros (abutting) met on M4, and the upper count
macro and the mask now keep their distance.

One trial showed a fault of the flow: placement had buffered ``scan_en`` through a CKINVDCx16, which the scan
enable tree's walk did not take for an inverter, so it lost every enable load and the floorplan check
reported 1,511 scan flops off ``scan_en``. ``scripts/scan_stitch.tcl`` now follows clock inverters and stops on
any load that is no scan enable pin.

Top floorplan
-------------

The top keeps the 64-row top's array, with slices 0 and 2 mirrored because the derivative slice's ports are on
its west edge. The array is 241.1 um wide and 220.32 um tall, so strips of top rows of 22.7 um stand beside it
to make the outline 286.416 x 220.32 um (1.30). The widest channel is 11.67 um. No north strip is kept, as the
derivative has one outline. The top's pins keep release 1.2's edges and layers and, on each layer, their order
along each edge (``make pin-order GRADE=r32``; the interleave of the M4 and M6 pins within the stream band
differs, because each layer's free tracks differ, and ``make pin-order-bad`` fails on two swapped east pins).

Placed timing
-------------

At SS with scan flops, clock gates, 5% OCV and 30 ps uncertainty, after placement and before the clock tree:
slice -3.32 ps (the ``rst_n`` port's paths, against 650 ps of outside delay), front-end +20.86 ps, top
+0.89 ps, all within 5% of the period. The clock tree stage gave +33.89, +14.35 and +52.73 ps.

Sign-off of the first pass
--------------------------

The sign-off command ran on each level's final layout in both modes at SS, TT and FF, one level at a time, the
front-end and the top with ``--record``. Each failed on one check, none of them a violation of the layout:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Level
     - Passed
     - Failed
   * - dtg_slice_r32
     - 27
     - record: ``runs/signoff.csv`` had no row for the new configuration ("run once with --record")
   * - dtg_frontend_r32
     - 26
     - structure: "32 unread inputs not listed under [[allow]] what = "unread_input": cfg_cmd_data[32] ...".
       At 32 rows MASK_WRITE takes data bits 31:0 and no command reads bits 63:32, so they are now listed with
       that reason, and ``--only structure`` passes.
   * - dtg_top_r32
     - 28
     - levels: the two partitions' reports said FAIL

With the structure list added, the second runs gave SIGNOFF PASS at all three levels, the slice's with
``--record``, whose rows are in ``runs/signoff.csv``; the layouts were unchanged (the top's rebuilt after the
top floorplan script was shared, byte-identical in DEF, netlist, parasitics and constraints).

Lines of the runs::

  SIGNOFF FAIL dtg_slice_r32 (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF FAIL dtg_frontend_r32 (not signed off): 26 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL dtg_top_r32 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS dtg_slice_r32: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dtg_frontend_r32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_top_r32: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Worst setup path (SS)
     - Worst hold path (FF)
   * - slice
     - +37.1 ps, ``mask_valid`` port to the mask port's clock gate
     - +11.8 ps, ``u_update.count_old[85]`` to ``u_update.count_wdata[85]``
   * - front-end
     - +40.3 ps, ``u_framing.in_last`` to ``u_framing.frame_number[47]``
     - +13.0 ps, ``u_command.cmd_data[25]`` to ``u_command.sts_error_count[5]``
   * - top
     - +100.2 ps, ``m_axis_dens_tready`` port to ``u_dens_fifo.count[1]``
     - +9.7 ps, ``s_axis_spec_tdata[17]`` port to ``spec_data[17]``

Static IR drop: slice 0.30%, front-end 0.55% (VDD) and 0.50% (VSS), top 0.58% (VDD, at slice 3) and 0.49%
(VSS), against 1.0% a partition and 2.0% at the top. Power at the workload, an estimate on the SRAMs'
typical-only Liberty: slice 9.92 mW, front-end 3.18 mW, block 44.58 mW. DRC, LVS, antennas, routing and the
power grid passed at every level. Coverage and mutants at sign-off equal the function runs above.

Flat timing through the hierarchy (``make flat-timing GRADE=r32``)::

  flat timing func slow: setup wns 31.71 ps tns 0.00 ps, hold wns 12.21 ps tns 0.00 ps, pass
  flat timing func fast: setup wns 269.28 ps tns 0.00 ps, hold wns 2.30 ps tns 0.00 ps, pass
  flat timing shift slow: setup wns 790.11 ps tns 0.00 ps, hold wns 12.21 ps tns 0.00 ps, pass
  flat timing shift fast: setup wns 903.11 ps tns 0.00 ps, hold wns 2.30 ps tns 0.00 ps, pass

The project's own checks with ``GRADE=r32`` on the final layouts: ``scan-sim`` (all 16 chains shift: 15 of 662
or 663 flops, the ring's of 315), ``xcheck`` (no control output unknown after the resets), ``model-check`` (every
model within +0.47 and -0.70 ps), ``port-buffers`` (221 ports, 0 over 20 um, worst 1.30 um), ``pin-order`` and
``pin-order-bad``, ``gate-enables`` (every memory clock gate's enable met, at least 149.4 ps setup and
103.5 ps hold), ``size`` (46,469 placed cells; spares 63 a slice, 72 in the front-end and 126 at the top) and
``bump-sources`` passed.

``make targets GRADE=r32`` passes 19 of its 20 lines and fails the slice's starting utilization, as it must::

  FAIL  start_utilization  dtg_slice     utilization 35.71% is outside 50 to 54%
  pass  start_utilization  dtg_frontend  52.53% at the floorplan, 52% planned, 50 to 54% held
  pass  channels           dtg_top       widest 11.670 um, at most 12.0 um
  pass  bus_tracks         dtg_top       M7 stripes reserve 33.5% of the tracks, at least a third
  pass  ir_drop_sum        dtg_frontend  VDD 0.547% in the partition and 0.584% at the top, 1.131% of at most 3.0%

SLVT cells are 2.9% (slice), 4.5% (front-end) and 1.7% (top) of each level's cells. On the final layouts the
standard cells (sign-off's cell area) fill 43.6% of the slice's area free of macros (1,108.8 of 2,542.2 um2)
and 64.0% of the front-end's (1,029.1 of 1,607.6 um2).

The derivative's RTL is frozen at this pass.

``make signoff-r32``, which runs all of the above as one command, ran end to end at cdded96 in the main
checkout in 46 minutes, with the layouts unchanged. It gave SIGNOFF PASS at all three levels (28, 28 and 30
passed), and every step and own check passed but ``make targets GRADE=r32``, on the slice's starting
utilization, so it ended ``signoff: failed: make targets GRADE=r32``. ``make derivative-readout-pace
GRADE=r32`` and its failing case joined the run's steps after it and passed on their own at 1450d4b (every
test 0 violations with a smallest gap of 8 cycles; the broken copy 6 cycles apart in every test).
