Results
=======

Lefkada-DTG is built as three products of one function: release 1.2, which is the 1.0 GHz grade, the 1.1 GHz
grade (``GRADE=1100``, ``build/grade_1100``) and the 32-row derivative (``GRADE=r32``, ``build/grade_r32``).
Release 1.7 holds all three. Run signoff-5396743, one ``make signoff`` in a fresh clone of 5396743 with the
locked limits beside it (record ``2026-12-28-signoff-5396743.rst``), gave SIGNOFF PASS at all eleven
configurations and passed every own check, with the derivative's slice utilization as its one listed miss. Both
grades are signed off at 5396743, and the derivative is not. Every figure of the tables below is from that run;
the table in ``README.rst`` of this folder lists the runs. Setup is the sign-off command's at SS, hold the worse
of SS and FF. Figures that rest on the SRAMs' typical-only Liberty are estimates.

The two grades
--------------

The 1.0 GHz grade is release 1.2, which is release 1.1's frozen RTL with the six patches of ``eco/`` applied in a
copy (``build/eco/src``, ``make eco-source``). They add the trigger rearm to the front-end, model and testbench,
clear the top's ``trig_frame`` register with the core reset, keep a command that the ring strobes while a
withdrawn one completes, and build the reset bypass's pin term as a gate of its own. The patched testbench has
three tests of these repairs. The slice is release 1.1's layout, the front-end is release 1.1's routed layout
with the trigger rearm as a metal-only ECO (``make eco-patch``, ``make eco-final``), and both tops are laid out
again from the patched copy on the changed front-end (``make eco-tops``), with release 1.2's top settings.

The 1.1 GHz grade is a full-layer implementation of release 1.2's function at a 909 ps clock, in both outlines,
with the same die, top-level pins and supply bumps, so the chip needs no change to take it (``make
compare-pins-release GRADE=1100``). Its RTL is release 1.2's, repairs included, with one change. Each SRAM
macro's clock comes through a clock gate opened by the macro's chip enable, which halves the grade's power at the
workload.

Power of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The changes of release 1.5 are all in the 1.1 GHz grade (run power-recovery, record
``2026-12-26-power-recovery.rst``):

- The sign-off power at the workload was 145.8 mW in release 1.4, and 59% of it was the SRAM macros' Liberty
  clock-pin energy, charged on every clock edge whatever the enable (2.96 mW a macro), while the macros'
  enables are high in 0.06% to 12.9% of the workload's cycles (``make power-breakdown GRADE=1100`` gives the
  breakdown of every level). Each macro's clock now comes through a clock gate opened by its chip enable, with
  the scan enable on its test enable (``grade/1100/memory-clock-gates.patch``, five gates a slice and one in
  the front-end). The block draws 67.72 mW at the base top and 67.79 mW at the reduced top (run
  signoff-5396743), against the goal of at most 131.2 mW.
- A proof for each memory model shows the gated memory keeping the same array and read port as one on the free
  clock (``make memory-gate-proof``, with ``memory-gate-proof-bad``). A monitor in the grade's testbench
  requires each memory's clock to pulse exactly in the cycles in which a unit asked for an access (``make
  memory-clock-check``, with ``memory-clock-check-mutants`` catching the slice's three surviving mutants), and
  ``make gate-enables`` gives the gates' enable timing on the final layouts. The plan of the change was reviewed
  once (``doc/design_review.rst``, M1 to M12).
- The tops' repair before detailed routing keeps slews 20% under their limit (``SLEW_MARGIN``), after the
  reduced top left a scan enable branch of 44 loads at 0.36 ns against 0.32 ns on its extracted wires.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure of this table is from run signoff-5396743. The last column names the check or step that gave it.

.. list-table::
   :header-rows: 1

   * - Target
     - Specified
     - 1.0 GHz, base
     - 1.0 GHz, reduced
     - 1.1 GHz, base
     - 1.1 GHz, reduced
     - From
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - PASS at all four
     - PASS (reduced top)
     - PASS at all four
     - PASS (reduced top)
     - sign-off
   * - Core clock, setup
     - 1.0 GHz (1.1 GHz grade: 909 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - slice +51.9 ps, front-end +23.0 ps, top +122.8 ps
     - top +71.7 ps
     - slice +40.6 ps, front-end +32.3 ps, top +45.0 ps
     - top +30.7 ps
     - sign-off slack
   * - Hold
     - met at SS and FF, 8 ps uncertainty
     - slice +5.3 ps, front-end +10.1 ps, top +12.8 ps
     - top +11.8 ps
     - slice +8.2 ps, front-end +14.6 ps, top +11.8 ps
     - top +5.1 ps (shift, from ``scan_en``)
     - sign-off slack
   * - Flat timing across the levels
     - met in func and shift at SS and FF
     - func: setup +20.7 ps, hold +4.3 ps; shift: setup +825.1 ps, hold +4.3 ps
     - func: setup +20.7 ps, hold +9.5 ps; shift: setup +821.6 ps, hold +9.5 ps
     - func: setup +5.1 ps, hold +9.4 ps; shift: setup +745.1 ps, hold +9.4 ps
     - func: setup +24.8 ps, hold +9.4 ps; shift: setup +742.7 ps, hold +4.1 ps
     - make flat-timing
   * - Scan enable in shift (a)
     - 4 ns input budget, setup at SS and hold at FF
     - setup: slice +5.06 ns, front-end +5.48 ns, top +5.02 ns; hold above the worst listed path: slice
       +5.3 ps, front-end +10.1 ps, top +12.8 ps
     - setup: top +4.96 ns; hold above the worst listed path, +11.8 ps
     - setup: slice +4.97 ns, front-end +5.52 ns, top +4.94 ns; hold above the worst listed path: slice
       +8.2 ps, front-end +14.6 ps, top +11.8 ps
     - setup: top +5.14 ns; hold +5.1 ps (the top's worst hold path)
     - sign-off timing, shift mode
   * - Timing models against the layouts
     - (own check) at most 2 ps optimistic, 10 ps pessimistic
     - within +0.93 and -1.29 ps
     - within +1.05 and -1.22 ps
     - within +0.53 and -0.84 ps
     - within +0.39 and -0.70 ps
     - make model-check
   * - Sustained input
     - one spectrum per 512 cycles
     - 512 cycles per spectrum
     - same RTL
     - 512 cycles per spectrum
     - same RTL
     - bench workload
   * - Trigger latency
     - at most 19 cycles
     - 16 cycles
     - same RTL
     - 16 cycles
     - same RTL
     - bench workload
   * - Frame number
     - 48 bits, one per spectrum
     - proved on the patched copy for all 48 bits
     - same RTL
     - proved on the grade's copy, outside ``make signoff`` (b)
     - same RTL
     - make eco-formal; the grade's by hand (b)
   * - Coverage
     - 90% of lines and branches
     - top: lines 100%, branches 100%; slice 100% and 100%; front-end 100% and 100%
     - same RTL
     - top: lines 100%, branches 100%; slice 100% and 100%; front-end 100% and 100%
     - same
     - sign-off coverage
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - top 28 of 30 and 20 of 20, front-end 29 of 30 and 19 of 20, slice 29 of 30 and 19 of 20
     - same RTL
     - top 28 of 30 and 20 of 20, front-end 29 of 30 and 19 of 20, slice 28 of 30 and 19 of 20 (release 1.4:
       29 of 30)
     - same
     - sign-off mutants
   * - Port budgets
     - 450, 500, 550 ps; ring 4 ns
     - met, port skew 23.0 ps (clk)
     - met, 19.2 ps
     - met, port skew 28.8 ps (at most 45.5)
     - met, 22.5 ps
     - sign-off clocks
   * - Port buffers
     - (own check) each port's first cell, within 20 um of its pin
     - not checked (no port buffers placed at the pins)
     - 62 over 20 um, 70 behind repair buffers, 9 without one (``make port-buffers-bad``)
     - all within 2.38 um
     - all within 1.84 um
     - make port-buffers
   * - Starting utilization
     - 52% in slices and front-end
     - 52.07% (slice), 51.98% (front-end)
     - same partitions
     - 52.15% (slice), 51.90% (front-end)
     - same partitions
     - make targets
   * - Outline
     - about 1.3 times as wide as tall; reduced: 8% of the height off the north edge
     - 307.908 x 239.76 um, 73,824 um2 (goal at most 73,830), 1.28
     - 307.908 x 220.32 um, 67,838 um2 (goal at most 67,918)
     - same die
     - same die
     - sign-off goals
   * - Kept pins
     - west, south and east unchanged, north moved with the edge; the 1.1 GHz grade as release 1.2
     - not applicable (base outline)
     - 174 pins identical, 49 north pins 19.44 um lower in order
     - all 223 pins identical to release 1.2's base top
     - all 223 pins identical to release 1.2's reduced top
     - make compare-pins, make compare-pins-release
   * - Channels
     - at most 12 um
     - 11.862 um widest
     - 11.862 um
     - 11.862 um
     - 11.862 um
     - make targets
   * - M7 for the chip's buses
     - a third of the tracks left free
     - 33.5% blocked in stripes
     - 33.5%
     - 33.5%
     - 33.5%
     - make targets
   * - SLVT share
     - at most 32% of cells
     - 0.3% (slice), 4.7% (front-end), 1.8% (top)
     - 1.7% (top)
     - 2.1% (slice), 11.3% (front-end), 3.6% (top)
     - 2.1% (top)
     - make targets
   * - Static IR drop
     - at most 3% per rail, 1.0% per partition and 2.0% at the top
     - top 1.85% VDD, 1.73% VSS; worst sum 2.26%
     - top 1.66% VDD, 1.39% VSS
     - top 0.79% VDD, 0.79% VSS; slice 0.21% and 0.53%, front-end 0.45% and 0.52%; worst sum 1.32%; memories
       at their 1.1 GHz power
     - top 0.66% VDD, 0.66% VSS; worst sum 1.19%
     - sign-off ir, make targets
   * - Power at the workload (estimate)
     - 1.1 GHz grade: at most 131.2 mW (release 1.4: 145.8 mW)
     - block 132.7 mW, leakage 3.76 mW
     - block 133.0 mW
     - block 67.72 mW (slice 15.50, front-end 3.51), leakage 3.79 mW
     - block 67.79 mW
     - sign-off power and goals, make power-breakdown
   * - Scan
     - full scan, balanced chains
     - 15 core chains of 923 or 924 flops, ring chain 315, all 16 shift
     - same chains
     - 15 chains of 923 or 924, ring chain 315, all 16 shift
     - same chains
     - make scan-sim
   * - Spare cells
     - about 1% of each level's placed cells
     - 117 a slice, 72 front-end (2 used), 126 top; 664 of 666 left
     - 126 top
     - 117 a slice, 72 front-end, 126 top; 666 left
     - 126 top
     - make size
   * - Size
     - about 107,000 cells
     - 65,250 placed function cells
     - 65,864
     - 64,092 placed function cells
     - 64,497
     - make size

(a) Worst path from ``scan_en`` in each level's shift reports (five paths for each path group), setup at SS and
hold at FF. Where no listed hold path starts at ``scan_en``, its slack is above the worst listed path, whose
slack is given. At the tops the paths from ``scan_en`` into the other clock's domain, bounded by the 10 ns shift
period, are not among the listed paths of their group, so their slack is above the top's worst shift setup
path (+0.75 to +0.83 ns).

(b) ``make signoff`` proves the frame number on release 1.2's patched copy (``make eco-formal``) and on the
derivative's front-end (``make derivative-formal``), not on the 1.1 GHz grade's copy, whose front-end differs
from release 1.2's by the trigger log memory's clock gate. The same proof was run by hand on the grade's copy
that run signoff-5396743 made, after that run, and passed (``2026-12-28-signoff-5396743.rst``).

32-row derivative
-----------------

The derivative is the 1.1 GHz grade's RTL with ROWS = 32 at the 1.0 GHz clock, with two 64x256 count macros a
slice and 21 SRAM macros in the block, made as a patched copy (``grade/r32``) so that release 1.2 and the
1.1 GHz grade rebuild as they were. Its specification is the section "32-row derivative" of
``doc/interface.rst``, its plan the section of the same name in ``doc/plan.rst``, and its plan's review rows R1
to R9 of ``doc/design_review.rst``. Its RTL is frozen at ``grade/r32/rows.patch`` of e2515a8, and its first
full pass, which set its floorplan, is recorded in ``2026-12-27-derivative-first-pass.rst``. In run
signoff-5396743 the sign-off command gave SIGNOFF PASS at dtg_slice_r32, dtg_frontend_r32 and dtg_top_r32, with
the top's die goal met (63,103 of at most 63,104 um2), and every own check and failing case of the derivative
passed, but the derivative is not signed off. Its slice starts at 35.71% utilization against the requirements'
52%. The miss stands as the row ``dtg_slice_r32-start_utilization`` of ``tb/pending``, the project's one list of
open items, because the sign-off command refuses a second list, and ``make targets GRADE=r32`` prints the line
as MISS (``make targets-pending-bad GRADE=r32`` shows the check failing without that row). Every figure of the
table below is from run signoff-5396743.

.. image:: img/dtg_top_r32_routed.png
   :width: 320
   :alt: Routed top level of the 32-row derivative

.. list-table::
   :header-rows: 1

   * - Target
     - Specified
     - Derivative
     - From
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - PASS at all three levels, not signed off (listed miss)
     - sign-off
   * - Core clock, setup
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - slice +37.1 ps, front-end +40.3 ps, top +96.7 ps
     - sign-off slack
   * - Hold
     - met at SS and FF, 8 ps uncertainty
     - slice +11.8 ps, front-end +13.0 ps, top +9.5 ps
     - sign-off slack
   * - Placed timing before the clock tree
     - within about 5% of the period
     - slice -3.3 ps (reset port), front-end +20.9 ps, top +38.1 ps
     - flow, place stage
   * - Flat timing across the levels
     - met in func and shift at SS and FF
     - func: setup +31.7 ps, hold +10.3 ps (FF); shift: setup +802.2 ps, hold +10.3 ps
     - make flat-timing GRADE=r32
   * - Scan enable in shift (a)
     - 4 ns input budget, setup at SS and hold at FF
     - setup: slice +5.03 ns, front-end +5.55 ns, top +5.24 ns; hold above the worst listed path: slice
       +11.8 ps, front-end +13.0 ps, top +9.5 ps
     - sign-off timing, shift mode
   * - Timing models against the layouts
     - (own check) at most 2 ps optimistic, 10 ps pessimistic
     - within +0.63 and -0.91 ps
     - make model-check GRADE=r32
   * - Sustained input, trigger latency
     - one spectrum per 512 cycles, at most 19 cycles
     - 512 cycles, 16 cycles
     - bench workload
   * - Frame number
     - 48 bits, one per spectrum
     - proved on the derivative's front-end
     - make derivative-formal GRADE=r32
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught
     - top: 100%, 100%, 28 of 30, 19 of 20; slice: 100%, 100%, 29 of 30, 19 of 20; front-end: 100%, 100%,
       28 of 30, 19 of 20
     - sign-off coverage, mutants
   * - Port budgets
     - 450, 500, 550 ps; ring 4 ns
     - met, port skew 13.1 ps
     - sign-off clocks
   * - Port buffers
     - (own check) each port's first cell, within 20 um of its pin
     - all within 1.32 um
     - make port-buffers GRADE=r32
   * - Top pins
     - release 1.2's edges, in its order on each edge
     - all 223 on release 1.2's edges and layers, in its order on each layer
     - make pin-order GRADE=r32
   * - Starting utilization
     - 52% in slices and front-end
     - slice 35.71% (missed), front-end 52.53%; on the final layouts the standard cells fill 43.6% (slice) and
       64.0% (front-end) of the area free of macros
     - make targets GRADE=r32, sign-off cell area
   * - Outline
     - about 1.3 times as wide as tall; die at most 63,104 um2 (locked after the first pass)
     - 286.416 x 220.32 um, 63,103 um2, 1.30; slice 83.376 x 105.84 um, front-end 50.922 x 45.36 um
     - sign-off figures
   * - Channels
     - at most 12 um
     - 11.67 um widest
     - make targets GRADE=r32
   * - M7 for the chip's buses
     - a third of the tracks left free
     - 33.5% blocked in stripes
     - make targets GRADE=r32
   * - SLVT share
     - at most 32% of cells
     - 2.9% (slice), 4.5% (front-end), 1.9% (top)
     - make targets GRADE=r32
   * - Static IR drop
     - 1.0% per partition, 2.0% at the top, 3% in all
     - slice 0.30%, front-end 0.55%, top 0.58% (worst rails); worst sum 1.13%
     - sign-off ir, make targets GRADE=r32
   * - Power at the workload (estimate)
     - no limit
     - block 44.56 mW (slice 9.92, front-end 3.18)
     - sign-off power
   * - Scan
     - full scan, balanced chains
     - 15 core chains of 662 or 663 flops, ring chain 315, all 16 shift
     - make scan-sim GRADE=r32
   * - Spare cells
     - about 1% of each level's placed cells
     - 63 a slice, 72 front-end, 126 top (450 of 46,986)
     - make size GRADE=r32
   * - Size
     - 32 to 64 rows accepted at two 64x256 macros per 32 rows
     - 46,986 placed function cells, 21 macros
     - make size GRADE=r32

Closed and open
---------------

Both grades are signed off at 5396743: in run signoff-5396743 the sign-off command gave SIGNOFF PASS at every
level of both outlines of both grades, and every own check passed. The 1.1 GHz grade's pins are release 1.2's in
both outlines, and both of its tops meet the power goal of at most 131.2 mW at the workload (67.72 and
67.79 mW). No sign-off item of either grade is pending. ``tb/pending`` holds the derivative's two rows, its
slice's starting utilization and its memory clock monitor.

32-row derivative
~~~~~~~~~~~~~~~~~

- The slice starts at 35.71% utilization against 52%, a listed miss (row ``dtg_slice_r32-start_utilization``
  of ``tb/pending``). With its two count macros stacked, each bit of the write word runs about 50 um between
  their pins, and three floorplans at 52% overflowed the global route by 3,585 to 9,553 gcell edges. Only an
  11.2 um datapath channel routed clean. Duplicating the update datapath, one at each count macro, would
  shorten those wires and let the slice shrink. It changes the frozen RTL and needs a report's reason, which
  the first pass's record gives. The RTL stays as frozen, since a narrower slice would not shrink the top's
  die.
- The memory clock monitor is not in the sign-off command's testbench, because the command's design check
  refuses a testbench that binds into the design, and its mutant check simulates one flattened netlist
  (``tool:`` row in ``tb/pending``). ``make derivative-memory-clock GRADE=r32`` runs it in every test, and
  ``-bad`` shows it catching the slice's two sign-off survivors, which only clock a count macro without a
  request.
- The locked testbench does not check the density stream's pace, so the front-end's mutant 2 (readout requests
  every 6 cycles in place of 8) survives sign-off's mutant check. A monitor of the project's own (``make
  derivative-readout-pace GRADE=r32``) requires any two column requests to be at least 8 cycles apart in all 12
  tests, and ``derivative-readout-pace-bad`` shows it failing that mutant. Like the memory clock monitor it runs
  outside the sign-off command, as a step of ``make signoff``.
- The top's west and east pins keep release 1.2's order on each layer, but the interleave of their M4 and M6
  pins differs.

1.1 GHz grade
~~~~~~~~~~~~~

- The power saving of release 1.5 rests on the SRAMs' typical-only Liberty, which charges every clock edge in
  full whatever the enable. A compiled SRAM that draws less while deselected would gain less from the memory
  clock gates, and every power figure is an estimate.
- The slice's mutant count is 28 of 30, one below release 1.4's 29 of 30. The new survivor (23) holds the test
  enable of one memory clock gate high, and survivor 16 enables a count pair in every cycle. Both change power
  and no port, so the locked testbench cannot see them. ``make memory-clock-check-mutants`` shows the memory
  clock monitor catching both, and control survivor 102.
- The monitor trusts the history and mask units' own request terms, and does not check scan shift or the
  cycles before the first reset. The memory gate proof covers the memory models, not real SRAMs, and treats
  their unknown values as one fixed value. The project's equivalence flow cannot compare the gated slice with
  release 1.4's, because the macros are black boxes whose clock pins differ, and it reports them as different
  there.
- The grade's tops repair slew with a 20% margin before detailed routing (``SLEW_MARGIN``), another setting
  selected by ``GRADE``. The grade has no stage that repairs a routed database.
- The testbench still projects the input stream one cycle late when the ring clock's edge falls in the first
  half of a core cycle, and its stimulus at a seed depends on the simulator's build (a ``&&`` whose right side
  draws a random number is evaluated in full by Verilator's plain build). Every run passes in both builds
  at 909 ps, but the duration run's stop of release 1.3 can come back with other stimulus. At exactly 909 ps
  the order of the testbench's core and ring steps at coinciding clock edges is the simulator's
  (``2026-12-26-testbench-period.rst``, design review P6).
- The 100 fs precision keeps the testbench's clock and its predictions equal only for periods that are a
  multiple of 200 fs.
- No run at 909 ps reaches the saturating arm of the density scaler, which the runs at 1.0 ns reach.
- The worst setup path of both tops is the ``m_axis_dens_tready`` input to the density FIFO's output clock gate,
  at +45.0 ps (base) and +30.7 ps (reduced). The reduced top's worst hold path starts at ``scan_en`` in shift
  (+5.1 ps at FF). Flat timing's worst functional setup path has +24.8 ps in the reduced outline, in the
  front-end, and +5.1 ps in the base outline at the ``m_axis_dens_tdata[59]`` output. There it counts the
  500 ps budget from a register whose clock arrives about 92 ps before the launching register's, and sign-off of
  the top gives the same path +82.4 ps.
- The top's IR drop reads a partition's current along its M6 pins from the top's vias, so its figure depends
  on where the abstract's pin rectangles end. The pins hold the largest share of the drop with the grade's
  mesh.
- The top's functional-mode scan port budget is 409 ps at the grade, against 500 ps at 1.0 GHz. The ports
  carry no data in that mode, and shift mode keeps its 4 ns.
- The grade's flow settings (``DENSE_MESH``, ``PORT_BUFFERS_AT_PINS``, ``SLEW_MARGIN``, ``GRADE_TOP_ENV``) are
  special cases selected by ``GRADE``, and release 1.2's tops are laid out without them. Release 1.2's reduced
  top therefore has 62 port buffers more than 20 um from their pins, repair buffers stand between 70 ports and
  their port buffers, and 9 ports have none (``make port-buffers-bad``).
- ``scan_en`` and ``test_mode`` have no port buffer at either grade's tops. The flow's port buffering passes
  over ports that the functional constraints hold by case analysis, and each net reaches a single buffer of the
  signal's tree.

Release 1.2, and points common to both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.2's tops are laid out again in full, so their [frozen] tables (``dtg_top_eco.toml``,
  ``dtg_top_reduced_eco.toml``) hold only what the chip sees against release 1.1's final top in the same
  outline: ports, pins, pin order and outline. Cells moved and nets routed again are not limited.
- In all seven top configurations the crossing entry of the test-mode bypass (scheme "other" from ``rst_n`` and
  ``ring_rst_n``) applies in shift alone, so in the functional mode the raw resets may reach only the two
  asynchronous stages of their synchronizers (the two "reset" entries). The crossings check passes in that mode
  on the five tops of the three products. Release 1.1's tops (``dtg_top.toml``, ``dtg_top_reduced.toml``, ``make
  signoff-1.1``) keep the frozen bypass, whose reset pins reach ordinary registers such as ``u_ring.shift``,
  ``u_cmd_port.*`` and the partitions' ``rst_n`` pins, so their crossings check fails in the functional mode
  (289 crossings without an entry in ``dtg_top.toml``, ``signoff --only crossings`` at 46cd291). Release 1.1 is
  therefore no longer signed off.
- The trigger rearm costs the front-end 6 ps of setup margin (+23.0 ps against +29.2 ps), and the changed paths
  have +6.9 ps in the flow's own timing. The clear sits on the path from the reset port, whose budget is 650 ps
  of outside delay, and the spares are of drive 1 and 2.
- The nets that lost pins keep their wires on M5 and above, so three branches of the reset tree's net
  ``net242`` and one of ``net243`` now end open at an M4 landing under an M5 via, with a patch added for the
  landing's minimum area. They add a little capacitance to the reset tree, which sign-off timing includes.
- The patch is derived by simulation on 262,144 random vectors, and only for changes that clear registers. The
  proof that the changed netlist equals the resynthesized patched RTL is the sign-off command's equivalence
  check. The choice of patch times every variant on estimated wires and lays out only the six best.
- Front-end mutant 101 (``record_duration != 0`` stuck at 1) survives. With the new rule no input at the pins
  reaches it (``2026-12-26-trigger-rearm-function.rst``).
- The bench's twelve runs take more than the 40 s of CPU time that the sign-off command asks for (it does not
  enforce it). In run signoff-5396743, beside the other products' sign-off runs, they took 41.5 s (base top)
  and 43.1 s (reduced top) on release 1.2, 44.5 and 50.1 s on the 1.1 GHz grade and 38.9 s on the
  derivative (``rtl_simulation_s``). frame_carry takes most of it, in the simulation of the design itself,
  because the carry into bit 21 needs 2,097,152 cycles, and the project keeps it at full length as the only run
  that reaches the carry at the gate level and in the mutant count (``2026-12-26-release-1.2.rst``, which
  measured 23 to 34 s of it before the repair tests). The repair tests lengthen the ring_reset and core_reset
  runs.
- Frame number bits 22 to 47 are set by no test. The proof covers them on the RTL of the front-end, under the
  assumptions its record lists. It does not cover when the trigger fires, the trigger log's copy of the frame
  number, or the top's output register of ``trig_frame``.
- The block has 65,250 placed function cells against the requirements' estimate of about 107,000. Every unit
  and macro is at its specified size and ROWS at its largest accepted value, so no logic was added.
- The base outline is 1.28 times as wide as tall, because the front-end at 52% cannot be shorter than its log
  macro.
- Release 1.1's tops had their spare groups up to 60 um (base outline) and 38 um (reduced) from a point of
  their free area, against 12 to 14 um in the partitions, because the top's free area is its channels and
  central column. No check measures this on the tops laid out again.
- Flat timing reads less hold margin than sign-off of the top on the spectrum inputs, because it counts their
  port budgets from a register nearer the mean of every level's clock arrivals (about 4.7 ps), and its
  extraction differs from sign-off's (2.2 ps). No model is optimistic (``2026-12-26-model-check.rst``). Those
  figures are the record's, on release 1.1's top. In run signoff-5396743 flat timing gives the base top's
  ``s_axis_spec_tdata[56]`` input +4.3 ps at SS, where sign-off of the top gives +22.0 ps, a gap larger than
  those two effects, which no run has yet broken down.
- The model check compares SS and FF in functional mode, with the flow's parasitics, one driving cell, one
  clock slew and one load. The typical corner and the shift mode are not compared.
- Survivors of the mutant check that no test at the pins can catch are listed in ``2026-12-25-mutants.rst``.
- The SRAMs are empty cells in every GDS, and every figure that rests on their typical-only Liberty is an
  estimate.

Make targets
------------

CI
~~

``make ci`` runs the function checks of every level (design description, testbench, coverage, mutants), the
slice through global placement with its floorplan, scan and constraint checks, the equivalence proof of that
netlist against the RTL, the early constraint checks of every level and of the reduced outline, and the frame
number proof (``make formal``, which needs SymbiYosys, Yosys with read_slang, and z3).

For release 1.2 it makes the patched copy (``make eco-source``), runs the front-end's design description and the
top's description and testbench on it, shows the patched testbench failing on the frozen RTL (``make
eco-bench-bad``), runs the three repair tests on a copy without ``eco/04`` and ``eco/05`` and on the patched copy
(``make repair-bench-bad``) and proves the frame number on the copy (``make eco-formal``).

For the 1.1 GHz grade (``make ci-grade``) it makes the grade's copy, synthesizes every level, runs the top's
design description and testbench at 909 ps, shows the grade's testbench failing on the frozen RTL (``make
grade-bench-bad``), runs the repair tests on a copy without ``eco/05`` and on the grade's copy (``make
repair-bench-bad GRADE=1100``), runs the memories' clock monitor in the grade's testbench (``make
memory-clock-check``), and runs the early constraint checks of every level and of the reduced outline on the
synthesized netlists. It also proves the memory clock gates on the memory models (``make memory-gate-proof``).

For the 32-row derivative (``make ci-r32``) it makes the derivative's copy, synthesizes every level, runs the
top's lock, design description and testbench at 32 rows, shows the derivative's testbench failing on a copy whose
mask writes take the upper data bits (``make derivative-bench-bad GRADE=r32``), runs the repair tests on a copy
without ``eco/05`` and on the derivative's copy (``make repair-bench-bad GRADE=r32``), and runs the early
constraint checks of its three levels on the synthesized netlists.

``make ci`` runs these steps three at a time (``CI_JOBS``), the longest first, at ``THREADS=4``, and gives each
sign-off run in them four cores (``signoff run -j 4``), because the command otherwise takes every core of the
machine. CI therefore takes at most twelve of the machine's 15 cores. A failing step does not stop the others,
and ``make ci`` fails at the end, naming each step that failed.

``.ci/run`` passed in 12.1 minutes in a fresh clone of 915c48f with an empty HOME, with nothing else running.
The record ``2026-12-26-ci-time.rst`` gives how the steps were split and run side by side.

CI leaves the rest to ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Left to ``make signoff``
     - What CI runs in its place
   * - Layouts of every level and both outlines to GDS, and the partitions' views, in both grades
     - synthesis of every level in both grades, and the 1.0 GHz grade's slice through global placement
   * - The sign-off command's other checks at all eight configurations: gate-level simulation, equivalence,
       clock-domain crossings, timing at both corners with parasitics, electrical limits, placement, routing,
       antennas, the power grid, IR drop, DRC, LVS and the rest
     - the function checks of every level, the early checks on the synthesized netlists and on the placed slice,
       and the equivalence proof of the placed slice
   * - Coverage and mutants of the changed design and of the 1.1 GHz grade, and the design descriptions of the
       grade's partitions
     - the changed front-end's description, the changed top's description and testbench, and the grade's top
       description and testbench at 909 ps
   * - Release 1.2's patch derived again and compared with the committed one, its metal-only change of the
       routed front-end, and both tops laid out again from the patched copy (``make eco-patch``, ``make
       eco-final``, ``make eco-tops``)
     - the patched copy, the patched testbench failing on the frozen RTL, the repair tests with and without
       the repairs, and the frame number proof on the copy
   * - The own checks of the final layouts in both outlines: scan shift, four-state reset, flat timing, targets,
       bump feed points, size and spares, model check
     - the flow's floorplan, scan and constraint checks of the placed slice
   * - The pin comparisons (``make compare-pins``, ``make compare-pins-release``) and the hand-off views of both
       grades
     - nothing
   * - The derivative's layouts, the sign-off command's checks of its three levels with coverage and mutants,
       its monitors, proof, own checks, pin order and hand-off
     - the derivative's copy and synthesis, the top's description and testbench, the testbench failing on a
       broken copy, and the early checks of its three levels

Sign-off runs
~~~~~~~~~~~~~

``make signoff`` signs off release 1.7, which holds the three products, and runs each product's sequence side by
side under ``make -j``. Run signoff-5396743 is that run at 5396743.

For release 1.2 it rebuilds release 1.1's layouts of both outlines from the RTL to GDS, derives the front-end's
patch again and compares it with the committed one (``make eco-patch``), applies it to the routed front-end
(``make eco-final``), lays out both tops again from the patched copy on the changed front-end (``make
eco-tops``), and runs the sign-off command on dtg_slice, dtg_frontend_eco, dtg_top_eco and dtg_top_reduced_eco.
It runs the frame number proof on the copy (``make eco-formal``) and the repair tests (``make
repair-bench-bad``), and then the project's own checks on both outlines (scan shift, four-state reset, flat
timing, targets, bump feed points, size with spares used and left, model check), the pin comparison and the
hand-off (``build/handoff_eco``).

For the 1.1 GHz grade it builds every level and both outlines under ``build/grade_1100`` and runs the sign-off
command on dtg_slice_1100, dtg_frontend_1100, dtg_top_1100 and dtg_top_reduced_1100. It compares both outlines'
pins with release 1.2's (``make compare-pins-release``), checks the port buffers of both outlines (``make
port-buffers``, and ``make port-buffers-bad`` on release 1.2's reduced top), shows the grade's testbench failing
on the frozen RTL (``make grade-bench-bad``) and the repair tests failing without ``eco/05`` (``make
repair-bench-bad``), and runs the memory clock gates' proof, monitor, enable timing, power breakdown and stage
power (``make memory-gate-proof memory-clock-check gate-enables power-breakdown stage-power``, each with its
failing case). It ends with the same own checks, the pin comparison and the hand-off
(``build/grade_1100/handoff``) with ``GRADE=1100``.

For the 32-row derivative it builds its three levels to GDS and their views under ``build/grade_r32`` and runs
the sign-off command on dtg_slice_r32, dtg_frontend_r32 and dtg_top_r32 (with their coverage and mutants, which
CI leaves out). It checks the order of the top's pins against release 1.2's (``make pin-order``, with
``pin-order-bad``), its port buffers, its memory clock gates' enables, the derivative's testbench on a broken
copy, the repair tests failing without ``eco/05`` (``make repair-bench-bad``), the memory clock monitor in every
test and on three broken copies (``make derivative-memory-clock``, with ``-bad``), the readout pace monitor
(``make derivative-readout-pace``, with ``-bad``) and the frame number proof on its front-end (``make
derivative-formal``). It ends with the own checks (scan shift, four-state reset, flat timing, targets, bump feed
points, size, model check), the hand-off of the base outline's top and both partitions
(``build/grade_r32/handoff``) and ``make targets-pending-bad``.

Every step runs, and the run fails at the end if any step failed, listing each. A missed target whose row stands
in ``tb/pending`` prints as MISS and does not fail the step. The run then ends with ``signoff: open:`` and the
list of those misses, and the product that holds them is not signed off. ``make signoff-1.2``, ``make
signoff-1100`` and ``make signoff-r32`` run one product, and the last two also build release 1.2's layouts, with
which they compare their tops' pins and port buffers. ``make signoff-1.1`` runs the sign-off of release 1.1
itself, whose tops fail the crossings check (Closed and open), and ``make ir-estimate
GRADE=1100`` gives the top's IR drop estimate. ``make final`` builds every level of release 1.1's base outline to
GDS, with ``GRADE=1100`` or ``GRADE=r32`` for the other products, and ``make final-dtg_top_reduced`` the reduced
top of release 1.1 or the 1.1 GHz grade. Release 1.2's tops are built by ``make eco-tops``.

Failing cases
~~~~~~~~~~~~~

Of the own checks' failing cases (the targets ending in ``-bad``, ``-cut`` and ``-mutants``), CI runs
``eco-bench-bad``, ``grade-bench-bad``, ``derivative-bench-bad`` and ``repair-bench-bad`` for each product.
``make signoff`` runs ``repair-bench-bad`` for each product, ``port-buffers-bad``, ``grade-bench-bad``,
``memory-gate-proof-bad``, ``memory-clock-check-mutants``, ``gate-enables-bad`` and ``power-breakdown-bad`` for
the 1.1 GHz grade, and ``pin-order-bad``, ``derivative-bench-bad``, ``derivative-memory-clock-bad``,
``derivative-readout-pace-bad`` and ``targets-pending-bad`` for the derivative. The others run in neither.
