Release 1.4: the 1.1 GHz grade signed off
=========================================

Release 1.4 holds the same two speed grades as release 1.3. The 1.0 GHz grade is release 1.2, rebuilt as it
is. The 1.1 GHz grade (``GRADE=1100``) is now signed off in both outlines. Four changes took it there: a patch
of the testbench for the period, one RTL change at the top's ``trig_frame`` register, a denser M8 and M9 mesh at
the top for the memories' power at 1.1 GHz, and the port buffers at their pins in both outlines. CI runs its
steps side by side.

``make -j2 THREADS=4 signoff`` ran in a fresh clone of commit 3b56d92, with the locked limits beside it, in 107
minutes. For the 1.0 GHz grade it rebuilt release 1.1's layouts, derived the late change's patch again (equal to
the committed one), applied it, and gave SIGNOFF PASS at dtg_slice (28 passed), dtg_frontend_eco (30),
dtg_top_eco (31) and dtg_top_reduced_eco (31), with every own check, the pin comparison and the hand-off
passing. Its DEF, netlists, parasitics, constraints and views are byte-identical to the main build's, as they
were before this release's changes. For the 1.1 GHz grade it built every level and both outlines,
byte-identical to the main build on which ``runs/signoff.csv`` was written with ``--record``, and gave SIGNOFF
PASS at dtg_slice_1100 (28 passed), dtg_frontend_1100 (28), dtg_top_1100 (30) and dtg_top_reduced_1100 (31).
Both outlines' pins equal release 1.2's (``make compare-pins-release``, all 223), every port buffer of both
outlines passes ``make port-buffers``, release 1.2's reduced top fails it (``port-buffers-bad``), the
grade's testbench fails on the frozen RTL (``grade-bench-bad``), and every own check of both outlines passed,
with the pin comparison and the hand-off (``build/grade_1100/handoff``). The run ended with "signoff: every
level and every check of both grades passed". ``signoff lock`` passes, with ``tb/pending`` empty.

Lines of the release run's log (sign-off verdicts, and the grade's IR items from its reports)::

  SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dtg_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dtg_top_reduced_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dtg_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_frontend_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dtg_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dtg_top_reduced_1100: 31 passed; not applicable: antenna, rebuilt, faults
  drop/VDD 1.2389 % (at most 2), 8.67 mV at u_slice2 (25.361, 76.565)          dtg_top_1100
  drop/VSS 1.1417 % (at most 2), 7.99 mV at u_slice2 (28.568, 67.508)          dtg_top_1100
  drop/VDD 1.2189 % (at most 2), 8.53 mV at u_slice2 (25.361, 76.565)          dtg_top_reduced_1100
  drop/VSS 1.1126 % (at most 2), 7.79 mV at u_slice0 (28.568, 181.94)          dtg_top_reduced_1100
  port buffer distance: 221 ports, 2 without a port buffer, 0 port buffers over 20 um, 0 faults, worst 2.38 um
  port buffer distance: 221 ports, 2 without a port buffer, 0 port buffers over 20 um, 0 faults, worst 1.84 um
  signoff: every level and every check of both grades passed

The testbench at 909 ps
-----------------------

The grade's copy applies ``grade/1100/tb-period.patch`` after the trigger rearm's bench change. It gives the
testbench a 100 fs precision, so that the clock runs at exactly 0.909 ns, the period from which the testbench
predicts the ring's arrivals, and sizes frame_carry's ring pause from both clock periods. At 1.0 ns on release
1.2's copy the twelve runs give the same RESULT and FIGURE lines with and without the patch. At 909 ps every
run passes in the plain and the coverage build at all four configurations, the clock line reads 0.909000, and
``make grade-bench-bad GRADE=1100`` shows the patched testbench failing on the frozen RTL. The patch was reviewed
once for any check that it weakens (doc/design_review.rst, P1 to P9) and not edited afterwards. The runs, the
cause of the duration run's stop, why the coverage build alone stopped, and the testbench's weaknesses are in
``runs/2026-12-26-testbench-period.rst``.

With the patch, the gate-level check failed core_reset at both tops from two of its four starts: "trig_frame 9
while the reset arrives, expected 8 or 0". The front-end fired a trigger in the edge at which the core reset
reached it, and the top's output stage then cleared ``trig_pulse`` but passed the frame on, because its
``trig_frame`` register had no reset. This is a fault of release 1.2's RTL that the stimulus at exactly 909 ps
reaches from a start with ``ring_clk`` high. The testbench patch was not widened. The grade takes one RTL
change instead, ``grade/1100/trig-frame-reset.patch``, which clears ``trig_frame`` with ``core_reset_n`` as
``trig_pulse`` is cleared, so the pins give the reset values of the interface. Release 1.2 keeps the fault.
``tb/pending`` is empty.

The top's grid at the memories' 1.1 GHz power
---------------------------------------------

The locked limits of the grade's partitions now give the memories' power scaled to 1.1 GHz. Each slice then
draws 34.25 mW (33.25 mW in release 1.3) and the front-end 6.46 mW (6.35 mW), and the top takes each copy's
power from its level's run. Sign-off's analysis, repeated on release 1.3's layouts at the new power, read 2.02%
(VDD) and 1.90% (VSS) at the base top and 1.82% and 1.52% at the reduced top, so the base top missed its 2.0%
share.

Sign-off's drop map (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``) gives one voltage for each instance, and
``ir/*.current.csv`` the current of each grid segment. To split the drop by layer, sign-off's analysis was
repeated in a scratch session on the same layout, which gave sign-off's four figures to 0.01 points, and the
solver's drop was read on each layer over the worst partition. The worst place of every rail was a south slice
(slice 0 for the reduced top's VSS). Along the worst path, in mV, on release 1.3's layouts:

.. list-table::
   :header-rows: 1

   * - Outline, rail
     - Bumps to M9
     - V8 and M8
     - V7 and M7
     - V6 and the partition's pins
     - Total
   * - base, VDD
     - 9.36
     - 1.35
     - 1.07
     - 1.99
     - 13.77
   * - base, VSS
     - 11.27
     - 0.01
     - 0.43
     - 1.21
     - 12.93
   * - reduced, VDD
     - 6.76
     - 1.74
     - 1.41
     - 2.48
     - 12.40
   * - reduced, VSS
     - 6.99
     - 0.02
     - 1.19
     - 2.15
     - 10.34

The mesh between the bumps held 68% of the base top's VDD drop and 87% of its VSS drop. The worst places lie
where the bump array is farthest, at the die's south corners and west edge, 16 to 27 um outside the outer bump
rows and columns. Each net's bumps stand on every second M9 strap of that net, 38.4 um apart, so the M9 straps
between them were fed through 1.6 um M8 straps at a 19.2 um pitch. The via arrays took a few tenths of a mV at
most (V8 196 cuts, V7 147, V6 21 onto a partition pin). The partitions' M6 pins were the second largest part
(about 4 mV along the pin of a west slice from the top's nearest via).

Options were judged with the same analysis on the grade's layouts with the grid built again (base top, VDD,
memories at 1.0 GHz): release 1.3's grid 1.97%; M8 at 9.6 um with M8 and M9 2.0 um wide 1.21%; the same with M9
at 9.6 um 1.18%; the same with a second M7 pair in each bus stripe period 1.07%. The grade takes the second,
selected by ``DENSE_MESH=1``, which the Makefile sets for the grade's tops alone (``GRADE_TOP_ENV``):

- M8 straps at 9.6 um in place of 19.2 um, and M8 and M9 straps 2.0 um wide (M8's widest) in place of 1.6 um,
  at the same centres, so every bump stays on its strap.
- The M9 pitch stays, because the bump plan puts the bumps on every second M9 strap; halving it gained 0.03
  points and would move the bumps.
- The M7 straps stay. A second pair gained 0.14 points but takes a third of the M7 tracks that the top's long
  routes use, beside the third left free for the chip's buses.
- The partitions' supply pins stay. Wider pins would cut their share, but mean new layouts, views and sign-off
  runs of both partitions, and the top closes with margin without them.
- The via arrays follow the wider straps at the same cut pitches (V6 0.08 um, V7 0.078 um, V8 0.114 um).

With the grade's mesh, the base top's worst VDD path (8.67 mV, slice 2) splits into 4.29 mV from the bumps to
M9, 1.07 mV in V8 and M8, 1.20 mV in V7 and M7 and 2.10 mV in V6 and the partition's pins, read the same way.
The partitions' pins now hold the largest share, and they are the next lever if the drop must fall further.

With ``DENSE_MESH`` unset, ``flow/dtg_top/pdn.tcl`` issues the same 21 grid commands as before, byte for byte,
and the grid builder gave release 1.2's final base top the same supply nets. The flow's own estimate (``make
ir-estimate GRADE=1100``, which now takes each partition's sign-off power as it stands, since the limits hold
the 1.1 GHz memory power) read 1.16% and 1.22% at the base top and 1.08% and 1.02% at the reduced top before
sign-off. Its calibration on release 1.2 still reads 1.76% and 1.99% against sign-off's 1.85% and 1.73%.

At sign-off (run release-1.4) the top drops 1.24% (VDD) and 1.14% (VSS) at the base outline and 1.22% and
1.11% at the reduced one, 0.76 points or more under the 2.0% share. The slice drops 0.34% and 0.58% and the
front-end 0.45% and 0.42%, 0.42 points or more under 1.0%. Along the worst path, a partition's drop and the
top's on the same rail sum to at most 1.73% (slice, VSS, base outline), 1.27 points under 3%.

The reduced top's port buffer
-----------------------------

``fix_port_buffers`` removed the placement buffers on each port's net once, and at the reduced top's outline
change the timing-driven placement had put a chain of two on ``m_axis_dens_tready``, so its port buffer stood
97 um from its pin behind the second. In the grade (``PORT_BUFFERS_AT_PINS=1``, now set for both tops), the
procedure removes placement buffers until a pass removes nothing, then buffers the ports and puts each port
buffer at its pin. With the setting unset it issues release 1.2's commands, and release 1.2's layouts rebuilt
byte for byte in the main build. Three faults showed on the way, each on the grade's tops:

- ``remove_buffers`` keeps a buffer next to a dont_touch cell, and the port buffers of the base placement were
  dont_touch, so ``rebuffer2779`` stayed in front of ``input1502`` (reduced top -12.6 ps in the flow). The
  earlier port buffers are now freed for the removal and held again before ``buffer_ports``, which otherwise
  buffered 132 ports a second time.
- The clock tree stage's legalization moved twelve port buffers of the reduced top 20 to 30 um from their pins
  in the crowded east channel. From the clock tree on, the grade's port buffers are held (FIRM).
- Hold repair then put its buffers on the nets from two input pins of the base top to their port buffers. The
  nets from the pins to the port buffers are now dont_touch.

``make port-buffers GRADE=1100`` (``scripts/port_buffer_distance.tcl``) checks that each port buffer is the
first cell on its port's net and stands within 20 um of its pin. Release 1.2's reduced top fails it with 64
port buffers over 20 um and 70 ports whose port buffer stands behind repair buffers (``make
port-buffers-bad``).

.. list-table::
   :header-rows: 1

   * - Top
     - Port buffers over 20 um
     - Behind other buffers
     - Worst distance
     - Ports without a port buffer
   * - release 1.3, base
     - 0
     - 0
     - 1.84 um
     - 11: clocks, ``ring_strobe``, ``scan_in[0:5]``, ``scan_en``, ``test_mode``
   * - release 1.3, reduced
     - 12
     - 1 (``m_axis_dens_tready``)
     - 38.43 um
     - 10
   * - release 1.4, base
     - 0
     - 0
     - 2.38 um
     - 4: ``clk``, ``ring_clk``, ``scan_en``, ``test_mode``
   * - release 1.4, reduced
     - 0
     - 0
     - 1.84 um
     - 4, the same

``buffer_ports`` passes over ``scan_en`` and ``test_mode``, which the functional constraints hold by case
analysis. Each of their nets reaches a single buffer that starts the signal's buffer tree (the scan enable's
buffer inserted with the chains, and a repair buffer), so neither port meets logic directly. The clocks have
no port buffer by design.

The reduced top's worst path is still ``m_axis_dens_tready`` into the density FIFO's output clock gate, now
through its port buffer at the pin: +26.8 ps at sign-off (+6.5 ps in release 1.3), and +57.8 ps at the base
top. The port buffer drives the gate's enable logic from the pin over the east channel, five cells deep. Flat
timing's worst functional setup path is ``u_dens_fifo.out_data[50]`` to ``m_axis_dens_tdata[50]`` at the base
outline (+16.0 ps, +9.5 ps in release 1.3) and the front-end's mapper (``sub_diff[3][2]`` to ``mul_over[3]``) at
the reduced one (+26.0 ps). Its worst hold path is inside the density FIFO (+11.7 ps).

CI
--

``make ci`` runs its steps two at a time, the longest first, at ``THREADS=4``, with four cores for each
sign-off run, and fails at the end naming every failed step. It now also runs ``grade-bench-bad``. The steps
were checked for shared outputs before they were run side by side (record ``runs/2026-12-26-ci-time.rst``).
A trial of ``.ci/run`` in a fresh clone of 3b56d92 with an empty HOME, started beside the release run (whose
1.0 GHz sign-off runs take every core), passed in 14.1 minutes at a mean load average of 13.7 (7.2 to 20.1) on
15 cores. The README lists what CI leaves to ``make signoff``.

The grade against release 1.3
-----------------------------

Release 1.3's figures are from its record (run release-1.3), release 1.4's from run release-1.4. Setup at SS,
hold the worse of SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, base
     - Release 1.3, reduced
     - Release 1.4, base
     - Release 1.4, reduced
   * - sign-off verdict
     - OPEN at all four (tb/pending)
     - OPEN
     - PASS at all four
     - PASS
   * - setup, slice / front-end / top (ps)
     - +48.8 / +36.2 / +64.2
     - top +6.5
     - +48.8 / +36.2 / +57.8
     - top +26.8
   * - hold, slice / front-end / top (ps)
     - +13.3 / +9.0 / +12.3
     - top +12.0
     - +13.3 / +9.0 / +12.5
     - top +12.7
   * - flat timing, func setup / hold (ps)
     - +9.5 / +8.2
     - +15.9 / +12.6
     - +16.0 / +11.7
     - +26.0 / +12.5
   * - flat timing, shift setup (ps)
     - +708.9
     - +695.2
     - +715.6
     - +713.2
   * - IR drop at the top, VDD / VSS
     - 1.97% / 1.85%
     - 1.77% / 1.48%
     - 1.24% / 1.14%
     - 1.22% / 1.11%
   * - IR drop, slice / front-end, VDD / VSS
     - 0.33% / 0.58%, 0.45% / 0.42%
     - same partitions
     - 0.34% / 0.58%, 0.45% / 0.42%
     - same partitions
   * - IR drop, worst sum along a path (at most 3%)
     - 2.43%
     - -
     - 1.73% (slice, VSS)
     - 1.70% (slice, VSS)
   * - memory power in the IR limits
     - 1.0 GHz figures
     - 1.0 GHz figures
     - 1.1 GHz figures
     - 1.1 GHz figures
   * - port buffers over 20 um / behind other buffers / worst
     - 0 / 0 / 1.84 um
     - 12 / 1 / 38.43 um
     - 0 / 0 / 2.38 um
     - 0 / 0 / 1.84 um
   * - coverage at the top, lines / branches
     - no figure (duration run stopped)
     - no figure
     - 100% / 99.38%
     - 100% / 99.38%
   * - coverage, slice / front-end, branches
     - no figure
     - same partitions
     - 100% / 99.37%
     - same partitions
   * - mutants at the top, all / control
     - none drawn (frame_carry)
     - none drawn
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - mutants, slice / front-end, all / control
     - passed (counts not in its record)
     - same partitions
     - 29 of 30, 19 of 20 each
     - same partitions
   * - power, slice / front-end / block (mW)
     - 33.25 / 6.35 / 141.6
     - block 141.6
     - 34.25 / 6.46 / 145.8
     - block 145.8
   * - leakage, slice / front-end / block (mW)
     - 0.905 / 0.142 / 3.77
     - -
     - 0.905 / 0.142 / 3.77
     - -
   * - SLVT share, slice / front-end / top
     - 0.3% / 9.7% / 2.1%
     - top 4.8%
     - 0.3% / 9.7% / 2.4%
     - top 3.9%
   * - block placed cells
     - 65,905
     - 65,503
     - 66,744
     - 66,376
   * - spare cells left in the block
     - 666 of 666
     - 666 of 666
     - 666 of 666
     - 666 of 666

The partitions' layouts are release 1.3's. Their power and their own IR drop rose only by the memories' 1.1 GHz
figures, and their slack, coverage and mutant draws are release 1.3's. The mutant survivors are the ones that
``runs/2026-12-25-mutants.rst`` explains: at the tops 5 (``aged_code[7]`` stuck at 1, a code that is never
stored, which only a proof over the history's contents would catch) and 27 (``slot1[1]`` inverted in the slice-2
sequencer, which no input sequence shows at the pins, so only a test inside the slice or a proof of the two
slot choices would catch it), in the slice 16 and 102 (extra reads of an idle count pair, whose data nothing
uses), and in the front-end 28 (``beat_count[8]`` inverted, read only at beat 0) and 101 (``record_duration !=
0`` stuck at 1, which no input reaches under the rearm rule). The top's extra placed cells are the seven ports
that now have port buffers, the 48 resets of ``trig_frame`` and repair.

What failed or went unchecked
-----------------------------

- The testbench still projects the input stream one cycle late when the ring clock's edge falls in the first
  half of a core cycle, its stimulus at a seed depends on the simulator's build, and at exactly 909 ps the
  order of its core and ring steps at coinciding edges is the simulator's. Every run passes in both builds at
  909 ps, but the duration run's stop of release 1.3 can come back with other stimulus
  (``runs/2026-12-26-testbench-period.rst``).
- No run at 909 ps reaches the saturating arm of the density scaler (``dtg_fe_scaler.sv`` line 38), which the
  runs at 1.0 ns reach. Coverage passes its bar without it.
- Release 1.2's top keeps the ``trig_frame`` fault at the core reset, because its RTL is frozen. It passed
  its sign-off, whose starts do not reach it at 1.0 ns.
- The reduced top's worst path is the ``m_axis_dens_tready`` input to the density FIFO's output clock gate at
  +26.8 ps. It now starts at a port buffer on its pin and crosses the east channel to the gate's enable logic.
- The top's IR drop reads a partition's current along its M6 pins from the top's vias to three points of each
  strap, so its figure depends on where the abstract's pin rectangles end. The pins hold the largest share of
  the drop at the grade's mesh.
- The per-layer split of the drop comes from a scratch repeat of sign-off's analysis, which matched sign-off's
  four totals; the scratch scripts are not in the repository.
- Release 1.2's reduced top has 64 port buffers more than 20 um from their pins and repair buffers ahead of 70
  port buffers; it stays as built, and ``make port-buffers`` runs for the grade only.
- The grade's settings (``DENSE_MESH``, ``PORT_BUFFERS_AT_PINS``) are special cases of the flow selected by
  ``GRADE``, so that release 1.2's layouts stay byte for byte.
- The 100 fs precision keeps the clock and the predictions equal only for periods that are a multiple of
  200 fs (design review P9).
- The tops' frozen-start limit of the sign-off command stays as in release 1.2 (``tool:`` in the README), tried
  again with signoff 1.6d for this release and still refused.
- Not run: a whole sign-off of the grade's partitions with the new bench before the change of the top's RTL (the
  partitions' whole runs came after it); release 1.3's bad-input checks other than ``port-buffers-bad`` and
  ``grade-bench-bad``.
