Formal proof of the frame number
================================

The testbench never sets frame number bits 22 to 47, because bit 22 would need over four million frames. A
proof on the RTL now covers the whole 48-bit counter and its capture in ``trig_frame``. ``make formal``
(mk/formal.mk, at commit 8294d2d) runs SymbiYosys on dtg_frontend with the harness formal/frame_number.sv
around it, in prove mode with the smtbmc engine and z3. The RTL is read with Yosys's read_slang.

What was proved
---------------

The harness counts the beats taken with TLAST at the front-end's port while ``rst_n`` is high, one cycle
before they reach the framing stage, in a 48-bit count that reset clears. The assertions below hold in
every reachable state, for any input beats, any command (CLEAR included) and any mix of framing errors,
discards and INIT or SYNC beats.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Meaning
   * - frame_matches
     - ``frame_number`` equals that count in every cycle, so every TLAST advances it by exactly one,
       modulo 2\ :sup:`48`, whatever the state, and a core reset clears it
   * - done_on_tlast
     - a complete spectrum (``spectrum_done``) ends on a TLAST beat at the framing stage
   * - done_advances
     - the cycle after a complete spectrum, the frame number is one more than during it
   * - trigger_reported
     - ``trig_pulse`` follows the over report of slice 3 (``ovr_valid[3]``) by three cycles
   * - trigger_frame
     - with ``trig_pulse`` high, ``trig_frame`` is the count during the reported spectrum's own TLAST beat,
       which is its frame number
   * - frame_held, reset_frame
     - ``trig_frame`` holds until the next trigger and is 0 after a core reset

Eleven further assertions are invariants of the framing input register, the beat count, ``record_frame``
and the trigger's report pipeline. They are proved with the rest and keep the induction short. The
harness is at dtg_frontend, so ``frame_number`` and ``spectrum_done`` reach the trigger through the
front-end's own wiring.

Assumptions
-----------

* ``scan_en`` and ``test_mode`` are low (functional operation).
* ``rst_n`` is low in the first cycle. Later resets are free.
* Slice 3 reports a spectrum only after it has ended complete at the framing stage, once, and within
  REPORT_LIMIT = 14 cycles. The latency bound of 19 cycles from the pins leaves 13 for that, and the
  pipeline of the plan takes 10. A run with REPORT_LIMIT = 500 also passed (80 s), so the capture does not
  depend on the exact latency.
* ``clk`` toggles at every solver step (multiclock mode), because ``trig_frame`` sits behind a clock
  gate. The gate is tb/models/ICGx1_ASAP7_75t_R.v, the simulation model of the cell.
* The read data of the trigger log macro are free (the macro is a cut point), and every other input of
  dtg_frontend is free.

Engine and run time
-------------------

The proof is k-induction at a depth of 16 steps (8 ``clk`` cycles), with the base case from reset to the
same depth. It uses two solver processes. With the machine shared by layout runs (load average 12 to 19
on 15 cores) ``make formal`` took 12.7 s and 15.1 s, and 12.7 s in a clean clone.

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Broken copies
-------------

``make formal-bad`` runs the same proof with one RTL file replaced by a copy edited by a sed script from
tests/cases/formal, and requires each run to fail at the named assertion. It took 203 s in the clean
clone.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - skip_frame_4
     - frame 3 advances to 5
     - FAIL, counterexample from reset at step 13
   * - skip_frame_bit_47
     - 0x7fffffffffff advances to 0x800000000001
     - induction fails at frame_matches
   * - record_after_advance
     - ``record_frame`` takes the frame number plus one
     - induction fails at record_waiting
   * - entry_from_counter
     - ``trig_frame`` takes ``frame_number`` in place of ``record_frame``
     - induction fails at trigger_frame

In the counterexample of skip_frame_4, a TLAST is taken in each of four cycles after reset, and
``frame_number`` goes 0, 1, 2, 3, 5 while the count reaches 4.

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned FAIL for basecase
   summary:   failed assertion frame_number_check.frame_matches at frame_number.sv:144.7-144.63 step 13
   DONE (FAIL, rc=2)

The other three changes are out of reach of a base case from reset. Bit 47 needs 2\ :sup:`47` frames
and a trigger needs INIT, SYNC and a whole spectrum first. Each ends as UNKNOWN, with an induction
counterexample at the named assertion (the one of skip_frame_bit_47 steps from 0x7fffffffffff to
0x800000000001 against a count of 0x800000000000). That shows the induction reaches them.

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned FAIL for induction
   summary:   failed assertion frame_number_check.frame_matches at frame_number.sv:144.7-144.63
   DONE (UNKNOWN, rc=4)

What was not proved
-------------------

* Which spectra are complete. The harness takes ``spectrum_done`` from the framing unit and proves only
  that it falls on a TLAST beat. The framing states and the spectrum kinds are left to the testbench.
* When the trigger fires (the duration rule, DURATION and the over flags). Only the frame that a trigger
  carries and its timing after the report are proved.
* The log entry's bits 47:0, which dtg_frontend wires from ``trig_frame``, are not asserted.
* The top's input and output registers and its reset synchronizer are outside the proof, and so is scan
  shift.
* No trigger is reached in the base case, so no cover trace shows one. The trigger assertions rest on the
  induction, and the two trigger copies above show that it checks them.
* The clock gate's behavior is that of its simulation model, which Yosys turns into flops for the proof.
