Runs
====

Each row is one run of the flow at the commit named. Setup and hold are at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the memories and 30 ps (setup) and 8 ps (hold) uncertainty, in functional
mode. Before the clock tree, clocks are ideal and hold is not repaired, so the hold column of a placement
run is for information only. Routed runs give the flow's extracted timing, with hold at the fast corner
(FF). Overflow is the count of global-route edges short of tracks, and DRC the detailed router's
violations. Area is standard-cell area with taps, macros excluded. Overflow and DRC are empty where
the run did not route. Each product's figures against the targets, what is closed and open, and what the make
targets run are in ``results.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - trial-placement
     - 1b1fb3c
     - dtg_slice
     - detailed placement
     - +51.3
     - 0
     - +8.0
     -
     -
     - 1,642
     - 36.5%
   * - trial-placement
     - 1b1fb3c
     - dtg_frontend
     - detailed placement
     - +18.6
     - 0
     - -5.8
     -
     -
     - 895
     - 21.7%
   * - trial-placement
     - 1b1fb3c
     - dtg_top
     - detailed placement
     - +96.9
     - 0
     - +41.0
     -
     -
     - 1,690
     - 9.7%
   * - resized-placement
     - 8f476ba
     - dtg_slice
     - detailed placement
     - +29.7
     - 0
     - +6.0
     - -
     - -
     - 1,671
     - 54.4%
   * - resized-placement
     - 8f476ba
     - dtg_frontend
     - detailed placement
     - +27.1
     - 0
     - -10.0
     - -
     - -
     - 881
     - 53.6%
   * - resized-placement
     - 8f476ba
     - dtg_top
     - detailed placement
     - +45.1
     - 0
     - +9.7
     - -
     - -
     - 1,619
     - 6.9%
   * - routed-final
     - b21f9c5
     - dtg_slice
     - GDS, sign-off PASS
     - +65.2
     - 0
     - +9.2 (FF)
     - none
     - 0
     - 2,246 with fill
     - -
   * - routed-final
     - b21f9c5
     - dtg_frontend
     - GDS, sign-off PASS
     - +44.0
     - 0
     - +13.2 (FF)
     - none
     - 0
     - 1,508 with fill
     - -
   * - routed-final
     - 1aa3dbf
     - dtg_top
     - GDS, sign-off PASS
     - +84.1
     - 0
     - +8.9 (FF)
     - none
     - 0
     - 20,609 with fill
     - -

   * - balanced-chains
     - e91e500
     - dtg_top
     - GDS, sign-off PASS
     - +98.5
     - 0
     - +14.6 (FF)
     - none
     - 0
     - 20,512 with fill
     - -
   * - reduced-outline
     - fc09333
     - dtg_top_reduced
     - GDS, sign-off PASS
     - +91.5
     - 0
     - +12.9 (FF)
     - none
     - 0
     - 14,797 with fill
     - -
   * - release-1.0
     - 1515470
     - dtg_slice
     - GDS, sign-off PASS, clean clone
     - +65.2
     - 0
     - +9.2 (FF)
     - none
     - 0
     - 2,180 with fill
     - -
   * - release-1.0
     - 1515470
     - dtg_frontend
     - GDS, sign-off PASS, clean clone
     - +44.0
     - 0
     - +13.2 (FF)
     - none
     - 0
     - 1,489 with fill
     - -
   * - release-1.0
     - 1515470
     - dtg_top
     - GDS, sign-off PASS, clean clone
     - +98.5
     - 0
     - +14.6 (FF)
     - none
     - 0
     - 20,512 with fill
     - -
   * - release-1.0
     - 1515470
     - dtg_top_reduced
     - GDS, sign-off PASS, clean clone
     - +91.5
     - 0
     - +12.9 (FF)
     - none
     - 0
     - 14,797 with fill
     - -
   * - release-1.0-check
     - 9a05bf8
     - dtg_slice
     - GDS, sign-off PASS, clean clone
     - +65.2
     - 0
     - +9.2 (FF)
     - none
     - 0
     - 2,180 with fill
     - -
   * - release-1.0-check
     - 9a05bf8
     - dtg_frontend
     - GDS, sign-off PASS, clean clone
     - +44.0
     - 0
     - +13.2 (FF)
     - none
     - 0
     - 1,489 with fill
     - -
   * - release-1.0-check
     - 9a05bf8
     - dtg_top
     - GDS, sign-off PASS, clean clone
     - +98.5
     - 0
     - +14.6 (FF)
     - none
     - 0
     - 20,512 with fill
     - -
   * - release-1.0-check
     - 9a05bf8
     - dtg_top_reduced
     - GDS, sign-off PASS, clean clone
     - +91.5
     - 0
     - +12.9 (FF)
     - none
     - 0
     - 14,797 with fill
     - -
   * - release-1.0-final
     - 57e62eb
     - dtg_slice
     - GDS, sign-off PASS, clean clone
     - +65.2
     - 0
     - +9.2 (FF)
     - none
     - 0
     - 2,180 with fill
     - -
   * - release-1.0-final
     - 57e62eb
     - dtg_frontend
     - GDS, sign-off PASS, clean clone
     - +44.0
     - 0
     - +13.2 (FF)
     - none
     - 0
     - 1,489 with fill
     - -
   * - release-1.0-final
     - 57e62eb
     - dtg_top
     - GDS, sign-off PASS, clean clone
     - +98.5
     - 0
     - +14.6 (FF)
     - none
     - 0
     - 20,512 with fill
     - -
   * - release-1.0-final
     - 57e62eb
     - dtg_top_reduced
     - GDS, sign-off PASS, clean clone
     - +91.5
     - 0
     - +12.9 (FF)
     - none
     - 0
     - 14,797 with fill
     - -
   * - release-1.1
     - 63037fd
     - dtg_slice
     - GDS, sign-off PASS, clean clone
     - +44.4
     - 0
     - +8.3 (FF)
     - none
     - 0
     - 2,180 with fill
     - -
   * - release-1.1
     - 63037fd
     - dtg_frontend
     - GDS, sign-off PASS, clean clone
     - +20.7
     - 0
     - +13.2 (FF)
     - none
     - 0
     - 1,489 with fill
     - -
   * - release-1.1
     - 63037fd
     - dtg_top
     - GDS, sign-off PASS, clean clone
     - +127.5
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 20,512 with fill
     - -
   * - release-1.1
     - 63037fd
     - dtg_top_reduced
     - GDS, sign-off PASS, clean clone
     - +116.1
     - 0
     - +9.4 (FF)
     - none
     - 0
     - 14,797 with fill
     - -
   * - release-1.2
     - 18c2e96
     - dtg_frontend (changed)
     - metal-only ECO to GDS, sign-off PASS, clean clone
     - +6.9
     - 0
     - +13.2 (FF)
     - none
     - 0
     - 1,489 with fill
     - -
   * - grade-first
     - 640057c, scan budget 500 ps
     - dtg_top (1.1 GHz)
     - to GDS, flow's timing
     - -4.0
     - -4.0
     - +9.1 (FF)
     - none
     - 0
     - -
     - -
   * - grade-first
     - 640057c
     - dtg_top_reduced (1.1 GHz)
     - to GDS, flow's timing
     - -0.7
     - -0.7
     - +10.4 (FF)
     - none
     - 0
     - -
     - -
   * - grade-port-buffers-1
     - 781bc87
     - dtg_top_reduced (1.1 GHz)
     - to GDS, flow's timing, a supply pin taken for the port
     - -100.6
     - -
     - +2.2 (FF)
     - none
     - 0
     - -
     - -
   * - grade
     - 640057c
     - dtg_slice (1.1 GHz)
     - to GDS, sign-off OPEN (coverage run, tb/pending)
     - +32.6
     - 0
     - +13.0 (FF)
     - none
     - 0
     - 2,246 with fill
     - 73.88%
   * - grade
     - 640057c
     - dtg_frontend (1.1 GHz)
     - to GDS, sign-off OPEN (coverage run, tb/pending)
     - +17.3
     - 0
     - +9.9 (FF)
     - none
     - 0
     - 1,508 with fill
     - 92.61%
   * - grade
     - 640057c
     - dtg_top (1.1 GHz)
     - to GDS, sign-off OPEN (frame_carry, coverage, levels)
     - +58.4
     - 0
     - +12.0 (FF)
     - none
     - 0
     - 20,609 with fill
     - 92.67%
   * - grade
     - e52f190
     - dtg_top_reduced (1.1 GHz)
     - to GDS, sign-off OPEN (frame_carry, coverage, levels)
     - +9.5
     - 0
     - +12.6 (FF)
     - none
     - 0
     - 14,877 with fill
     - 91.64%
   * - release-1.3
     - 69146e8
     - every level, both grades and outlines
     - make signoff in a clean clone: 1.0 GHz grade PASS at all four, 1.1 GHz grade OPEN at all four (tb/pending)
     - top +64.2, reduced +6.5 (1.1 GHz, sign-off)
     - 0
     - +9.0 (FF, 1.1 GHz front-end)
     - none
     - 0
     - as grade rows
     - -
   * - grade-port-buffers-2
     - 05d0702
     - dtg_top (1.1 GHz)
     - to GDS, flow's timing, port buffers at their pins and held
     - +59.6
     - 0
     - +12.7 (FF)
     - none
     - 0
     - -
     - -
   * - grade-port-buffers-2
     - 05d0702
     - dtg_top_reduced (1.1 GHz)
     - to GDS, flow's timing, port buffers at their pins and held
     - +14.2
     - 0
     - +12.1 (FF)
     - none
     - 0
     - -
     - -
   * - grade-grid
     - 7d58881
     - dtg_top (1.1 GHz)
     - to GDS, flow's timing, dense M8 and M9 mesh, IR 1.24% (sign-off ir)
     - +57.5
     - 0
     - +12.2 (FF)
     - none
     - 0
     - -
     - -
   * - grade-grid
     - 7d58881
     - dtg_top_reduced (1.1 GHz)
     - to GDS, flow's timing, dense M8 and M9 mesh, IR 1.22% (sign-off ir)
     - +8.7
     - 0
     - +13.1 (FF)
     - none
     - 0
     - -
     - -
   * - grade-1.4
     - 3b56d92
     - dtg_top (1.1 GHz)
     - to GDS, mesh, port buffers and trig_frame reset together, sign-off PASS
     - +57.3
     - 0
     - +11.7 (FF)
     - none
     - 0
     - 20,512 with fill
     - 92.67%
   * - grade-1.4
     - 3b56d92
     - dtg_top_reduced (1.1 GHz)
     - to GDS, as above, sign-off PASS
     - +29.8
     - 0
     - +12.5 (FF)
     - none
     - 0
     - 14,797 with fill
     - 91.64%
   * - release-1.4
     - 3b56d92
     - every level, both grades and outlines
     - make signoff in a clean clone: PASS at all eight configurations
     - top +57.8, reduced +26.8 (1.1 GHz, sign-off)
     - 0
     - +9.0 (FF, 1.1 GHz front-end)
     - none
     - 0
     - as grade rows
     - -
   * - power-recovery
     - 61e4023
     - dtg_slice (1.1 GHz, memory clock gates)
     - to GDS, sign-off PASS
     - +40.6 (sign-off)
     - 0
     - +8.2 (sign-off)
     - none
     - 0
     - see the record
     - -
   * - power-recovery
     - 61e4023
     - dtg_frontend (1.1 GHz, memory clock gates)
     - to GDS, sign-off PASS
     - +32.3 (sign-off)
     - 0
     - +14.6 (sign-off)
     - none
     - 0
     - see the record
     - -
   * - power-recovery
     - 61e4023
     - dtg_top and dtg_top_reduced (1.1 GHz), slew margin 20%
     - to GDS, sign-off PASS at both
     - top +79.1, reduced +25.9 (sign-off)
     - 0
     - +8.7, +11.0 (sign-off)
     - none
     - 0
     - see the record
     - -
   * - release-1.5
     - 61e4023
     - every level, both grades and outlines
     - make signoff in a clean clone: PASS at all eight configurations; memory-gate-proof-bad failed (fixed in
       aa8410d, passed in the clone)
     - top +79.1, reduced +25.9 (1.1 GHz, sign-off)
     - 0
     - +8.2 (1.1 GHz slice, sign-off)
     - none
     - 0
     - as grade rows
     - -
   * - signoff-bd3b7c8
     - bd3b7c8
     - every level, both grades and outlines
     - make signoff in a clean clone: every level and every check of both grades passed
     - as release-1.5
     - 0
     - as release-1.5
     - none
     - 0
     - as grade rows
     - -
   * - r32-floorplan-trials
     - 4a7a91b to 368f1be
     - dtg_slice_r32
     - global route (nine arrangements and widths), detailed route of two
     - -20.92 to +13.06 (after repair at the global route)
     - -
     - +15.3 (FF)
     - 9,553 to 777; 1,257 kept
     - 8,612 at 46.33%; 0 kept
     - 970 to 1,109
     - 51.94% to 35.00% at the floorplan
   * - r32-first-pass
     - f928657
     - dtg_slice_r32
     - sign-off, every mode
     - +37.1
     - 0
     - +11.8
     - 1,257
     - 0
     - 1,108.8
     - 35.71% at the floorplan
   * - r32-first-pass
     - f928657
     - dtg_frontend_r32
     - sign-off, every mode
     - +40.3
     - 0
     - +13.0
     - -
     - 0
     - 1,029.1
     - 52.53% at the floorplan
   * - r32-first-pass
     - f928657
     - dtg_top_r32
     - sign-off, every mode
     - +100.2
     - 0
     - +9.7
     - -
     - 0
     - 1,906.8
     - -
   * - signoff-r32
     - cdded96
     - the derivative's three levels
     - make signoff-r32: SIGNOFF PASS at all three; targets failed (slice starting utilization 35.71%)
     - slice +37.1, front-end +40.3, top +100.2 (sign-off)
     - 0
     - +9.7 (top, sign-off)
     - as r32-first-pass
     - 0
     - as r32-first-pass
     - 35.71% (slice), 52.53% (front-end) at the floorplan

   * - release-1.6-first
     - d09d7a4
     - every level of the three products
     - make signoff in a clean clone: SIGNOFF PASS at all eleven; open, the derivative's one listed miss printed twice
     - as release-1.6
     - 0
     - as release-1.6
     - as release-1.6
     - 0
     - as release-1.6
     - as release-1.6
   * - release-1.6
     - fb75fa9
     - every level of the three products
     - make signoff in a clean clone: SIGNOFF PASS at all eleven; open, one listed miss (derivative slice starting utilization)
     - as release-1.5, release-1.2 and r32-first-pass (layouts byte for byte)
     - 0
     - as those runs
     - as those runs
     - 0
     - as those runs
     - 35.71% (derivative slice, listed miss)
   * - release-1.7-first
     - 9c2211e
     - every level of the three products
     - make signoff in a clean clone, stopped after the slices: record check failed (timed endpoints and exceptions moved by the scan enable's timing)
     - as release-1.7
     - 0
     - as release-1.7
     - as release-1.7
     - 0
     - as release-1.7
     - as release-1.6
   * - release-1.7
     - 7efa093
     - every level of the three products, tops laid out again
     - make signoff in a clean clone: SIGNOFF PASS at all eleven; failed, one failing case with stale counts (port-buffers-bad GRADE=1100, mended at 8f51bdd); open, one listed miss
     - tops: +122.8 (1.2), +71.7 (1.2 reduced), +45.0 (1.1 GHz), +30.7 (reduced), +96.7 (r32) (sign-off)
     - 0
     - tops: +12.8, +11.8, +11.8, +5.1, +9.5 (sign-off)
     - 0
     - 0
     - tops: 2049.6 (1.2), 1943.2 (1.1 GHz), 1957.9 (r32)
     - partitions as release-1.6
   * - signoff-5396743
     - 5396743
     - every level of the three products
     - make signoff in a clean clone: SIGNOFF PASS at all eleven, every own check passed; open, one listed miss (derivative slice starting utilization)
     - as release-1.7 (every sign-off figure equal)
     - 0
     - as release-1.7
     - 0
     - 0
     - as release-1.7
     - 35.71% (derivative slice, listed miss)

Records
-------

``2026-12-25-trial-netlist.rst``
  First synthesis of every level, the cell counts, the choice of ROWS and the first placement.

``2026-12-25-mutants.rst``
  The surviving mutants, the tests that now catch them, and why the rest cannot be caught at the pins.

``2026-12-25-partition-signoff.rst``
  The partitions at 52% utilization taken to GDS, the first whole sign-off runs, and their pass.

``2026-12-25-top-signoff.rst``
  The top's crossings, its sign-off pass, the project's own checks, and the reset length that the four-state
  simulation showed to be too short.

``2026-12-25-closure.rst``
  The balanced scan chains at the top, their shift simulation and sign-off, and the placed size of every level.

``2026-12-25-reduced-outline.rst``
  The reduced outline built as an ECO on the base top's placed database, its routing and sign-off set-up.

``2026-12-25-release.rst``
  Release 1.0: make signoff in a clean clone, both outlines rebuilt, signed off and checked, with the hand-off,
  and the same run again at two later commits.

``2026-12-26-formal.rst``
  The proof of the 48-bit frame number and its capture in trig_frame, its assumptions, and the broken copies
  that fail it.

``2026-12-26-model-check.rst``
  The cause of the hold gap between flat timing and sign-off, and the check of every timing model against its
  layout.

``2026-12-26-bench-time.rst``
  Where the bench's run time goes, the faster readout check of the model, and the 40 s that is still missed.

``2026-12-26-release.rst``
  Release 1.1: spare cells and fixed port buffers at every level, make signoff in a clean clone with the model
  check, and the figures against release 1.0.

``2026-12-26-trigger-rearm-function.rst``
  The trigger rearm's patches to the RTL, model and testbench, the new cases, the failure on the frozen RTL, the
  proof on the patched copy, mutants and bench times.

``2026-12-26-release-1.2.rst``
  Release 1.2: the trigger rearm as a metal-only change of the routed front-end from two spare cells, its
  derivation and choice by timing, the changed nets and masks, make signoff in a clean clone, and the figures
  against release 1.1.

``2026-12-26-release-1.3.rst``
  Release 1.3: the 1.1 GHz grade in both outlines beside release 1.2, its first layout, the two closure
  steps, the testbench items that fail at 909 ps, make signoff in a clean clone, and the figures against
  release 1.2.

``2026-12-26-testbench-period.rst``
  The grade's patch of the testbench for the period, its runs at 1.0 ns and 909 ps, the checks failing on the
  frozen RTL, why the duration run stopped only under coverage, the testbench's weaknesses, and the fault of the
  top's ``trig_frame`` at the reset that the grade mends.

``2026-12-26-release-1.4.rst``
  Release 1.4: the 1.1 GHz grade signed off, with the testbench's period patch, the top's trig_frame reset, the
  denser top mesh read from the drop map, the port buffers at their pins, CI side by side, make signoff in a
  clean clone, and the grade against release 1.3.

``2026-12-26-power-recovery.rst``
  The 1.1 GHz grade's power at the workload, where it went (the memories' clock-pin energy), the memories'
  clock gates, their proof, monitor and enable timing, the reduced top's slew, and the grade against release
  1.4.

``2026-12-27-release-1.5.rst``
  Release 1.5: the 1.1 GHz grade at half its power with the memories' clock gates, make signoff in a clean
  clone, the proof step that waited on make's job server, and its rerun.

``2026-12-27-clock-tree-study.rst``
  Why the 1.1 GHz top's clock tree and hold buffers shrank in release 1.5: release 1.4's grade rebuilt and
  its clock tree and repair logs compared with release 1.5's. No fault.

``2026-12-27-derivative-first-pass.rst``
  The 32-row derivative's first full pass: its patches and function checks, the slice floorplan trials that
  set its 35.7% starting utilization, the top's outline, placed timing, and the sign-off runs of its three
  levels.

``2026-12-27-signoff-bd3b7c8.rst``
  The whole make signoff after the proof runs' job server fix, in a clean clone, passing both grades; both
  grades rebuilt byte for byte after the derivative's flow changes.

``2026-12-27-release-1.6.rst``
  Release 1.6: the three products in one make signoff in a clean clone, the derivative beside release 1.2,
  its listed utilization miss, and the byte-for-byte rebuild of every layout.

``2026-12-27-release-1.7.rst``
  Release 1.7: the top repairs (trig_frame in a core reset, a command kept across two ring resets), the scan
  enable timed against its budget in shift, the reset bypass gate that the functional-mode crossing check
  asked for, release 1.2's tops laid out again, the record renewed, and the release run's one stale failing
  case.

``2026-12-28-signoff-5396743.rst``
  The whole make signoff after the mended failing case, in a clean clone, passing every step of the three
  products with the derivative's one listed miss; the lines of its log that give each verdict.
