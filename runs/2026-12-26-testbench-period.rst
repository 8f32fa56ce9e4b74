The testbench at the 1.1 GHz grade's period
===========================================

Release 1.3 left every configuration of the grade OPEN on two runs of the locked testbench at 909 ps. The
project decided that both are faults of the testbench at a period other than 1.0 ns, and that the grade gets
one patch of the testbench for the period and nothing else. The grade's copy of the sources (``make
grade-source GRADE=1100``) applies ``grade/1100/tb-period.patch`` after the trigger rearm's ``eco/03``. Release
1.2's copy (``make eco-source``) does not apply it, so release 1.2's testbench stays the locked one.

The patch
---------

It has two hunks and changes nothing else:

- Line 1: ```timescale 1ns / 1ps`` becomes ```timescale 1ns / 100fs``, so that the half period of 0.909 ns
  (454.5 ps) is exact. With 1 ps precision the testbench drove a 910 ps clock, while ``strobe_core_cycle``
  predicts the ring's arrivals in core cycles from ``period_ns`` = 0.909.
- frame_carry: ``ring_pause_periods = int'($floor(real'(frames - 3000) * period_ns / ring_period_ns))`` in
  place of ``(frames - 3000) / 10``. The pause spans ``frames - 3000`` core cycles (less than one ring period
  short) at any period. At 1.0 ns the product is exact and the floor equals the integer division.

No check, tolerance, watchdog, seed, stimulus, run length, coverage point, RESULT or FIGURE line changes. The
patch applies exactly (GNU patch with -F0 reports no hunk). It was reviewed once against the interface
document and the locked testbench, and the review found no weakened check (doc/design_review.rst, P1 to P9).

Every delay of the testbench was read. Only the core clock's half period changes its value. The ring clock's
half period, its pause, the ring phase (2.15 + 0.1 * (seed % 7) + 0.013 * (seed % 5) ns, a whole number of
picoseconds for every seed) and the watchdog's poll keep their values. The RTL, the model and the memory and
clock gate models have no delay. The testbench is the last source of every build that the sign-off command
makes (bench, coverage, gate level, mutants), except for the command's own probe in the bench and gate-level
builds, which carries ```timescale 1ns/1ps``, so no other file takes the new precision. The probe reports
``SIGNOFF clock clk 0.909000``. The longest run (2.2 million cycles) takes 2.0e10 time steps, far inside 64
bits. A scratch testbench gave a period of 0.909000 ns in Verilator and in the project's simulator at 100 fs,
and 0.910000 ns at 1 ps.

Release 1.2's copy at 1.0 ns
----------------------------

``signoff run signoff/dtg_top_eco.toml --only bench``, once on release 1.2's copy and once on the same copy with
the period patch. All twelve runs pass in both, and their RESULT, FIGURE, BENCH and clock lines are identical
(50 lines), so no line needs explaining::

  run             cycles     run             cycles
  workload         40411     duration        177771
  ring             52111     gaps             72221
  ring_reset       66161     duration_hold   413031
  core_reset       97701     log             199771
  backpressure     39501     clear            41071
  framing          55101     frame_carry    2111341

``FIGURE spectrum_cycles 512`` and ``FIGURE trigger_latency_cycles 16`` (workload) in both.

The grade at 909 ps
-------------------

``signoff run signoff/<level>_1100.toml --only design,bench,coverage`` on the grade's copy with the patch. Every
run passes in the plain and the coverage build::

  configuration          bench runs   coverage runs   clock line   lines    branches
  dtg_slice_1100         11 of 11     11 of 11        0.909000     100.0%   100.0%
  dtg_frontend_1100      11 of 11     11 of 11        0.909000     100.0%   99.37%
  dtg_top_1100           12 of 12     12 of 12        0.909000     100.0%   99.38%
  dtg_top_reduced_1100   12 of 12     12 of 12        0.909000     100.0%   99.38%

The partitions' design files list eleven runs, without frame_carry, and run the top's testbench at the
partition's instances. Two branches stay uncovered at the tops: the test_mode arm of ``dtg_reset_sync.sv``
line 30, as in release 1.2, and the saturating arm of ``dtg_fe_scaler.sv`` line 38 (``shifted[14:8] != 0``),
which release 1.2's runs reach at 1.0 ns and the runs at 909 ps do not.

The twelve runs at dtg_top_1100 took 36.7 s of wall time (36.5 s CPU) in the plain build, frame_carry 20.8 s
and 2,112,440 cycles, and 44.8 s with coverage, with a load average of 7 to 13 on 15 cores. At 1.0 ns,
frame_carry took 16.4 s with the locked and 16.1 s with the patched testbench back to back, so the finer
precision costs nothing that stands out from the load.

Mutants at both tops (``--only mutants``): 28 of 30 over all modules and 20 of 20 in control logic, with 22
mutants set aside by rule and drawn again. The survivors are release 1.2's:

- 5, ``dtg_slice_update.sv`` line 69, ``u_slice2.u_history.aged_code[7]`` stuck at 1 in the aged hit decode.
  Only codes 0x00 and 0x80 to 0xbf are ever stored, so a code with the hit bit clear and a row field of 23 never
  reaches the decode, and no test at the pins can catch it. A proof that the history holds no such code would.
- 27, ``dtg_slice_sequencer.sv`` line 85, ``u_slice2.u_sequencer.slot1[1]`` inverted. The aged read takes its
  slot from the branch that is not mutated, and the history write takes its slot from a group's last (odd)
  column, for which the value is right, so no sequence of inputs shows it at the pins.

These mutant and gate-level runs were made before the grade's RTL change below, on the grade's RTL of release
1.3. The release run repeats both on the changed RTL.

The checks can still fail
-------------------------

``make grade-bench-bad GRADE=1100`` runs the duration run at 909 ps in the project's simulator. The grade's copy
passes it. The frozen RTL with the grade's model and testbench fails it, first against the model and then at the
pins::

  ERROR cycle 29273: no trigger for frame 32 within 19 cycles of its TLAST
  ERROR cycle 29795: seven over spectra at DURATION 3: triggers at spectra 3, expected 3 6

In Verilator, ``--only bench`` on a copy with eco/02, eco/03 and the period patch but without eco/01 (its
``rtl/`` equal to the frozen RTL) fails ten of the twelve runs. Only framing and log pass. The duration run
fails first at cycle 29988 on the same missing trigger.

Why the duration run stopped, and why only with coverage
--------------------------------------------------------

Before the patch, the coverage build stopped the duration run at cycle 149899 on "bench: a guarded spectrum end
fell in a strict stream", while the plain build passed it. Both builds rebuilt at 909 ps without the patch
showed the same.

A command's strobe is planned in ``ring_step``, which runs at the falling edge of ``ring_clk``.
``strobe_core_cycle(ahead)`` gives the core cycle of the strobe from ``period_ns``. ``ring_item_ready`` accepts
the command only if ``stream_boundary_free`` finds no spectrum start or end in [strobe + CAPTURE_LO - 3, strobe
+ CAPTURE_HI + 3], and that window becomes a guard. ``drive_input`` fails the run when a spectrum end of a strict
stream falls in a guard. Check and guard use the same window, so the projection of the stream must be exact.
``stream_boundary_free`` places the next beat at ``cycle + 1``. That holds when the ring edge falls after a core
clock's falling edge, where ``core_step`` drives the beats. When it falls between a rising edge and the next
falling edge, the next beat comes at ``cycle``, one cycle earlier than projected. At 1.0 ns and seed 1 the
ring's falling edge always lies 0.763 ns after a rising edge. At another period the phase moves, by 10 ps each
ring period at 910 ps and by 1 ps at 909 ps. With a probe in copies of the testbench (coverage build, same
RESULT lines as without the probe)::

                                               910 ps (before)   909 ps (patched)   1.0 ns
  decisions made in the first half of a cycle  41 of 86          38 of 86           0 of 86
  planned strobe minus strobe at the edge      +1: 41, +2: 45    0: 71, -1: 15      0: 86
  strict spectrum ends inside a guard          1                 0                  0
  strict boundaries 1 or 2 cycles above one    5                 0                  0

The failing decision was taken 28 ps after a rising edge, in cycle 148459. It planned the strobe for cycle
149874, with the window 149872 to 149899, and a spectrum end came at 149899, inside the window.

The exact clock removes the drift between the clock and the predictions: at 910 ps the strobe lay one or two
cycles before the planned one in every command, and the phase swept a whole core cycle in 91 ring periods. It
does not remove the projection's off-by-one. In the patched runs at seed 1 no strict-stream boundary comes
within two cycles above a window, and the duration run passed in the plain build at seeds 1 to 20 at 909 ps
(with and without the patch) and at 1.0 ns. The stop can therefore come back at 909 ps with other stimulus,
and at 1.0 ns with a seed whose ring phase puts the ring edge in the first half of a core cycle (seeds 4, 5, 6,
11, 12, 13, 18, 19 and 20 among the first 20 do, and pass).

At the same seed the plain and the coverage build do not run the same stimulus. In ``core_step``, ``if
(tready_mode == 3 && chance(2))`` becomes in the plain build's C++ a bitwise AND of both terms, and the inlined
``chance(2)`` with its ``$urandom`` runs in every core cycle. In the coverage build the inlined function holds a
line counter, so the short circuit is kept and ``$urandom`` is drawn only when ``tready_mode`` is 3. The
generated code shows the ``&`` in the plain and ``&&`` with the coverage counter in the coverage build, a
debugger saw four draws in each idle cycle of the plain build and three in the coverage build, traces first
differ in the idle ``s_axis_spec_tdata`` one draw apart, and a copy with the condition written as two nested
``if`` statements, built plain, gives exactly the coverage build's RESULT lines. The builds differ the same way
at 1.0 ns (release 1.2's workload run: 27 triggers plain, 25 with coverage) and after the patch, although every
run passes in both.

Weaknesses of the testbench
---------------------------

- The stimulus at a given seed depends on the build, as shown above, so a failure in one build need not come
  back in another, and the seed does not name the stimulus.
- Verilator copies the ring word's random middle field, ``48'($urandom) << 16 | 48'($urandom)``, into two of the
  four words of the 128-bit concatenation, so each command draws four numbers in place of two, and the order of
  two ``$urandom`` calls in one expression is the C++ compiler's. Another simulator draws another sequence.
- ``stream_boundary_free`` projects the next beat one cycle late when the ring edge falls in the first half of a
  core cycle, and checks the same window that becomes the guard, with no margin. The duration run's stop came
  from this, and the patch does not remove it.
- The clocks start from the value that a random or all-ones start gives them, and the testbench sets them to 0
  at time 0. With ``ring_clk`` at 1 that is a falling edge, so ``ring_step`` runs once at time 0, draws one more
  number and starts the ring reset a ring period earlier. That is how the all-ones and the third random start of
  the gate-level check reach stimulus of their own.
- At exactly 909 ps a falling core edge meets a ring edge once in about 5,000 cycles, and the order of
  ``core_step`` and ``ring_step`` in that step is the simulator's (design review P6). Whether a run depends on
  that order was not examined.
- No run at 909 ps reaches the saturating arm of the density scaler, which the runs at 1.0 ns reach.

A third cause: a fault of the RTL at the reset
----------------------------------------------

With the patch, the gate-level check failed the core_reset run at both tops, on the synthesized and the final
netlist, from the all-ones start and the third random start::

  ERROR cycle 76968: trig_frame 9 while the reset arrives, expected 8 or 0

The RTL fails the same way with ``+verilator+rand+reset+1`` and passes from the zero start that the bench check
uses. A trace showed the cause: ``rst_n`` falls in cycle 76965; two rising edges later the front-end's
synchronized reset falls, and in that same edge the front-end fires the trigger of frame 9. At the next edge the
top's output stage clears ``trig_pulse``, whose register takes ``core_reset_n``, but loads ``trig_frame``, whose
register had no reset. The pins showed frame 9 for one cycle without its pulse, then 0. The interface allows a
trigger in the cycles before the reset arrives, or none, and gives ``trig_frame`` as 0 in reset, but not a frame
without its pulse. The fault is in release 1.2's RTL. The stimulus meets it at 909 ps from a start with
``ring_clk`` high; release 1.2 (1.0 ns) and release 1.3 (910 ps) passed core_reset from all four starts.

The testbench patch was not widened. The grade takes one RTL change, ``grade/1100/trig-frame-reset.patch`` on
``rtl/dtg_top.sv``: the top's ``trig_frame`` register clears with ``core_reset_n``, as ``trig_pulse`` does. With
it, the top's core_reset run passes in the RTL from the zero, the all-ones and three random starts. Release 1.2
keeps the fault, because its RTL is frozen (README, open points).
