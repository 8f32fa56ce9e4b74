Timing models against the layouts
=================================

The top is signed off on the partitions' Liberty views, and chip integration gets the top's own views from
the hand-off. Flat timing (``make flat-timing``) reads every level's final netlist and parasitics instead. On
the release 1.0 build, flat timing read less hold margin than sign-off: +8.9 ps against +12.7 ps on the
reduced outline, and +12.9 ps against +14.3 ps on the base outline, both at FF. This run found the cause and
added a check of every model against its layout (``make model-check``, commit fd4d713). Both ran on a copy of
the release 1.0 build and then on the layouts with port buffers at every level (commit bf05ed2).

Flat timing against sign-off
----------------------------

The reduced outline's flat minimum is the spectrum input ``s_axis_spec_tdata[11]`` into its port register.
Sign-off's worst hold is on the ring (``u_ring.shift[125]`` to ``u_ring.command_opcode[2]``, +12.7 ps), which
the flat netlists and parasitics give as +12.9 ps when FF is timed alone. Sign-off gives the spectrum path +15.8 ps
(``slack min hold ... spec_data[11]$_DFF_P_/D s_axis_spec_tdata[11]`` in its facts at FF). The path was timed
again on sign-off's layout and parasitics with the same SDC to show its lines. Both reports, at FF:

.. code-block:: text

   flat timing (flat_timing_reduced/hold_func_fast.txt)
    185.97  185.97   clock network delay (propagated)
      0.00  185.97 v input external delay
      0.72  186.69 v s_axis_spec_tdata[11] (in)
     16.10  202.79 v input3013/Y (BUFx2_ASAP7_75t_R)
     16.81  219.60 v load_slew5050/Y (BUFx6f_ASAP7_75t_R)
      7.79  227.39 v spec_data[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    210.86  210.86   clock network delay (propagated)
     -0.39  218.47   library hold time
              8.92   slack (MET)

   sign-off's layout and parasitics
    190.70  190.70   clock network delay (propagated)
      0.00  190.70 v input external delay
      0.73  191.43 v s_axis_spec_tdata[11] (in)
     16.60  208.02 v input3013/Y (BUFx2_ASAP7_75t_R)
     17.60  225.62 v load_slew5050/Y (BUFx6f_ASAP7_75t_R)
      8.28  233.90 v spec_data[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    210.56  210.56   clock network delay (propagated)
     -0.46  218.10   library hold time
             15.80   slack (MET)

The path lies in the top's own cells, and the partitions' views take no part in it. The difference is in the
first line, the clock arrival that the input delay counts from. The SDC counts port budgets from the register
nearest the mean clock arrival (``at_mean_arrival``). Sign-off reads the partitions as macros, so the mean
covers the top's registers alone, and it named ``u_dens_fifo.storage[14].entry.word[62]$_DFF_P_/CLK``. Flat
timing sees the partitions' registers as well, whose mean is earlier, and both corners are loaded in its
session, where the register nearest the mean at both is taken. Timed with the flow's parasitics in sessions of
one corner each, the split is:

.. list-table::
   :header-rows: 1

   * - Step
     - Reference arrival (ps)
     - Hold slack (ps)
   * - Flat timing, both corners in one session
     - 185.97
     - +8.92
   * - Flat, FF alone (``u_slice1/u_sequencer.spectrum_threshold[3]``)
     - 186.86
     - +9.81
   * - Partitions' views, FF alone (``u_dens_fifo.storage[26].entry.word[0]``)
     - 191.11
     - +14.06
   * - Sign-off's layout and its own extraction
     - 190.70
     - +15.80

The reference accounts for 4.7 ps and sign-off's extraction for 2.2 ps (1.8 ps on the data path, 0.3 ps on the
capture clock and 0.1 ps of library hold time). The base outline is alike. Its flat minimum (+12.9 ps) is
inside a slice (``u_slice1/code_q[2]`` to ``u_hist0.u_macro/wd_in[98]``), which the slice's own sign-off reads
as +12.2 ps. Its spectrum path ``s_axis_spec_tdata[42]`` gives +13.15 ps flat (reference at 190.91 ps) and
+17.49 ps in sign-off (reference at 194.75 ps).

No model is optimistic here. The hold margin against the clock at the clock port is the same on the models as
on the netlists (next section), and the two runs differ only in the register that the port budget counts from.
No model writer was changed. Flat timing would read sign-off's port budgets if it counted them from the top's
own registers, which is a change to ``scripts/flat_timing.tcl`` and was not made in this run.

Method
------

``scripts/model_check.tcl`` times one level at one corner in a session of its own, either on its Liberty model
or on its final netlist with its extracted parasitics. A partition's model is its view
(``build/LEVEL/views/LEVEL_slow.lib`` or ``_fast.lib``). The top's model is the hand-off's
(``build/handoff/OUTLINE/dtg_top_slow.lib`` or ``_fast.lib``), and its netlist run reads every level's final
netlist and parasitics as flat timing does. The model is placed in a wrapper whose ports are those of the final
netlist. Both runs read the level's functional SDC with these changes:

* Port budgets count from the clock edge at the clock port, because the register at the mean arrival exists in
  the netlist only.
* Data inputs are driven by the SDC's ``BUFx2_ASAP7_75t_R``, so that the model's pin capacitance and slew tables
  are exercised. Clock ports get a 20 ps transition and no driving cell, so that the edge reaches the clock pin
  at time zero in both runs.
* A ``set_max_delay -ignore_clock_latency`` on ports (the top's ``rst_n`` and ``ring_rst_n``) is left out, and
  those ports are compared as plain recovery checks. A model's recovery arc holds the block's clock tree, which
  such a bound cannot take out. With the bound kept, the base top's model read 318 ps (``rst_n``) and 130 ps
  (``ring_rst_n``) more setup slack at SS than the netlist, near the top's mean clock arrivals at SS in
  sign-off (383 ps on ``clk`` and 151 ps on ``ring_clk``).

Each port gets one line. An input gets its worst setup and hold slack over every path from it, and an output
its latest and earliest arrival. ``scripts/model_compare.tcl`` compares them. A figure's optimism is the extra
margin that the model gives: model less netlist for input setup and hold slack, netlist less model for the
latest output arrival, and model less netlist for the earliest. A negative optimism is pessimism. A model
passes when every figure is at most 2 ps optimistic and at most 10 ps pessimistic. The comparison fails on a
missing or truncated report, an unparsed line, a port that only one report has, a figure that only one run
timed, or a level with no figure at all. Each of these was tried by hand on edited copies of the reports.

Results
-------

All figures are in ps. A port with no timed path in either run (``scan_en`` and ``test_mode`` under case
analysis, the top's reset hold checks, which the SDC removes, and 32 constant ``cfg_sts`` bits of the
front-end) is counted apart: 4 figures in the slice, 68 in the front-end and 6 at the top.

.. list-table::
   :header-rows: 1

   * - Build
     - Level
     - Corner
     - Figures
     - Most optimistic
     - Most pessimistic
     - Result
   * - release 1.0
     - dtg_slice
     - SS
     - 408
     - +5.98 (hold ``col_code[2]``)
     - -4.72 (setup ``col_code[2]``)
     - FAIL, 9 ports
   * - release 1.0
     - dtg_slice
     - FF
     - 408
     - +5.93 (hold ``col_code[11]``)
     - -5.47 (setup ``col_code[2]``)
     - FAIL, 12 ports
   * - release 1.0
     - dtg_frontend
     - SS / FF
     - 1546
     - +0.12 / +0.07
     - -0.27 / -0.22
     - pass
   * - release 1.0
     - dtg_top, base
     - SS / FF
     - 436
     - +1.35 / +1.40
     - -1.42 / -1.40
     - pass
   * - release 1.0
     - dtg_top, reduced
     - SS / FF
     - 436
     - +0.60 / +0.60
     - -0.69 / -0.58
     - pass
   * - bf05ed2
     - dtg_slice
     - SS / FF
     - 408
     - +0.27 / +0.26
     - -0.52 / -0.26
     - pass
   * - bf05ed2
     - dtg_frontend
     - SS / FF
     - 1546
     - +0.12 / +0.07
     - -0.46 / -0.22
     - pass
   * - bf05ed2
     - dtg_top, base
     - SS / FF
     - 436
     - +0.59 / +0.76
     - -0.68 / -0.66
     - pass
   * - bf05ed2
     - dtg_top, reduced
     - SS / FF
     - 436
     - +1.07 / +1.20
     - -1.27 / -1.26
     - pass

The release 1.0 slice failed at the twelve ``col_code`` inputs with the largest pin capacitance (8.05 to
17.15 fF, where the next is 7.56 fF), most of it a wire from the pin across the macros to the first cell. The view
lumps that wire into the pin capacitance, so the driver's delay is taken into the whole capacitance, and the
view's hold arc also holds the wire's delay. The data then reaches the register later on the model than on the
netlist, which reads as extra hold margin. The port's line at SS, then the driver into the lumped 15.27 fF on
the model and into the extracted wire on the netlist:

.. code-block:: text

   model check dtg_slice SS: port col_code[2] hold 5.98 ps optimistic (model -142.84, netlist -148.82 ps)

   model      38.76   38.76 v col_code[2] (in)
   netlist    30.89   30.89 v col_code[2] (in)
              14.71   45.60 v rebuffer334/A (BUFx3_ASAP7_75t_L)

Writing the view with the driving cell on the data inputs gave the same file byte for byte, so the writer has
no setting that moves this. At the reduced top, driven by the top's own registers and buffers, four of these
pins (``u_slice0/col_code[0]``, ``[2]``, ``[11]`` and ``[19]``) read 1.8 to 3.4 ps more hold on the views than
flat at FF, on paths with more than 80 ps of hold slack. The port buffers of commit bf05ed2 take every
``col_code`` pin to 2.8 fF or less, and the slice's view then passes within 0.3 ps. The top's hand-off views
of that build were written by the check's own dependency on the hand-off targets.

Failing case
------------

``make model-check-bad`` copies the slice's fast view with the clock-to-output arc of ``rdo_data[5]`` 20 ps
shorter in every ``cell_rise`` and ``cell_fall`` table (``tests/cases/models/shorten_arc.tcl``), times it
against the netlist and requires the comparison to fail at that port:

.. code-block:: text

   model check dtg_slice FF: port rdo_data[5] max 20.79 ps optimistic (model 208.22, netlist 229.01 ps)
   model check dtg_slice FF: port rdo_data[5] min 19.09 ps pessimistic (model 176.68, netlist 195.77 ps)
   model check dtg_slice FF: 207 ports, 408 figures compared, 4 untimed on both, ... FAIL with 2 faults

It failed the same way on the release 1.0 view, where the ``col_code`` faults stood beside it.

Not checked
-----------

* The typical views and the shift mode were not compared.
* The check uses the flow's parasitics, not sign-off's own extraction, which moved the spectrum path by 2.2 ps.
* Inputs were driven by ``BUFx2_ASAP7_75t_R`` alone, clocks by a 20 ps transition alone, and outputs loaded by
  the SDC's 5 fF alone. Other drivers and loads reach other entries of the models' tables.
* Paths inside a partition are not in its model and are not compared. Flat timing and each partition's own
  sign-off cover them.
* The top's reset ports were compared as recovery checks, not under the SDC's bound that ignores clock latency.
* Minimum pulse width, clock gating and the models' slew and capacitance limits were not compared.
* The release 1.0 slice's optimism at ``col_code`` was measured, not removed, in that build. The top's
  sign-off on those views was not run again.
