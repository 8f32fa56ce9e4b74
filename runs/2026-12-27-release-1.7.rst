Release 1.7: top-level repairs, the scan enable's budget and the functional-mode reset crossing
================================================================================================

Three faults at the top level, found against the interface specification, are mended in all three products,
and the crossing entry of the test-mode reset bypass is narrowed to the shift mode. Only the tops change. Every
slice and front-end of every product, and release 1.2's metal-only front-end ECO, is byte for byte the same as
before.

The faults
----------

``trig_frame`` in the first cycle of a core reset (release 1.2). The top's north output register
``trig_frame <= frontend_trig_frame`` had no reset, so at the first edge at which the core is in reset it took
the frame that the front-end still held, and the front-end's clear reached it an edge later. The 1.1 GHz grade
and the derivative carried a patch that clears the register with the core reset (``grade/1100``), which now
stands in ``eco/04-trig-frame-reset.patch``, so all three products take it. The new test reset_frame lets
``rst_n`` fall at the middle of a ``clk`` cycle after two to four triggering spectra and checks both trigger
outputs at every edge in reset. On release 1.2 without the patch it fails with::

  ERROR cycle 6454: trig_frame 4 with trig_pulse 0 at clk edge 3 after rst_n fell, expected 0 and 0 in reset

A command lost after two ring resets (all three products). The command port captured a request only while it
was idle (``capture = req_sync & ~busy & ~ack``). A request that rose while the core still completed a
withdrawn command was neither copied nor remembered, and when a second ring reset dropped that request before
the first command completed, the command was gone although the ring had accepted its strobe. The port now
copies such a request and keeps it, issues it once the withdrawn command completes, and holds ``ack`` high while
it keeps a command whose request has fallen too, so that the ring takes no strobe it could not keep; such a
strobe is ignored and counted, with bit 126 set (``eco/05-command-keep.patch``). The core keeps one command at
most, which is enough because the ring then stays busy. Tests ring_twice and ring_kept_busy follow the sequence
of the fault (a command held by an open spectrum, a ring reset, a second command, a second ring reset) and, in
the second, a strobe during the held acknowledge that must be ignored and a repeat that must be applied. The
testbench's ring model learned the held acknowledge. Without the patch both fail on every product, for
example on release 1.2::

  ERROR cycle 8267: density column 0 (read in cycles 8235 to 8260, map shifts 10000000) matches no state of the window
  ERROR cycle 9087: ring_sdo 0 does not match the expected shift register, 1 shifts after the strobe that loaded 40040000000000000000000000000000

The sign-off command takes twelve runs at most ("bench/runs: 15 runs (at most 12)" when the three were added
as runs of their own), so the ring_reset and core_reset runs go on with them after both resets, and each also
runs alone for ``make repair-bench-bad``, which shows each failing on the product's copy without the repairs
and passing on the repaired copy.

The scan enable's 4 ns budget was checked by no mode. Shift held ``scan_en`` at 1 by case analysis, and a port
under case analysis starts no timed path. With the case analysis gone from the three shift constraint files,
the first timing run of the top failed at the 317 registers and clock gates of the ring domain::

  fail setup/shift/SS: -4.2751 ns (at least 0), scan_en to u_ring.command_data[47]$_DFF_P_/SE; 317 of 10601 endpoints miss

The input delay counted from ``clk``, so those paths were cross-clock paths under the 1 ns bound of the
request and acknowledge crossing. The scan enable now arrives 4 ns after either clock: each domain is timed
against its own clock, and the other clock's arrival is bounded by the 10 ns shift period. A false path in
place of that bound failed the constrained check ("clk to ring_clk: no bound on the paths to ...").

The crossing entry of the reset bypass. With ``modes = ["shift"]`` on the entry of scheme other, the first
crossing runs failed in the functional mode on every top, 339 crossings on release 1.2's new top and 289 on
release 1.1's::

  fail unlisted/func: 339 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring.u_status_gate.u_cell.ENA (ring_clk), rst_n (asynchronous) to u_slice3.rst_n (clk)

Synthesis had merged the bypass select ``test_mode ? rst_n_async : release_n`` into the reset logic behind it,
as OA222 cells with a consensus term, so with ``test_mode`` held at 0 the raw pin still reached every register
of its domain as a timed path. ``eco/06-reset-bypass.patch`` keeps the pin's term as a net of its own, which
synthesis maps to one AND gate that the held ``test_mode`` blocks. The check then passes on all five tops of
the three products, and in the functional mode only the four asynchronous synchronizer stages take the raw
resets. Release 1.1's frozen tops keep the merged bypass and fail, so release 1.1 is no longer signed off.

Layout
------

Release 1.2's RTL is changed by the patches alone, and its tops are laid out again from the patched copy by
the top's own stages (``make eco-tops``), with release 1.2's top settings, on release 1.1's slice and the
changed front-end. Until fb75fa9 they were copies of release 1.1's top files, held by ``make tops-unchanged``.
Their [frozen] tables now hold ports, pins, pin order and outline against release 1.1's final top of the same
outline, and pass. The grade's and the derivative's tops are laid out again with the same patches. Every
layout took the flow's first pass: no top needed an ECO.

Figures of the tops, run release-1.6 (release 1.2's tops still release 1.1's layouts) against run
release-1.7. Setup at SS, hold the worse of SS and FF; figures at the SRAMs are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Top
     - setup before
     - setup after
     - hold before
     - hold after
     - placed cells after
   * - release 1.2, base (dtg_top_eco)
     - +138.7 ps
     - +122.8 ps
     - +10.8 ps
     - +12.8 ps
     - 12,371
   * - release 1.2, reduced
     - +115.5 ps
     - +71.7 ps
     - +9.0 ps
     - +11.8 ps
     - 12,985
   * - 1.1 GHz grade, base
     - +79.1 ps
     - +45.0 ps
     - +8.7 ps
     - +11.8 ps
     - 11,568
   * - 1.1 GHz grade, reduced
     - +25.9 ps
     - +30.7 ps
     - +11.0 ps
     - +5.1 ps (shift, from scan_en)
     - 11,973
   * - 32-row derivative
     - +100.2 ps
     - +96.7 ps
     - +9.7 ps
     - +9.5 ps
     - 11,744

The scan enable's worst setup path in shift has +4.94 to +5.55 ns of slack at SS at every level of every
product (slice, front-end and top). At FF its hold is above each level's worst hold path except at the 1.1 GHz
grade's reduced top, where the worst hold path, +5.1 ps, is a scan enable path: the flow repairs hold with the
functional constraints, in which ``scan_en`` is constant. Flat timing's worst functional setup fell at the
1.1 GHz base top from +24.8 to +5.1 ps, at ``m_axis_dens_tdata[59]``, a port whose budget flat timing counts
from a clock arrival about 92 ps earlier than sign-off does (sign-off gives that path +82.4 ps). The top's
power at the workload moved by 0.4% at most (release 1.2 132.7 mW, the 1.1 GHz grade 67.72 mW, the derivative
44.56 mW), so the tops' power rows of ``runs/signoff.csv`` stand as recorded before.

Release run
-----------

The first attempt, a ``make signoff`` in a fresh clone of 9c2211e, was stopped once the slices had finished:
each failed the sign-off command's record check, because timing the scan enable moved figures that
``runs/signoff.csv`` holds::

  fail exceptions: 3, recorded as 4 (within 0.02)
  fail timed_endpoints: 15346, recorded as 12862 (within 257)

``signoff run --only ... --record`` renewed the moved figures of all eleven configurations in the main build,
whose layouts are byte for byte those of the release runs (7efa093). The tops' power rows were kept, because
those partial runs had no partition reports and wrote the tops' own cells alone (1.7 to 2.3 mW).

Run release-1.7, ``make -j4 THREADS=4 signoff`` in a fresh clone of 7efa093 with the locked limits beside it
(LOCK PASS), took 128 minutes. Lines of its log::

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
  repair-bench-bad: the new tests pass on the repaired RTL and fail as expected without eco/05-command-keep.patch at 1.0 ns
  port buffer distance: 221 ports, 9 without a port buffer, 62 port buffers over 20 um, 70 faults, worst 110.88 um
  signoff: failed:
  make port-buffers-bad GRADE=1100

Every other step and own check passed, and ``listed.txt`` held the derivative slice's utilization alone. The
failing case requires release 1.2's reduced top to fail the port buffer check, which it does, but it also
requires the counts, and the 98 and 69 written at 46cd291 had been counted on a layout made before the reset
bypass gate. Commit 8f51bdd expects 62 and 70, and ``make port-buffers-bad GRADE=1100`` then passed on the
run's build. A whole ``make signoff`` at 8f51bdd started in a fresh clone after it. CI (``.ci/run`` with an
empty HOME) passed in 16.9 minutes in a fresh clone of 7efa093 beside the run.

Every DEF, netlist, parasitic, constraint, LEF and Liberty file of every slice and front-end of the three
products, release 1.2's changed front-end and release 1.1's tops (136 files) equal those of the main build made
at the start of this work (release 1.6's code), and their GDS equal it once the time stamps of the library and
structure records are set aside.

What was not run
----------------

- No whole ``make signoff`` of release 1.7 has passed every step at the time of writing; the run at 8f51bdd
  had not ended.
- The scan enable's hold is given only where the sign-off reports list it (five or ten paths for each group);
  its paths from the other clock at the top, bounded by the shift period, are not in the listed paths.
- The testbench's model of the held acknowledge brackets its end with a wide window, so no test strobes near
  that end, and no test drives a core reset while a command is kept (the bench then drops the kept command, as
  the RTL does).
- The memory clock and readout pace monitors run the twelve runs, in which the repair tests now stand in the
  ring_reset and core_reset runs; the three tests alone were run with the memory clock monitor by hand only.
- ``make eco-tops`` lays out release 1.2's tops in a make of its own that needs the patched copy's RTL passed
  in. A plain ``make BUILD=build/eco`` without it lays them out from the frozen RTL, as one image run did during
  this work before ``make eco-images`` was written.
