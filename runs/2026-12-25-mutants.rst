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
     - survives: bit 21 needs 2,097,152 cycles, past the bench's 40 s budget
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
