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

``make eco-bench-bad`` runs the duration run of the patched testbench and model in the simulator, first on
the patched RTL, which must pass, and then on the frozen RTL, where the first error must be the model's and
the pin check of the first case must fail:

.. code-block:: text

   ERROR cycle 28097: no trigger for frame 32 within 19 cycles of its TLAST
   ERROR cycle 28619: seven over spectra at DURATION 3: triggers at spectra 3, expected 3 6
   eco-bench-bad: the patched testbench passes the duration run on the patched RTL and fails it on the frozen RTL

Verilator gave the same lines at cycles 28837 and 29359, and its duration_hold run on the frozen RTL failed at
"trig_pulse with frame 513, no trigger was due", the 255th spectrum after the DURATION 1 trigger, which the
frozen count had not cleared.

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

``signoff run signoff/dtg_top_eco.toml --only bench`` and the same for ``signoff/dtg_top.toml``, one after the
other, each with its twelve runs on four cores. Times are CPU seconds from the run logs. During the loaded
runs layout work and a whole sign-off run of the changed front-end ran beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1, loaded 1
     - patched, loaded 1
     - 1.1, loaded 2
     - patched, loaded 2
   * - workload
     - 0.68
     - 0.85
     - 0.40
     - 0.83
   * - ring
     - 1.02
     - 1.03
     - 0.51
     - 0.71
   * - ring_reset
     - 1.32
     - 1.33
     - 1.31
     - 1.35
   * - core_reset
     - 1.94
     - 1.47
     - 1.57
     - 1.50
   * - backpressure
     - 0.61
     - 0.77
     - 0.54
     - 0.55
   * - framing
     - 1.19
     - 1.18
     - 1.17
     - 1.18
   * - duration
     - 2.05
     - 3.45
     - 1.90
     - 2.40
   * - gaps
     - 1.45
     - 0.90
     - 1.45
     - 1.49
   * - duration_hold
     - 2.22
     - 4.62
     - 2.38
     - 6.26
   * - log
     - 3.99
     - 4.28
     - 4.27
     - 4.20
   * - clear
     - 0.82
     - 0.47
     - 0.83
     - 0.59
   * - frame_carry
     - 21.42
     - 34.05
     - 28.89
     - 24.54
   * - all twelve
     - 38.7
     - 54.4
     - 45.2
     - 45.6
   * - load average, start to end
     - 3.7 to 3.9
     - 6.5 to 3.7
     - 7.0 to 14.9
     - 3.9 to 7.0

frame_carry, whose length did not change, moved between 21 and 34 s from one run to the next, so the totals
say little. The other eleven runs took 16.3 to 17.3 s in release 1.1 and 20.4 to 21.0 s patched. The
patched bench is 315,350 cycles (10.3%) longer, 268,030 of them in duration_hold. Its 767 spectra are 256 that
take the count to 255 and find it held, one after the new accumulation, and the 510 at DURATION 255. The held
count costs about a third of the run, but without it front-end mutant 7 would survive.

Open
----

* The twelve runs miss the 40 s with the flow beside them, as in release 1.1, and the change adds about 4 s.
* ``make eco-bench-bad`` needs BENCH_SIM_RUN, the simulator's command for the testbench, which it takes from
  the tools' make include.
* Front-end survivor 101 stays, for the reason above.
* The whole sign-off run of the changed front-end (``signoff/dtg_frontend_eco.toml``, report read in
  build/signoff/dtg_frontend_eco, on the same testbench and model files by their hashes) passed bench,
  coverage (340 of 340 lines, 158 of 158 branches), gatesim on the synthesized and final netlists from all four
  starts, and mutants with the figures above. Coverage and gatesim of the top on the patched bench were not
  run for this record.
