CI time
=======

``.ci/run`` installs what it lacks and runs ``make ci``. At commit 3b6df1a, make ran the steps of ``make ci``
one after another, and each sign-off run took every core of the machine, which the command does when no
``-j`` is given. A trial with an empty HOME in a fresh clone took 20.6 minutes. The function checks of the three
levels took 9 minutes of it, each as long as its mutant check, which runs beside the others in the same
sign-off run. The machine's load average was 9.7 on average
(2.1 to 17.2) from other work, and CI used 3.7 cores on average.

Independence of the steps
-------------------------

Every sign-off run writes its own folder: ``build/ci/NAME`` for the function checks and
``build/signoff/NAME.early`` for the early checks. The frame number proof writes ``build/formal``, and its run
on the patched copy ``build/eco/formal``. The patched copy (``build/eco/src``) is made once in a make run and
read by three steps, and the grade's copy and netlists (``build/grade_1100``) are made by one recursive make
before the grade's sign-off runs. The early checks of both top outlines read the same synthesized netlist,
which make builds once, and the slice's early check and equivalence proof read the same placed slice. No two
steps write the same file.

Change
------

``make ci`` now runs its steps two at a time in a recursive make with ``--keep-going`` and
``--output-sync=target``, the longest first, at ``THREADS=4``. Each sign-off run in CI takes four cores
(``signoff run -j 4``), so CI takes at most eight cores. Each sign-off run of the grade and of the late change
became a make step of its own, so that it can run beside the others. The steps and their checks are unchanged.
Every step runs even where another fails, and make then exits with status 2 and names each failed step. With
the sign-off command replaced by ``false`` in one early check, that step failed, the two proofs beside it ran
and passed, and ``make ci`` exited 2.

Trials
------

Every trial ran under ``env -i`` with an empty HOME in a fresh clone. The first ran the steps one at a time with
make, in the order of ``make ci``, to time each, and the others ran ``.ci/run``. The load average and the busy
cores are sampled every 10 s over the trial, CI included.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Time (min)
     - CPU time of CI (min)
     - Load average, mean (range)
     - Busy cores, mean
   * - one after another
     - 3b6df1a
     - 20.6
     - 76.4
     - 9.7 (2.1 to 17.2)
     - 9.3
   * - side by side
     - 1f50801
     - 13.6
     - 71.4
     - 9.5 (6.1 to 13.4)
     - 9.4
   * - side by side, the slice's flow and the early checks ahead of the grade
     - not kept
     - 14.2
     - 73.7
     - 8.3 (3.8 to 9.9)
     - 8.5
   * - side by side, the slice's flow first
     - not kept
     - 12.8
     - 67.3
     - 10.9 (7.3 to 14.6)
     - 10.8
   * - side by side
     - 1f50801
     - 13.0
     - 69.3
     - 8.5 (4.8 to 11.7)
     - 8.4

In every trial side by side the slice's early check ended last and ran alone for its last 40 to 85 s, because
make reached the slice's synthesis and layout stages only after most other steps. Listing the slice's flow first
did not change that, because each of its stages waits for a free job, which make gives to the next step in its
list. The two other orders made no difference beyond that of the load, so they were dropped.

Each sign-off run's time below is the longest of its checks in its report. The first column is from the first
trial, the second gives the range over the four trials side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - One after another, every core (s)
     - Side by side, four cores (s)
   * - function checks, dtg_top (mutants the longest)
     - 287
     - 485 to 495
   * - function checks, dtg_slice
     - 121
     - 163 to 211
   * - function checks, dtg_frontend
     - 125
     - 167 to 195
   * - early checks, dtg_slice, dtg_frontend, dtg_top, dtg_top_reduced
     - 54, 35, 63, 65
     - 48 to 82, 33 to 51, 55 to 73, 56 to 75
   * - late change, dtg_frontend_eco and dtg_top_eco
     - 10, 87
     - 7 to 10, 54 to 82
   * - 1.1 GHz grade, dtg_top_1100 testbench
     - 73
     - 59 to 78
   * - 1.1 GHz grade, early checks of slice, front-end, top, reduced top
     - 43, 38, 63, 64
     - 34 to 47, 32 to 47, 58 to 74, 60 to 72

The steps without a sign-off run took, one after another: the slice's synthesis, floorplan and global
placement 12 s, its equivalence proof 6 s, the frame number proof 13 s and 24 s on the patched copy, the
patched testbench on the frozen RTL 4 s, and each synthesis about 3 s. They were not timed separately side
by side.

Every trial printed the same check lines, figures and mutant survivors. The only line that differed was the
sign-off command's note that a testbench's twelve runs took over 40 s together, which the first trial printed
for the late change's top (45 s), the last for the top (41 s) and the others not at all.

Unchecked and weak points
-------------------------

- The trials above had no release run beside them. A later trial of ``.ci/run`` in a fresh clone of 3b56d92,
  which also runs ``grade-bench-bad``, with an empty HOME and release 1.4's release run beside it (its 1.0 GHz
  sign-off runs, which take every core), passed in 14.1 minutes (848 s) at a mean load average of 13.7 (7.2 to
  20.1, sampled every 30 s) on 15 cores. A last trial in a fresh clone of 2092f54, with the two bad-testbench
  checks on one recipe, passed in 14.7 minutes (879 s) with no other work on the machine.
- The mutant check calls a mutant a survivor when its proof is still undecided after about a minute. Four
  cores a run and a loaded machine make that more likely. The survivors were the same in every trial.
