Power recovery of the 1.1 GHz grade: memory clock gates
=======================================================

The 1.1 GHz grade drew 145.8 mW at the sign-off workload in release 1.4 (run release-1.4), and its tops must
now draw at most 131.2 mW. The breakdown of sign-off's own power reports showed 59% of it in one place: each
of the 29 SRAM macros is charged 1.345 pJ on every rising and every falling edge of its clock pin by its
Liberty view, whatever its chip enable, which is 2.96 mW a macro at 1.1 GHz. In the workload the enables are
high in 0.06 to 12.9% of cycles. The grade now clocks each macro through a clock gate enabled by its chip
enable (``grade/1100/memory-clock-gates.patch``), and the block draws 67.93 mW at the base top and
67.75 mW at the reduced top (run power-recovery, main build at commit 61e4023), 53% less, with every level
signed off.

Where the power went
--------------------

``make power-breakdown GRADE=1100`` (``scripts/power_breakdown.py``) splits each level's sign-off report by
unit, by cell kind and by flop activity, and its sums equal the report's figures. The figures before the change
come from the sign-off reports of run release-1.4 and that run's final netlists. Sign-off's figures, in mW:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Figure
     - Slice, 1.4
     - Slice, 1.5
     - Front-end, 1.4
     - Front-end, 1.5
     - Top, 1.4
     - Top, 1.5
     - Reduced, 1.5
   * - power_mw
     - 34.247
     - 15.502
     - 6.457
     - 3.505
     - 145.832
     - 67.932
     - 67.754
   * - clock_power_mw
     - 0.666
     - 0.595
     - 0.488
     - 0.505
     - 1.106
     - 1.197
     - 1.021
   * - sequential_power_mw
     - 0.633
     - 0.633
     - 1.131
     - 1.116
     - 0.740
     - 0.765
     - 0.750
   * - combinational_power_mw
     - 0.453
     - 0.419
     - 0.650
     - 0.654
     - 0.539
     - 0.457
     - 0.469
   * - macro_power_mw
     - 32.495
     - 13.855
     - 4.188
     - 1.231
     - 143.446
     - 65.514
     - 65.514
   * - internal_power_mw
     - 21.731
     - 3.093
     - 4.440
     - 1.480
     - 1.494
     - 1.481
     - 1.375
   * - switching_power_mw
     - 0.831
     - 0.720
     - 0.775
     - 0.782
     - 0.881
     - 0.929
     - 0.853
   * - leakage_power_mw
     - 0.905
     - 0.909
     - 0.142
     - 0.143
     - 0.011
     - 0.009
     - 0.012

At the tops the macro figure is the partitions' power, each as its own sign-off run measured it, and the
reduced top of release 1.4 read 145.771 mW. A slice's macro power is the specification's figure that the
limits add to each instance (10.78 mW a slice), the Liberty clock-pin energy (7 x 2.959 mW) and the macros'
leakage (0.90 mW). Its standard cells drew 1.75 mW, of which the clock tree took 0.65 mW and the flops 0.63 mW.
The largest instances of every level were the macros, at 4.74 to 4.76 mW each in a slice and 4.19 mW for the
trigger log, and then the clock tree's leaf buffers at 0.02 mW each.

.. list-table:: Power by cell kind, release 1.4 and 1.5, Liberty part in mW (count of cells)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Kind
     - Slice, 1.4
     - Slice, 1.5
     - Front-end, 1.4
     - Front-end, 1.5
     - Top, 1.4
     - Top, 1.5
   * - memory macros, Liberty
     - 21.715 (7)
     - 3.075 (7)
     - 3.088 (1)
     - 0.131 (1)
     -
     -
   * - clock tree buffers
     - 0.647 (172)
     - 0.572 (220)
     - 0.469 (91)
     - 0.484 (87)
     - 1.061 (554)
     - 1.104 (314)
   * - clock gates
     - 0.019 (12)
     - 0.023 (17)
     - 0.019 (8)
     - 0.021 (9)
     - 0.045 (42)
     - 0.093 (42)
   * - flops on a gated clock
     - 0.333 (2,263)
     - 0.335 (2,263)
     - 0.164 (546)
     - 0.164 (546)
     - 0.342 (2,820)
     - 0.363 (2,820)
   * - flops on the free clock
     - 0.301 (209)
     - 0.298 (209)
     - 0.967 (543)
     - 0.951 (543)
     - 0.398 (370)
     - 0.401 (370)
   * - other combinational
     - 0.254 (6,000)
     - 0.232 (6,005)
     - 0.450 (3,965)
     - 0.458 (4,019)
     - 0.068 (2,484)
     - 0.064 (2,479)
   * - repair buffers
     - 0.147 (650)
     - 0.149 (707)
     - 0.080 (240)
     - 0.081 (220)
     - 0.388 (2,403)
     - 0.325 (1,688)
   * - hold buffers
     - 0.036 (1,966)
     - 0.023 (1,623)
     - 0.073 (1,084)
     - 0.068 (995)
     - 0.036 (3,983)
     - 0.011 (2,379)
   * - port buffers
     - 0.016 (204)
     - 0.016 (204)
     - 0.046 (773)
     - 0.047 (773)
     - 0.046 (219)
     - 0.056 (219)

The top's flops include those on the ring clock (143 free, 175 gated). By unit, the slice's count update
datapath (``u_update``) drew 0.55 mW, its readout 0.17 mW and its sequencer 0.18 mW. The top's density FIFO
drew 0.69 mW and the four readout lanes 0.04 mW each. The flops' activity in the workload (release 1.4, the
same at 1.5, since no register changed its clock):

.. list-table:: Flops loading new data against clock pin pulses, share of cycles
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Unit
     - Flops
     - Gated
     - Load new data
     - Clock pin pulses
   * - slice, count update
     - 1,283
     - 1,280
     - 0.2%
     - 12.4%
   * - slice, readout
     - 654
     - 640
     - 0.2%
     - 6.1%
   * - slice, history
     - 210
     - 208
     - 1.2%
     - 5.1%
   * - slice, sequencer
     - 119
     - 0
     - 1.9%
     - 100%
   * - slice, mask store
     - 76
     - 64
     - 0.3%
     - 26.0%
   * - front-end, mapper
     - 158
     - 0
     - 30.7%
     - 100%
   * - front-end, framing
     - 145
     - 0
     - 21.2%
     - 100%
   * - front-end, readout
     - 304
     - 256
     - 2.3%
     - 35.4%
   * - top, density FIFO
     - 2,097
     - 2,079
     - 0.2%
     - 6.6%
   * - top, ring
     - 314
     - 175
     - 9.7%
     - 44.7%
   * - top, readout lanes
     - 256
     - 256
     - 0.2%
     - 23.3%

The registers are already gated where they hold for most cycles. The free-running ones (the sequencer, the
front-end's mapper and framing) draw 0.18 mW a slice and 0.9 mW in the front-end together, and every flop,
clock tree and logic cell of the block together drew 11.65 mW against the macros' 85.84 mW of clock-pin energy.

The lever
---------

With its enable low a macro neither reads nor writes and its read port holds, so its clock can stop in those
cycles. A slice has five new gates (one for each pair of count macros, the two history macros and the mask)
and the front-end one (the trigger log), each through ``dtg_clock_gate`` with ``scan_en`` on its test enable.
The plan (``doc/plan.rst``, Power recovery) expected 77.5 mW of saving from the workload's enable shares, and
the other levers (register gating, clock tree structure, downsizing, hold buffers) were not taken, because
together they hold under 12 mW and the gates alone give five times the recovery asked for. The plan was
reviewed once (``doc/design_review.rst``, M1 to M12).

Judged before routing with the flow's own timing and the vectorless power of ``make stage-power`` (every data
input toggling 0.1 a cycle), the slice read 19.2 mW after the clock tree against 29.6 mW in release 1.4, and
the front-end 17.1 mW against 19.5 mW (without the specification's macro figures). The vectorless analysis
puts the count pairs' gated clocks at 20 to 26% of the free clock's activity and the mask's at 47%, so it
understates the saving. The flow's setup after the clock tree was +20.8 ps at the slice and +12.9 ps at the
front-end (release 1.4: +28.2 and +22.3 ps), on port paths that pass no new gate (``rst_n`` into the slice's
registers, ``trig_frame`` out of the front-end), and the layouts were routed.

The sign-off activity of the macros' clock pins matches the enables: 2.83e8 toggles a second on each count
macro (12.9% of the clock's 2.2e9), 6.3e7 on each history macro (2.9%) and 2.8e8 on the mask (12.6%). The
slice's macros' Liberty power fell from 21.715 to 3.075 mW, 18.64 mW a slice as the plan expected, and the
front-end's from 3.088 to 0.131 mW.

Timing
------

.. list-table:: Sign-off setup and hold at SS and FF
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, 1.4
     - Setup, 1.5
     - Hold, 1.4
     - Hold, 1.5
   * - slice
     - +48.8 ps
     - +40.6 ps
     - +13.3 ps
     - +8.2 ps
   * - front-end
     - +36.2 ps
     - +32.3 ps
     - +9.0 ps
     - +14.6 ps
   * - top
     - +57.8 ps
     - +79.1 ps
     - +12.5 ps
     - +8.7 ps
   * - reduced top
     - +26.8 ps
     - +25.9 ps
     - +12.7 ps
     - +11.0 ps

The worst setup paths pass no new gate. At the slice it is the ``rdo_req`` input to ``rdo_col_q`` (+40.6 ps,
release 1.4 +48.8 ps on the same path to another bit). At the front-end it is now the mapper's
``sub_diff`` to ``mul_row`` registers (+32.3 ps), where release 1.4's worst was the ``trig_frame`` outputs
(+36.2 ps). At both tops it is ``m_axis_dens_tready`` to the density FIFO's output clock gate, as before. The
margin that the partitions lost comes from the new layouts' clock trees and placement on these paths. The
gates' enables have wide margins on the final layouts (``make gate-enables GRADE=1100``, extracted wires):

::

  dtg_slice gate g_pair_gate\[0\].u_gate.u_cell slow setup 149.8 ps hold 280.5 ps
  dtg_slice gate g_pair_gate\[1\].u_gate.u_cell slow setup 143.1 ps hold 293.1 ps
  dtg_slice gate u_hist0_gate.u_cell slow setup 85.4 ps hold 295.9 ps
  dtg_slice gate u_hist1_gate.u_cell slow setup 104.7 ps hold 315.3 ps
  dtg_slice gate u_mask_gate.u_cell slow setup 309.6 ps hold 284.6 ps
  dtg_frontend gate u_trigger_log.u_ram_gate.u_cell fast setup 495.0 ps hold 91.7 ps

(the worst hold of each gate is at FF, 134.8 to 150.1 ps in the slice). ``make gate-enables-bad`` shows the
script finding no gate before any of release 1.2's seven slice macros.

The reduced top's slew
----------------------

The first sign-off of the reduced top failed one check::

  FAIL  electrical   11 of 13 items passed, 117 s
        fail slew/func/SS: 44 pins over; worst u_cmd_port.status_counters[8]$_DFF_P_/SE 0.3635 ns (at most 0.32)

The 44 pins are the scan enables of the command port's status counters and the ring's hold registers, on one
net driven by ``rebuffer1790``, a BUFx2 that placement had put in the base top's scan enable tree. The reduced
top starts from the base top's placement, the outline change keeps that tree, and in release 1.4 the same
buffer happened to be a BUFx8. The repair before detailed routing saw the net under its limit on the routed
estimate, and only the extracted wires put it over. The tops of the grade now repair with a slew margin of 20%
on that estimate (``SLEW_MARGIN``, set with the grade's other top settings), and both tops were laid out again
from global routing. With the changed script, release 1.2's four levels rebuilt from global routing with all
59 DEF, netlist, SPEF, SDC, LEF, Liberty and patch files unchanged. The grade has no stage that repairs a routed
database, so the fix went into the repair before detailed routing, and both tops were signed off again.

Function
--------

Every level passed the sign-off command's bench, coverage, gate-level and mutant checks at 909 ps. Coverage is
as in release 1.4 (slice lines and branches 100%, front-end 100% and 99.37%, tops 100% and 99.38%). The tops'
mutants are 28 of 30 and 20 of 20 with the same survivors as release 1.4 (5 and 27), and the front-end's 29 of
30 and 19 of 20 (survivors 28 and 101, as before). The slice's are 28 of 30 and 19 of 20, one fewer than
release 1.4's 29 of 30. Its survivors are 16 (``readout_read[0]`` stuck at 1 in pair 0's enable), which also
survived in release 1.4, 23 (the test enable of pair 0's gate stuck at 1, new with the gate) and control 102
(``u_readout.read[1]`` stuck at 1, as before). The first two only clock or enable a memory in cycles in which
nothing uses it, so they change power and no port. The locked testbench cannot see them, and the draw is the
command's, so the count stays one below release 1.4.

The better test is ``make memory-clock-check GRADE=1100``: a monitor bound into the grade's testbench requires
each macro's clock to pulse in exactly the cycles in which a unit asked for an access of that macro (taken
from the units' own request outputs, not from the gate's enable), in all twelve runs. It passes on the grade
and ``make memory-clock-check-mutants`` shows it catching survivors 16, 23 and 102 in every run, while the
testbench passes them.

Equivalence of the changed slice with release 1.4's grade RTL cannot be shown by the project's equivalence
flow: the macros are black boxes, and eqcheck reports the two as different at the macros' clock pins ("Found
difference for PO: u_hist0.u_macro.clk", NOT-EQUIVALENT), as it must. ``make memory-gate-proof`` covers that
step instead: for each of the four macro models, a copy clocked through ``dtg_clock_gate`` with its chip enable
keeps the same array and read port as a copy on the free clock at every step, under any scan enable, proved by
k-induction. ``make memory-gate-proof-bad`` shows three broken enables failing it. The sign-off command's own
equivalence check proved every new netlist equal to the grade's RTL, gates included.

The chip's view
---------------

Both outlines keep release 1.2's pins (``make compare-pins-release GRADE=1100``, all 223), every port buffer
stands within 2.38 um (base) and 1.84 um (reduced) of its pin, all 16 scan chains of both outlines shift,
the spares stay at 666 with none used, a third of M7 stays free, and every own check passed on both outlines.

.. list-table:: The 1.1 GHz grade against release 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - power at the workload, base and reduced top
     - 145.8 and 145.8 mW
     - 67.93 and 67.75 mW
   * - slice, front-end power
     - 34.25, 6.46 mW
     - 15.50, 3.51 mW
   * - leakage, block
     - 3.77 mW
     - 3.79 mW
   * - flat timing func, base: setup, hold
     - +16.0, +11.7 ps
     - +24.8, +9.4 ps
   * - flat timing func, reduced: setup, hold
     - +26.0, +12.5 ps
     - +24.8, +7.5 ps
   * - flat timing shift, base and reduced: setup
     - +715.6, +713.2 ps
     - +726.4, +731.8 ps
   * - IR drop, top VDD and VSS (base)
     - 1.24%, 1.14%
     - 1.12%, 0.96%
   * - IR drop, top VDD and VSS (reduced)
     - 1.22%, 1.11%
     - 0.57%, 0.51%
   * - IR drop, slice VDD and VSS
     - 0.34%, 0.58%
     - 0.21%, 0.53%
   * - IR drop, front-end VDD and VSS
     - 0.45%, 0.42%
     - 0.45%, 0.52%
   * - IR drop, worst sum of top and partition
     - 1.73%
     - 1.57%
   * - SLVT share, slice, front-end, top
     - 0.3%, 9.7%, 2.4% (reduced 3.9%)
     - 2.1%, 11.3%, 1.6% (reduced 3.2%)
   * - placed function cells, base and reduced
     - 66,744 and 66,376
     - 63,120 and 64,419
   * - clock gates, slice and front-end
     - 12 and 8
     - 17 and 9
   * - coverage, tops: lines, branches
     - 100%, 99.38%
     - 100%, 99.38%
   * - mutants, slice, front-end, tops
     - 29/30 and 19/20, 29/30 and 19/20, 28/30 and 20/20
     - 28/30 and 19/20, 29/30 and 19/20, 28/30 and 20/20

What was not run or is weak
---------------------------

- The saving rests on the macros' typical-only Liberty, which charges every clock edge in full whatever the
  enable. A compiled SRAM that draws less while deselected would gain less from the gates.
- The slice's mutant count is one below release 1.4's, for the cause above.
- The monitor trusts the history and mask units' internal request terms, which are the same terms that those
  units OR into their enables, so for those macros it checks only the final OR, the wiring and the gates. It
  does not check scan shift, the cycles before the first reset, or the gates on registers.
- The proof treats the models' unknown values as one fixed value in both copies, and covers the behavioural
  models, not a real SRAM. Gate timing is left to sign-off.
- The top's clock tree came out with 314 cells against 554 and 2,379 hold buffers against 3,983, with the
  same latency range. The cause was not studied.
- No gate's fault coverage is measured, because the project has no test-pattern generation.
- Timing repair took more SLVT cells than in release 1.4 (slice 2.1% against 0.3%, front-end 11.3% against
  9.7%), within the 32% limit. Which paths took them was not read.
- The reduced top's IR drop (0.57% VDD) is half the base top's (1.12%, at a clock buffer of the top near the
  front-end). The base top's worst point moved from slice 2 to that buffer, and the difference between the
  outlines was not studied.
- Before the slew margin the base top read 67.98 mW, +80.1 ps and +7.8 ps at sign-off. Those runs are
  superseded by the figures above.
