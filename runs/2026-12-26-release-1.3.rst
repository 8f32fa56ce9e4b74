Release 1.3: the 1.1 GHz grade beside release 1.2
=================================================

Release 1.3 holds two speed grades of the block. The 1.0 GHz grade is release 1.2, rebuilt as it is. The 1.1 GHz
grade is a full-layer implementation of release 1.2's function, trigger rearm included, at a 909 ps core clock,
in both outlines, with the same die, top-level pins and supply bumps (doc/plan.rst, 1.1 GHz grade). Its RTL is
release 1.2's: ``grade/1100`` holds no change, because every level closed by synthesis, placement and sizing.

The grade is built with ``GRADE=1100`` under ``build/grade_1100``. Its constraints set the period and read the
1.0 GHz grade's, in which the period, the partition port delays, the top's functional scan port delays and the
bounds on the reset pins and the clock crossings are derived from it. The 1.0 GHz grade's constraints now read
the period from a variable with a default of 1000 ps, and its four layouts, views, the derived patch and the
changed front-end rebuilt with byte-identical DEF, netlists, parasitics, constraints and views (the GDS files
differ only in the time stamps of their records).

``make -j2 THREADS=4 signoff`` ran in a fresh clone of commit 69146e8, with the locked limits beside it, in 121
minutes. For the 1.0 GHz grade it rebuilt release 1.1's layouts, derived the late change's patch again (equal
to the committed one), applied it, and gave SIGNOFF PASS at dtg_slice, dtg_frontend_eco, dtg_top_eco and
dtg_top_reduced_eco with every own check, the pin comparison and the hand-off passing, as in release 1.2. Every
layout file of that grade (DEF, netlist, SPEF, SDC, abstract and timing views of every level, the derived patch
and the changed front-end) is byte-identical to the main build's before this release's changes. For the 1.1 GHz
grade it built every level and both outlines, byte-identical to the main build on which ``runs/signoff.csv``
was written with ``--record``, ran the sign-off command on its four configurations, compared both outlines'
pins with release 1.2's, and ran every own check on both outlines, the pin comparison and the hand-off. Every
step passed except the sign-off of the grade's four configurations, which ended OPEN on the items that stand in
``tb/pending``, so the run ended with ``signoff: failed`` listing those four.

First layout and closure
------------------------

The grade was first laid out with release 1.2's flow and settings at 909 ps. Timing repair runs after the clock
tree, so the placed figures are before repair. Flow's timing at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Clock tree
     - Global route
     - Final
     - Worst path at the final stage
   * - dtg_slice
     - +36.8
     - +28.2
     - +32.0
     - +32.6
     - ``rdo_req`` to ``rdo_col_q[3]`` (port path)
   * - dtg_frontend
     - -36.7
     - +22.3
     - +13.6
     - +17.3
     - ``u_trigger.trig_frame[44]`` to its port
   * - dtg_top
     - -40.5
     - -46.4
     - -28.9
     - -4.0
     - ``scan_in[5]`` to ``u_slice1/scan_in[2]``
   * - dtg_top_reduced
     - +25.8
     - -17.3
     - -34.7
     - -0.7
     - ``m_axis_dens_tready`` to ``u_dens_fifo.u_output_gate.u_cell/ENA``

The front-end's placed figure is the reset port's path into the synchronous resets before repair. The mapper,
which limited flat timing at 1.0 GHz, closed at +38.0 ps in sign-off, with the front-end's SLVT share up from
4.7% to 9.7%.

Base top: functional-mode scan inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by clk)
   Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
                         465.67  465.67   clock network delay (propagated)
                         500.00  965.67 v input external delay
        1    8.71   19.47   26.48 1005.02 v rebuffer1309/Y (BUFx6f_ASAP7_75t_SL)
        1    9.37   14.65   25.81 1030.82 v load_slew1729/Y (BUFx12f_ASAP7_75t_SL)
        1    9.66   14.61   24.99 1055.81 v rebuffer1312/Y (BUFx12f_ASAP7_75t_SL)
                  18.81    4.25 1060.07 v u_slice1/scan_in[2] (dtg_slice)
                         36.70 1056.07   library setup time
                                 -3.99   slack (VIOLATED)

The top's scan ports carry no data in the functional mode and had the density budget, 500 ps. At 909 ps that
leaves 379 ps for the top's wires from the south pins to the north-east slice and the slice's own path from its
pin to the chain's first flop, which holds about 100 ps of hold buffers that shift mode needs (the slice's own
report: port buffer 46.9 ps, then ``hold3193``, ``hold4003`` and ``hold4078``). The top's wire already ran
through three SLVT buffers of drive 6 and 12. The scan ports now keep the inside share of 500 ps that they have
at 1.0 GHz, which is 409 ps of outside delay at 909 ps (``constraints/dtg_top_func.sdc``, ``[[timing.port]]``
of ``signoff/dtg_top_1100.toml``). The 1.0 GHz grade keeps its 500 ps. After the change the base top's worst
path in the flow is ``m_axis_dens_tready`` to the density FIFO's output clock gate at +58.4 ps, and sign-off
gave +64.2 ps.

Reduced top: a port buffer far from its pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: m_axis_dens_tready (input port clocked by clk)
   Endpoint: u_dens_fifo.u_output_gate.u_cell (ICGx5_ASAP7_75t_L)
                         403.50  403.50   clock network delay (propagated)
                         500.00  903.50 ^ input external delay
        1    7.69   19.08   19.90  928.29 ^ rebuffer2894/Y (BUFx6f_ASAP7_75t_SL)
        1    7.72   13.64   21.83  950.12 ^ rebuffer3123/Y (BUFx12f_ASAP7_75t_SL)
        2    1.78   19.11   34.27  984.39 ^ input1502/Y (BUFx2_ASAP7_75t_R)
   ...
                         221.25 1130.25   clock network delay (propagated)
                        -52.18 1048.07   library setup time
                                 -0.67   slack (VIOLATED)

``input1502``, the port buffer of ``m_axis_dens_tready``, stood 97 um west of its pin, behind two repair
buffers. The outline change places the top's cells again from the base top's placed database, and global
placement carried the port buffers toward their logic: 64 of the 141 port buffers that sit on a port net in
release 1.2's reduced top are more than 20 um from their pins. The same path met with +58.4 ps in the base top,
where the buffer is 1 um from its pin. The outline change of the grade now puts every port buffer back at its
pin before legalization (``place_port_buffers_at_pins`` in ``flow/lib/port_buffers.tcl``, set by
``PORT_BUFFERS_AT_PINS=1``, which only the grade sets, so that release 1.2's reduced top stays as built). A first
version took a supply pin for the port and made the path -100.6 ps; the fixed one leaves 14 of 212 port buffers
more than 20 um from their pins (at most 38 um, in the crowded east channel). ``input1502`` itself stayed
97 um from its pin, and the path met with +9.5 ps in the flow, mostly from a later clock at the clock gate
(233 ps against 221 ps). A session with the outline change's script and a print of ``input1502`` around each
step (a scratch copy, run by hand, not committed) showed why: after the outline change's timing-driven global
placement the port drives a chain of two placement buffers into ``input1502``. ``fix_port_buffers`` removes
only the placement buffers that are on a port's net when it starts, so the second one (``rebuffer2894``) stays
on the port's net, the port gets no new buffer, and ``place_port_buffers_at_pins`` finds no port buffer on that
net and passes it over, as it passes over the clock ports. ``input1502`` never moves (209.9, 103.6 um before
and 210.9, 106.9 um after legalization). Removing placement buffers until none is left on a port's net would
mend it, but ``fix_port_buffers`` serves every level of both grades, so the change would also rebuild release
1.2's layouts, and it was not made.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_frontend_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtg_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dtg_top_reduced_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN dtg_slice_1100 (not signed off): 27 passed; open: coverage; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN dtg_frontend_1100 (not signed off): 27 passed; open: coverage; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN dtg_top_1100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN dtg_top_reduced_1100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults

At the grade's levels the timing, electrical, clocks, crossings, equivalence, layout, DRC, LVS, power, IR drop,
goals and record checks passed. The slice's and the front-end's bench (14 items), gate-level runs (22) and
mutants passed; their coverage is open. The tops' bench and gate-level runs passed every item but frame_carry,
and their levels checks are open because they take the partitions' OPEN runs. The reduced top's frozen check
held logic, ports and pin order against the grade's base top.

.. code-block:: text

   setup/func/SS 0.048802 ns (at least 0), rdo_req to rdo_col_q[4]$_DFFE_PP_/D                       (dtg_slice_1100)
   output_setup/func/SS 0.036171 ns (at least 0), u_trigger.trig_frame[44]$_SDFF_PP0_/QN to trig_frame[44] (dtg_frontend_1100)
   setup/func/SS 0.038037 ns (at least 0), u_mapper.sub_diff[3][2]$_DFF_P_/QN to u_mapper.mul_over[3]$_DFF_P_/D
   port_skew/func/SS/clk 0.021498 ns (at most 0.04545), trig_frame[28]$_DFF_P_/CLK at 0.3892, mean 0.4107 (dtg_top_1100)
   figures: ... power_mw=141.6 period_ns=0.909 setup_slack_ns=0.06422 hold_slack_ns=0.012305 ... (dtg_top_1100)
   figures: ... power_mw=141.63 period_ns=0.909 setup_slack_ns=0.006461 hold_slack_ns=0.011982 ... (dtg_top_reduced_1100)

Bench items at 909 ps
~~~~~~~~~~~~~~~~~~~~~

The locked testbench passes its twelve runs on the grade's RTL at ``+period_ns=0.909`` in the slice's and the
front-end's configurations and in their gate-level runs, but two of its items fail at the grade, and each stands
in ``tb/pending`` with its cause:

- ``frame_carry`` stops the ring clock for (frames - 3000)/10 ring periods, which the testbench sizes at ten core
  cycles each. At 909 ps a 10 ns ring period is eleven core cycles, so the pause alone lasts about 2.30 million
  core cycles, and the run's watchdog stops it at 2.2 million ("ERROR watchdog: the run did not finish within
  2200000 cycles"). This fails the run at the tops' bench and gate-level checks, and the mutant check, which
  needs every run to pass with no mutant on, draws no mutant at the tops. The grade's RTL is release 1.2's,
  whose top mutants were 28 of 30 and 20 of 20 at 1.0 GHz, and the frame number proof (``make eco-formal``)
  covers the RTL for every period.
- The duration run stops in the coverage build only, at cycle 149899, on the testbench's own stimulus check ("a
  guarded spectrum end fell in a strict stream"). The same run at the same seed passes in the plain build, whose
  RESULT line differs from the coverage build's by one command held for a TLAST. The testbench's core clock,
  whose half period is rounded to its 1 ps precision, runs at 910 ps (the bench's own clock line, ``SIGNOFF
  clock clk 0.910000``), while the testbench predicts the ring's arrivals in core cycles from
  ``+period_ns=0.909``. Both builds of the slice's configuration, run by hand, pass the duration run at
  ``+period_ns`` 0.91, 0.905, 0.9, 0.8 and 1.0 and differ only at 0.909, so the fault lies in the testbench's
  prediction at a period that its clock cannot run, and the two builds only decide which way a cycle on the
  edge falls. Coverage therefore has no figure at the grade.

Own checks
----------

.. code-block:: text

   compare-pins-release: dtg_top against release 1.2
   compare_pins: west   66 pins at the same place, layer and shape
   compare_pins: south  41 pins at the same place, layer and shape
   compare_pins: east   67 pins at the same place, layer and shape
   compare_pins: north  49 pins on the north edge, 0.000 um lower, moved 0.000 um along it at most
   compare_pins: PASS
   scan check: all 16 chains shift
   xcheck: no control output unknown after the resets
   flat timing func slow: setup wns 9.53 ps tns 0.00 ps, hold wns 17.39 ps tns 0.00 ps, pass
   flat timing func fast: setup wns 196.11 ps tns 0.00 ps, hold wns 8.16 ps tns 0.00 ps, pass
   flat timing shift slow: setup wns 708.87 ps tns 0.00 ps, hold wns 17.39 ps tns 0.00 ps, pass
   pass  ir_drop            dtg_top       VDD 1.967%, at most 2.0%
   bump-sources: the feed points in signoff/dtg_top_1100.toml match the final layout
   block placed cells 65905
   block spare cells used 0 left 666
   model check: pass, every model of dtg_slice dtg_frontend dtg_top (base outline) within 2 ps optimistic and 10 ps pessimistic at SS FF
   handoff: the views of both outlines and of both partitions are in build/grade_1100/handoff

The reduced outline's pins equal release 1.2's reduced top the same way, and its checks gave the same lines
with flat timing's functional setup +15.88 ps and hold +12.62 ps, 65,503 placed cells and the model check
passing. Both outlines passed all 20 target lines. The four models of each outline were within +0.63 and
-0.82 ps of their layouts. Flat timing's worst functional setup path at the base outline runs from
``u_dens_fifo.out_data[37]`` to ``m_axis_dens_tdata[37]`` (+9.53 ps), the density output's 500 ps budget,
which leaves the top 379 ps at 909 ps. ``make compare-pins-release-bad GRADE=1100`` fails a copy of the grade's
base top with one west pin moved a track, and ``make ir-estimate GRADE=1100`` stops with the missing report's
name when a grade's partition report is absent; neither is part of ``make signoff``. The grade's CI checks
passed in trials of ``.ci/run`` with an empty HOME in fresh clones of 69146e8 (23.9 minutes with the release
run beside it) and of a680179 (20.7 minutes on an otherwise idle machine).

Before and after
----------------

Figures of release 1.2 (run release-1.2) and of the 1.1 GHz grade. Setup at SS, hold the worse of SS and FF,
sign-off's figures unless the row says otherwise. Power is sign-off's at TT from the top testbench's workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, base
     - Release 1.2, reduced
     - 1.1 GHz, base
     - 1.1 GHz, reduced
   * - setup, slice / front-end / top (ps)
     - +51.9 / +23.0 / +138.7
     - top +115.5
     - +48.8 / +36.2 / +64.2
     - top +6.5
   * - hold, slice / front-end / top (ps)
     - +5.3 / +10.1 / +10.8
     - top +9.0
     - +13.3 / +9.0 / +12.3
     - top +12.0
   * - flat timing, func setup / hold (ps)
     - +20.7 / +11.3
     - +20.7 / +9.4
     - +9.5 / +8.2
     - +15.9 / +12.6
   * - placed function cells, block
     - 64,794
     - 64,332
     - 65,905
     - 65,503
   * - SLVT share, slice / front-end / top
     - 0.3% / 4.7% / 2.1%
     - top 2.2%
     - 0.3% / 9.7% / 2.1%
     - top 4.8%
   * - power, slice / front-end / block (mW)
     - 31.21 / 5.87 / 132.8
     - block 132.6
     - 33.25 / 6.35 / 141.6
     - block 141.6
   * - leakage, slice / front-end / block (mW)
     - 0.905 / 0.136 / 3.76
     - -
     - 0.905 / 0.142 / 3.77
     - -
   * - IR drop at the top, VDD / VSS
     - 1.85% / 1.73%
     - 1.66% / 1.39%
     - 1.97% / 1.85%
     - 1.77% / 1.48%
   * - IR drop estimate, memories at 1.1 GHz, VDD / VSS
     - -
     - -
     - 1.93% / 2.19%
     - 1.93% / 1.54%
   * - IR drop, slice / front-end, worst rail
     - 0.44% / 0.41%
     - same partitions
     - 0.58% / 0.45%
     - same partitions
   * - spare cells left in the block
     - 664 of 666
     - 664 of 666
     - 666 of 666
     - 666 of 666
   * - port skew at SS, clk (ps)
     - 17.0
     - 12.2
     - 21.5 (at most 45.5)
     - 11.9

The block's leakage is four slices, the front-end and the top's own cells. The memories' part of sign-off's
power comes from their Liberty views and rises with the clock (slice 29.6 to 31.5 mW), while the IR limits keep
the specification's 1.0 GHz figures. The IR estimate is the router's own analysis with the partitions'
sign-off power plus 10% of the memories' specification power. On release 1.2's tops it read 1.76% and 1.99%
(base, VDD and VSS) and 1.76% and 1.41% (reduced), against sign-off's 1.85%, 1.73%, 1.66% and 1.39%.

What failed or went unchecked
-----------------------------

- No configuration of the grade reaches SIGNOFF PASS. The partitions end OPEN on the coverage run and the tops
  OPEN on the frame_carry and coverage items above and on their levels check, which takes the partitions' OPEN.
  Every other check of the four configurations passed.
- The mutant check drew no mutant at the grade's tops, and coverage has no figure at any level of the grade.
- The top's IR drop is 1.97% of its 2.0% share at the base outline. With the memories' power scaled to 1.1 GHz
  the router's own analysis estimates 2.19% on VSS (its VSS figure reads 0.26 points above sign-off on release
  1.2), so the share has no margin for the memories' real power at 1.1 GHz.
- Flat timing's functional setup margin at the base outline is +9.5 ps, on the density output registers to
  ``m_axis_dens_tdata``, against +20.7 ps at 1.0 GHz.
- The reduced top's worst path meets by +6.5 ps at sign-off, and its port buffer on ``m_axis_dens_tready``
  still stands 97 um from its pin, behind a placement buffer that ``fix_port_buffers`` leaves on the port's net
  (see Reduced top above); the mend was not made.
- The simulated core clock is 910 ps, because the testbench's half period is rounded to its 1 ps precision.
