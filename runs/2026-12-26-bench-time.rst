Bench run time
==============

The sign-off bench check (``signoff run signoff/dtg_top.toml --only bench``) builds the testbench once in
Verilator, with its C++ at -O1, and starts the twelve runs together. Its figure ``rtl_simulation_s`` is the
sum of the runs' CPU times. The command asks for all runs together to stay under 40 s, because the
gate-level and mutant checks repeat them. The build (25 to 39 s) is not part of that figure.

Where the time goes
-------------------

At commit 35e2ac3 the twelve runs took 39.3 s on an idle machine (load average 0.5) and 51.2 s with eight
processes of our own started beside them, each reading and writing a 64 MB array at random addresses, on
top of other work (load average 6.5 rising to 11). frame_carry took 21.4 s and 35.7 s of that.

frame_carry is 2,112,281 cycles long, and the carry itself needs 2,097,152 of them. Alone on an idle core
it ran at 8.6 us per cycle. An instruction count (callgrind) of a copy whose carry frame was moved down to
0x20000 (146,351 cycles) gave the share of each part:

.. list-table::
   :header-rows: 1

   * - Part
     - Share of instructions
   * - the model (``beat`` and its callees)
     - 2.9%
   * - the bench's per-cycle step, model included
     - 6.2%
   * - clock and wait processes of the bench
     - 3.2%
   * - the design and the simulator's scheduling
     - about 90%

Most of the design's share is the slices' combinational update logic, which is evaluated once per cycle
whether or not beats arrive, and the evaluation of the triggers of its 98 clock nets (the clock gates'
outputs among them), four times per clock edge. A stand-in bench that only drove the clocks, the resets
and a TLAST on every beat ran at 7 to 8 us per cycle, with the density output path optimized away.
frame_carry is therefore bound by the design at about 16 s on an idle core, and no change to the bench or
the model can take it much below that.

The other eleven runs took 45,000 to 50,000 instructions per cycle (workload and core_reset), against
about 43,000 in the shortened frame_carry, which is nearly all design. The largest single part (9.4% in
workload, 10.0% in core_reset) was the readout check's ``column_matches``, which scaled every cell of
every candidate column version one byte at a time before comparing.

Change
------

The model now scales eight cells of a 64-bit lane at once (``scale_lane``) and compares the candidate
with the observed column lane by lane, stopping at the first difference (``density_equal``). A shift that
has already matched is not tried again on older versions, and the threshold scan of a column is skipped
when the column has no masked row. The stimulus and the checks are otherwise unchanged, so every run
prints the same RESULT line as before.

``scale_lane`` was compared with the per-cell rule (shift left, saturate at 255) for all 256 cell values
in each of the eight byte positions, at each shift, with random neighbours, in a scratch bench outside
the repository, which reported no difference. A copy with the saturation term cut short failed it.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, idle (s)
     - Before, loaded (s)
     - After, loaded (s)
   * - workload
     - 0.82
     - 0.63
     - 0.85
   * - ring
     - 0.93
     - 0.66
     - 0.69
   * - ring_reset
     - 1.42
     - 1.43
     - 0.66
   * - core_reset
     - 2.07
     - 1.81
     - 0.94
   * - backpressure
     - 0.84
     - 0.61
     - 0.60
   * - framing
     - 0.95
     - 0.92
     - 0.87
   * - duration
     - 2.83
     - 2.25
     - 2.75
   * - gaps
     - 1.53
     - 1.31
     - 1.14
   * - duration_hold
     - 2.15
     - 2.06
     - 2.01
   * - log
     - 3.65
     - 3.26
     - 3.63
   * - clear
     - 0.76
     - 0.57
     - 0.84
   * - frame_carry
     - 21.39
     - 35.73
     - 27.73
   * - all twelve
     - 39.3
     - 51.2
     - 42.7

The "after, loaded" run had other layout and DRC work and our own mutant check beside it (load average
about 20). A second run at commit b8c2a6e, with only other work beside it (load average 15 to 16), gave
46.6 s in all, of which frame_carry took 32.1 s. Run times on this shared machine vary by 30% from one run
to the next under load, so the instruction counts are the measure of the change: workload went from
1,982.6 to 1,817.1 million instructions and core_reset from 4,682.4 to 4,293.9 million (both 8.3% fewer),
and the shortened frame_carry from 6,258.0 to 6,190.6 million (1.1% fewer).

Mutants
-------

``signoff run signoff/<level>.toml --only mutants`` was run at every level with the changed model and left
the survivors that the mutant record explains. Mutant 7 of the top (``frame_number[21]`` stuck at 0) was
caught by frame_carry.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
     - Check time
   * - top
     - 28 of 30 (one more set aside)
     - 20 of 20
     - 5, 27
     - 477 s
   * - front-end
     - 29 of 30
     - 19 of 20 (one more proved equivalent)
     - 28, 110
     - 162 s
   * - slice
     - 29 of 30
     - 19 of 20
     - 16, 102
     - 165 s

Column versions that are not stored
-----------------------------------

The model does not store a column version whose counts equal the newest stored one's and which starts no
earlier. The readout check takes a stored version as possibly current from its own start to the end of
the next stored version. Let the newest stored version N start at a, the skipped version S start at
b >= a and end at c >= b, and the version after them end at d. With S stored, the counts of N are
accepted from a to c (as N) and from b to d (as S), which is a to max(c, d), since b <= c. Without S
they are accepted from a to d. Every other version keeps its span. The check without S therefore accepts
the same observations or fewer, and is never looser. When S is the newest, both end never, and the spans
are equal.

With the flow beside it
-----------------------

The bench check was run three times one after the other at commit 63037fd, while a fresh clone of the same
commit built all four layouts with ``make -j2 THREADS=4`` (run release-1.1) and the machine had no other
sign-off work. ``rtl_simulation_s`` from each report:

.. list-table::
   :header-rows: 1

   * - Run
     - Load average, start to end
     - Twelve runs (s)
   * - 1
     - 3.8 to 4.4
     - 44.3
   * - 2
     - 4.4 to 5.0
     - 41.0
   * - 3
     - 4.8 to 12.9
     - 43.9

The twelve runs miss the 40 s by 1 to 4 s with the flow beside them. The bench's own step is about 9% of
frame_carry's instructions (the per-cycle step with the model, and the clock and wait processes), so even a
frame_carry that skipped every per-cycle check during its 2,097,149 frames would save about 2.5 s and stay
near the limit under any heavier load. That was not done, because it would leave those cycles unchecked.
Moving frame_carry to an extra bench, which the sign-off command keeps out of the bench time, would take it
off the gate-level runs and off a release's mutant count, and was not done either.

Open
----

* The twelve runs miss the 40 s with the flow beside them (41.0 to 44.3 s) and on a loaded machine (up to
  51.2 s). frame_carry alone took 28 to 36 s under load, and its floor is the design, which is frozen. Verilator's options are the sign-off
  command's, and the bench's configuration in design.json offers only defines and a timescale.
* Where the span of a skipped version ends after the next version's (c > d, which a restart from a
  command with a late window can give), the check is stricter than with the version stored and could
  fail a correct design. No run has shown this.
* The after figure on an idle machine was not measured, because the machine was not idle again during
  this work.
