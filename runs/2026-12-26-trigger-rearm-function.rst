Trigger rearm, function part
============================

Release 1.2 lets a trigger clear the front-end's duration count, so a run of over spectra fires at its
DURATION-th spectrum and again at every further DURATION-th spectrum of the run. The frozen RTL, model,
testbench, proof and flow are unchanged. The change is three patches in ``eco/``, which ``make eco-source``
(mk/eco_source.mk) applies in name order to a copy in ``build/eco/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - 01-trigger-rtl.patch
     - ``dtg_fe_trigger``: a trigger clears ``run_count``, ahead of the update by the next spectrum
   * - 02-trigger-model.patch
     - the model sets its count to 0 when a spectrum triggers
   * - 03-trigger-bench.patch
     - the testbench checks the new rule in four of its twelve runs and expects the new trigger counts

The copy is made in a stage folder on every call and synchronized into ``build/eco/src`` by content, so an
unchanged file keeps its time. The copy's design.json, designs/dtg_frontend.json and designs/dtg_slice.json
name only files of the copy, the spec, the Makefile and the constraints included, and the make rule fails if
one still names a file of the checkout. Patches must apply exactly. A copy of 01 with its hunk moved by two
lines stopped the rule ("does not apply exactly", after patch reported the offset), and a copy whose first
context line differed, which patch applies with fuzz 1 by default, was rejected (``-F0``).

New cases
---------

Each case counts the triggers at the pins and their places in its spectra, and the model checks the time
(at most 19 cycles after the TLAST) and ``trig_frame`` of every pulse. In the duration run a spectrum is made
over or not by two masked cells, each hit once per spectrum. At THRESHOLD 3 and DEPTH 4 a cell is over only
after four hits in a row, so a run of over spectra takes the cell that the previous run did not, hit from three
spectra before it. The bench refuses a case that would leave one cell without a gap between two runs. In the
table o is an over spectrum, - a spectrum that is not over and | a DURATION write with the input stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Spectra
     - DURATION
     - Triggers at
   * - duration
     - seven over spectra at DURATION 3, then LOG_READ of the two newest entries
     - ooooooo
     - 3
     - 3, 6
   * - duration
     - a run broken just after a trigger
     - oooooo-ooo
     - 3
     - 3, 6, 10
   * - duration
     - DURATION 1
     - oooo-oo
     - 1
     - 1, 2, 3, 4, 6, 7
   * - duration
     - DURATION changed between triggers of one run
     - oo|ooo|oo|oooo
     - 2, 3, 1, 4
     - 2, 5, 6, 7, 11
   * - duration
     - DURATION 0, then a DURATION below the count
     - oooo|ooo-oo
     - 0, 2
     - 10
   * - duration_hold
     - DURATION 0 takes the count to 255, then DURATION 255 finds it held
     - 255 over, then 1
     - 0, 255
     - none
   * - duration_hold
     - a framing error starts a new accumulation after the held count
     - 1 over
     - 1
     - 1
   * - duration_hold
     - DURATION 255 over 510 spectra, then LOG_READ of the two newest entries
     - 510 over
     - 255
     - 255, 510
   * - ring
     - the two spectra after the first configuration (was: one trigger)
     - oo
     - 1
     - 1, 2
   * - frame_carry
     - the spectra at frames 0x1fffff and 0x200000 (was: a DURATION 2 write inside the first)
     - oo
     - 1
     - 1, 2

duration_hold replaces its 258 spectra at DURATION 255, which fired once. frame_carry keeps its 2,097,149
one-beat frames. At DURATION 1 both spectra across the carry now fire without the write, so the write and
its alignment to the strobe were taken out. The density stream is held for most of the long stretches of
duration_hold and of each duration case, as frame_carry already does, so those readouts are not checked.
Core reset and new accumulations are checked against the model as before (core_reset, framing, clear). The
other runs keep their stimulus, and the model gives them more triggers where runs of over spectra at
DURATION 1 or 2 are long enough:

.. list-table::
   :header-rows: 1

   * - Run
     - Triggers, 1.1 bench on 1.1 RTL
     - Triggers, patched
     - Cycles, 1.1
     - Cycles, patched
   * - workload
     - 5
     - 27
     - 40,411
     - 40,411
   * - ring
     - 4
     - 13
     - 52,111
     - 52,111
   * - ring_reset
     - 8
     - 19
     - 66,161
     - 66,161
   * - core_reset
     - 2
     - 7
     - 97,701
     - 97,701
   * - backpressure
     - 1
     - 8
     - 39,501
     - 39,501
   * - framing
     - 38
     - 38
     - 55,101
     - 55,101
   * - duration
     - 19
     - 66
     - 129,511
     - 177,771
   * - gaps
     - 3
     - 9
     - 72,221
     - 72,221
   * - duration_hold
     - 1
     - 3
     - 145,001
     - 413,031
   * - log
     - 289
     - 289
     - 199,771
     - 199,771
   * - clear
     - 4
     - 8
     - 41,071
     - 41,071
   * - frame_carry
     - 2
     - 2
     - 2,112,281
     - 2,111,341

On the frozen RTL
-----------------

``make eco-bench-bad`` runs the duration run of the patched testbench and model in the simulator (BENCH_SIM_RUN
of the tools' make include), first on
the patched RTL, which must pass, and then on the frozen RTL, where the first error must be the model's and
the pin check of the first case must fail:

.. code-block:: text

   ERROR cycle 28097: no trigger for frame 32 within 19 cycles of its TLAST
   ERROR cycle 28619: seven over spectra at DURATION 3: triggers at spectra 3, expected 3 6
   eco-bench-bad: the patched testbench passes the duration run on the patched RTL and fails it on the frozen RTL

Verilator gave the same lines at cycles 28837 and 29359, and its duration_hold run on the frozen RTL failed at
"trig_pulse with frame 513, no trigger was due". That is the 254th of the 510 spectra, where the frozen count,
which the DURATION 1 trigger before them had not cleared, reached 255.

Proof
-----

``make eco-formal`` runs ``make formal`` inside the copy. The frame number proof passed on the patched RTL in
24 s:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The proof covers the frame number and its capture in ``trig_frame``, not the duration count. ``make
formal-bad`` was not run on the copy.

Mutants
-------

``signoff run signoff/<level>_eco.toml --only mutants`` drew over the patched RTL (4 cores).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
     - Check time
   * - front-end
     - 29 of 30
     - 19 of 20
     - 28, 101
     - 202 s
   * - top
     - 28 of 30 (one more set aside)
     - 20 of 20
     - 5, 27
     - 576 s

Front-end mutant 7 (``record_new || run_count != 8'hff`` stuck at 1) was drawn again and caught by the held
count of duration_hold. Survivors 28, 5 and 27 are those of release 1.1, explained in the mutant record.

Front-end survivor 101 is new: ``record_duration != '0`` stuck at 1 in the trigger's fire term. With it,
DURATION 0 would fire whenever a checked over spectrum leaves ``run_count`` at 0. An over spectrum sets the
count to at least 1, and only a second report of slice 3 in the cycle after a trigger could meet the count
just cleared. Slice 3 reports once per complete spectrum, at least 512 cycles apart, so no input at the
block's pins reaches the difference, and no testbench run can catch it. The check's equivalence proof takes
the front-end's inputs as free and leaves it a survivor. A scratch copy of the frame number proof, outside
the repository, with an assertion that ``run_count`` is not 0 whenever ``check`` and ``check_over`` are high,
passed by k-induction under the proof's slice report assumption and failed within 9 steps without it.

Bench time
----------

``signoff run signoff/dtg_top_eco.toml --only bench`` and the same for ``signoff/dtg_top.toml`` were run in
turn, four times each, every check with its twelve runs on four cores. Times are CPU seconds from the run
logs. Layout work and whole sign-off runs of the changed front-end and top ran beside them, with load
averages from 1.5 to 16.5 at the start and end of the checks. The machine was never idle during this work.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1, least to most (s)
     - 1.1, mean (s)
     - Patched, least to most (s)
     - Patched, mean (s)
   * - workload
     - 0.40 to 0.68
     - 0.55
     - 0.64 to 0.85
     - 0.74
   * - ring
     - 0.49 to 1.02
     - 0.71
     - 0.45 to 1.03
     - 0.80
   * - ring_reset
     - 1.15 to 1.34
     - 1.28
     - 0.99 to 1.35
     - 1.25
   * - core_reset
     - 0.99 to 1.94
     - 1.51
     - 1.47 to 1.91
     - 1.67
   * - backpressure
     - 0.34 to 0.61
     - 0.51
     - 0.48 to 0.77
     - 0.60
   * - framing
     - 0.52 to 1.19
     - 0.96
     - 0.65 to 1.18
     - 0.98
   * - duration
     - 1.35 to 2.17
     - 1.87
     - 2.31 to 3.45
     - 2.72
   * - gaps
     - 0.89 to 1.45
     - 1.24
     - 0.87 to 1.49
     - 1.18
   * - duration_hold
     - 1.49 to 3.09
     - 2.29
     - 4.62 to 6.35
     - 5.52
   * - log
     - 3.34 to 4.27
     - 3.75
     - 2.25 to 4.28
     - 3.73
   * - clear
     - 0.52 to 0.82
     - 0.68
     - 0.35 to 0.62
     - 0.51
   * - frame_carry
     - 21.42 to 29.04
     - 26.16
     - 24.54 to 34.05
     - 27.81
   * - all but frame_carry
     - 12.6 to 17.3
     - 15.3
     - 17.8 to 21.0
     - 19.7
   * - all twelve
     - 38.7 to 45.2
     - 41.5
     - 43.0 to 54.4
     - 47.5

frame_carry, whose length did not change, moved by 10 s from one check to the next, so single totals say
little. Instruction counts do not depend on the load. Each run alone under callgrind:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1 (million instructions)
     - Patched (million instructions)
     - Cycles, 1.1
     - Cycles, patched
   * - duration
     - 5,902.8
     - 8,068.3
     - 129,511
     - 177,771
   * - duration_hold
     - 6,712.5
     - 18,724.3
     - 145,001
     - 413,031

The two runs add 14,177 million instructions. At the rate of the release 1.1 duration_hold on an idle machine
(2.15 s in the bench run time record) that is about 4.5 s, so the twelve runs would take about 44 s idle,
where release 1.1 took 39.3 s. This is an estimate, because no idle check could be run. The other runs keep
their cycles, and frame_carry is 940 cycles shorter. duration_hold's 767 spectra are 256 that take the count
to 255 and find it held, one after the new accumulation, and the 510 at DURATION 255. The held count costs
about a third of the run, but without it front-end mutant 7 would survive.

Whole sign-off runs
-------------------

The whole sign-off runs of the changed front-end and top (``signoff/dtg_frontend_eco.toml`` and
``signoff/dtg_top_eco.toml``) were made beside this work on the same testbench and model files, by the hashes
in their reports, and both passed. Read from their reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Front-end
     - Top
   * - bench
     - 11 runs pass
     - 12 runs pass, 47 s
   * - coverage
     - 340 of 340 lines, 158 of 158 branches
     - 771 of 771 lines, 321 of 322 branches (the ``dtg_reset_sync`` branch that release 1.1 also misses)
   * - gatesim
     - every run on the synthesized and final netlists from all four starts
     - every run on the synthesized and final netlists from all four starts
   * - mutants
     - as above
     - as above

Open
----

* The twelve runs miss the 40 s, by 3 to 14 s with other work beside them (43.0 to 54.4 s), and by about 4 s
  on an idle machine by the estimate above. Release 1.1 took 38.7 to 45.2 s in the same checks.
* Front-end survivor 101 stays, for the reason above.
* No proof covers the duration count. The frame number proof on the copy shows only that a trigger still
  carries the frame number of its spectrum.
* The density stream is held during the long stretches of duration_hold and the duration cases, so those
  spectra's readouts are not checked. frame_carry no longer sends a command that waits for a TLAST after its
  long run of frames. Only a NOP follows it.
