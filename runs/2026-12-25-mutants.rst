Mutants and the tests they led to
=================================

The sign-off mutant check (``signoff run signoff/<level>.toml --only mutants``) draws 30 mutants over all
modules and 20 in control logic at each level. The first runs at commit 20457c6 passed at every level, but
left survivors. Each got a better test where one at the pins can catch it.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Outcome
   * - top 1
     - ``u_command.reference[1]`` stuck at 0
     - caught by the extreme REFERENCE and SCALE settings of the gaps run
   * - front-end 7
     - DURATION 255 step condition stuck at 1
     - caught by the new duration_hold run, 258 over spectra that must fire once
   * - front-end 8
     - the log macro's clock inverted
     - caught by log reads issued one cycle ahead of a log write (log run)
   * - slice 17
     - ``mask_bits_q[44]`` stuck at 1
     - caught by hits in every unmasked row (duration run)
   * - top 5
     - aged hit decode, ``aged_code[7]`` stuck at 1 for row 23
     - survives: only codes 0x00 and 0x80 to 0xbf are ever stored, so a code with the hit bit clear and a
       row field of 23 never reaches the decode
   * - top 7
     - ``frame_number[21]`` stuck at 0
     - caught by the new frame_carry run, whose triggers at frames 0x1fffff and 0x200000 lie on both
       sides of the carry into bit 21
   * - top 27
     - ``slot1[1]`` inverted in the slice-2 sequencer
     - survives: the aged read uses the slot in the branch that is not mutated, and the history write
       takes its slot from a group's last (odd) column, for which the value is right
   * - slice 16, slice 102
     - extra reads of an idle count pair
     - survive: the read data are taken on the edge right after the read they belong to, so an extra read
       changes nothing that is used
   * - front-end 28
     - ``beat_count[8]`` inverted in the new-accumulation flag
     - survives: the flag is read only at beat 0, and a spectrum that ends before beat 256 is a framing
       error, which sets it again
   * - front-end 110
     - SCALE taken at every beat instead of beat 0
     - survives: SCALE changes only while no spectrum is open, so the two agree at every beat

With the new tests, at commit 6705f4c: top 27 of 30 and 20 of 20 in control logic, slice 29 of 30 and 19
of 20, front-end 29 of 30 and 19 of 20 (one further front-end mutant was proved equivalent by the check).
The bench's eleven runs take 13.6 s together in Verilator. The log read test depends on the command
capture delay and the log write timing falling inside its sweep of offsets, which was confirmed with a
probe inside the design in a scratch copy only.

Frame number carry
------------------

The frame number advances once for every TLAST, so bit 21 first reads 1 after 2,097,152 frames, and no
pin or register presets the counter. The frame_carry run sends 2,097,149 one-beat frames back to back
after SYNC, the shortest frames that the input takes (each is a short spectrum and a framing error), so
that the next spectrum is frame 0x1fffff. A WRITE_REG of DURATION 2 is strobed so that it is captured
inside that spectrum and taken at its TLAST, and both that spectrum and the next one fire. The bench
compares ``trig_frame`` with the model at both pulses, which shows bits 0 to 20 rise (from 0 after reset)
and fall, and bit 21 rise, across the carry. A core reset at the end returns ``trig_frame`` to 0, which is
the only fall of bit 21 in the bench.

Bits 22 to 47 stay at 0 in every run. Bit 22 would need 4,194,304 cycles, so a stuck-at-0 mutant of any
of these bits would survive. None of them is in the present draw.

The run is 2,112,281 cycles long. For most of the frames the density stream is held and ``ring_clk`` is
stopped, with no command in flight, to shorten the simulation. The model no longer stores a column
version that equals the newest one in counts and starts no earlier, since such a version cannot widen a
window that the readout check matches. Without this, every framing error added a version to each of the
512 columns, which was slow, and the one-beat frames pushed the older versions of column 0 out of the 24
that are kept.

At commit 2b446c3 the mutant check drew the same mutants as before at every level and gave the results
below. Every survivor is one that the table above explains.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
     - Check time
   * - top
     - 28 of 30
     - 20 of 20
     - 5, 27
     - 523 s
   * - front-end
     - 29 of 30
     - 19 of 20 (one more proved equivalent)
     - 28, 110
     - 158 s
   * - slice
     - 29 of 30
     - 19 of 20
     - 16, 102
     - 125 s

The sign-off bench check at the same commit passed all twelve runs, but gave 44.4 s of CPU time for the
runs in all, over the 40 s budget: 28.6 s for frame_carry and 15.8 s for the other eleven, with a load
average near 18 on the machine's 15 cores. Run one after another with a load average near 2, the twelve
took 32.6 s, of which frame_carry took 18.6 s. The run therefore fits the budget only on a lightly loaded
machine. Its cost is the simulation of the design itself, at about 9 us per cycle in Verilator, and the
carry needs 2,097,152 cycles.

frame_carry also passes in the simulator of ``tools/tools.mk`` (7.9 s), and on the final top netlist of the
last sign-off run, from one random start, with the gate-level build of the sign-off command (293 s of CPU
time). The sign-off gatesim
check was not run, and it will take this run from four starts on each of two netlists. The front-end and
slice benches (``designs/dtg_frontend.json``, ``designs/dtg_slice.json``) do not list frame_carry, so
their gate-level and mutant checks do not run it.
