Design review
=============

The architecture plan was reviewed before any design work by working
concrete cases through it, and the revised plan, with the register ring,
reset and readout rules, was reviewed again in the same way. Rows R1 to R14
come from the first review and S1 to S5 from the second. Every fix is part
of the design plan and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R1
     - A LOG_READ strobed at input beat 10 is acknowledged about 50 ring
       cycles later, and its status overwrites a command that the host has
       begun to shift in.
     - serious
     - The acknowledge fills a status hold register, and the next strobe
       copies it into the shift register.
     - bench run ring
   * - R2
     - The host configures after reset before the FFT engine streams. No
       TLAST comes, so the first command is never applied and every later
       strobe is ignored.
     - serious
     - A command is applied at once when no spectrum is being received.
     - bench run ring
   * - R3
     - A ring reset arrives while the core holds request A, and the host
       strobes B. A's acknowledge is taken for B, or the core copies a
       hold register that B is rewriting.
     - serious
     - The core copies the command on the synchronized request and always
       applies it. After a ring reset no strobe is accepted until the
       acknowledge is low.
     - bench runs ring_reset and core_reset
   * - R4
     - The front-end sees ``tready`` one or two cycles late and loads
       density beats into a full output stage.
     - serious
     - A 32-beat FIFO at the east edge returns credits, and a column is
       requested only when its eight beats fit.
     - bench run backpressure
   * - R5
     - With count reads one cycle ahead and writes three after, a TLAST on
       beat 507 puts the next beat 0's read on a pair in the cycle of an
       outstanding write.
     - serious
     - The first spectrum of a new accumulation issues no count or history
       reads, and readout reads take only free cycles.
     - bench run framing
   * - R6
     - Depth 4, threshold 3, duration 6, one cell above in spectra 0 to 3
       and another in 4 to 7. The plan described one cell's persistence
       but built a region timer, which fires at spectrum 5.
     - serious
     - The rule is that in each of N consecutive spectra some masked cell
       is above threshold, with a single duration timer. A timer for each
       of 32,768 cells would not fit the 29 macros.
     - bench run duration
   * - R7
     - In a 300 by 230 um die, removing 8% of the height leaves no room for
       two rows of slices and the stream channel.
     - serious
     - The die is 307.908 by 239.76 um, and its north 8% (19.44 um) holds
       only top logic.
     - both outlines routed and signed off, and the pin comparison of their
       final layouts (make final-dtg_top final-dtg_top_reduced compare-pins)
   * - R8
     - The latency table left out the front-end's input registers on the
       spectrum path and the flag return, which gives 18 cycles by its own
       rule.
     - minor
     - Every register is listed, with one top cycle each for distribution
       and return, for 16 of 19.
     - bench runs workload and gaps, figure trigger_latency_cycles
   * - R9
     - A gap in tvalid makes a fixed read-ahead return the count read
       early, and a readout read can take the cycle in between.
     - minor
     - The beat valid travels ahead of the codes at a fixed offset and
       issues the reads.
     - bench run gaps
   * - R10
     - A mask write to local column 0 takes effect one spectrum late,
       because that column's mask read comes before the settings point.
     - minor
     - Mask writes are done after the slice has read its last column and
       apply from the next spectrum.
     - bench run duration
   * - R11
     - A count of 64 shifted left by two is 256 and wraps to 0.
     - minor
     - The density scaler saturates at 255.
     - bench run backpressure
   * - R12
     - The mask macro does not fit at the end of the datapath channel
       (93.6 + 21.6 um against a slice about 105 um tall).
     - minor
     - It stands beside a history macro on the port side. Stacked there it
       needs 105.6 um, which the slice floorplan must still settle.
     - slice floorplan and its check (make floorplan-dtg_slice)
   * - R13
     - Both stages of a reset synchronizer need an asynchronous clear, and
       no ASAP7 scan flop has one.
     - minor
     - The four flops stay out of the chains and are bypassed in
       ``test_mode``.
     - scan shift simulation (make scan-sim)
   * - R14
     - Counted from the ``clk`` pin, the trigger path misses 550 ps by
       about 230 ps.
     - not taken
     - The budgets count from the mean clock arrival at the port
       registers, so insertion delay is not charged. Each interface's
       registers hang on one branch.
     - sign-off clocks check, top
   * - S1
     - After a ring reset, the core's late acknowledge of a command that
       it was still applying could be taken for the next command, which
       was then lost yet reported done.
     - serious
     - A command whose request falls before it is done is completed but
       not acknowledged, and the next rising request is a new command.
     - bench runs ring_reset and core_reset
   * - S2
     - A reset asserted between clock edges reached synchronous-reset
       flops mid-cycle, so the request and the command hold register could
       clear at different edges and tear a command.
     - serious
     - Two plain flops follow each reset synchronizer, so assertion
       reaches the logic on a clock edge.
     - structure of dtg_reset_sync, read in the RTL. A zero-delay
       simulation cannot show an assertion between edges, so the bench
       runs ring_reset and core_reset only show that resets at every
       handshake phase leave no torn command.
   * - S3
     - The frame number and the duration count were undefined across an
       abandoned spectrum.
     - minor
     - The frame number advances at every TLAST after reset, and every new
       accumulation clears the duration count.
     - bench run framing
   * - S4
     - After reset the density stream sent uninitialized SRAM contents,
       and after CLEAR it kept sending the old map.
     - minor
     - Columns that the first spectrum of an accumulation has not yet
       written read as zero.
     - bench runs clear and core_reset
   * - S5
     - The trigger log could not be read while the input stopped inside a
       spectrum.
     - minor
     - NOP and LOG_READ execute at once in every input state.
     - bench run ring

1.1 GHz grade
-------------

The plan's section for the 1.1 GHz grade was reviewed in the same way
before any change for the grade, by working its budgets, latency, power
and floorplan claims through with the figures of release 1.2. Rows G1 to
G7 come from that review. The plan was revised for each, and the grade's
timing closed without an RTL change. Its one RTL change, a reset on the top's
``trig_frame`` register, mends a fault that its testbench found at 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - G1
     - The top's VDD drop was 1.85% of its 2.0% share at 1.0 GHz. With
       every current 7% higher it reaches about 1.98%, and with the
       memories also scaled to 1.1 GHz about 2.03%, while the plan called
       the power grid a drop-in and named no action.
     - serious
     - The plan names the top's drop as the grade's closest power figure,
       says that feed points or a denser mesh over slice 2 come first if
       it misses, and asks for the scaled estimate from the router's own
       analysis, calibrated on release 1.2.
     - sign-off ir at dtg_top_1100 and dtg_top_reduced_1100; make
       ir-estimate GRADE=1100
   * - G2
     - The plan allowed an RTL stage but kept the partition outlines. A
       slice has about 57 um2 left below the floorplan check's 54%, and a
       registered 512-bit word needs at least 149 um2.
     - moderate
     - The plan states the area left in each partition and that a larger
       stage takes width from the channels. The outlines are no longer
       part of the drop-in claim.
     - make targets (starting utilization); no stage was added
   * - G3
     - The plan rested the top's closure on the routed 1.0 GHz slack
       (+138.7 ps). From the placed figure (+45.1 ps) the top loses 91 ps
       and fails at placement, and the front-end's mapper falls to about
       -68 ps, with no decision stated.
     - moderate
     - The plan gives the first layout's figures of each level after
       placement, global routing and the final stage, the worst path
       class and the decision for each.
     - run record of the grade (paths before and after)
   * - G4
     - No threshold plan per level. The top's share was missing, and the
       claim that the whole SLVT budget was free was wrong.
     - moderate
     - The plan gives each level's share at 1.0 GHz and at the grade's
       first layout and the budget left.
     - make targets (threshold mix) and scripts/cell_mix.tcl at every
       stage
   * - G5
     - The shift-mode clocks and the reset and crossing bounds of the
       grade were not stated, and the bounds stood in the outside-delay
       column of the budget table.
     - minor
     - The plan has a table of clocks and bounds for both grades, with
       the reason for one core period.
     - sign-off sdc, clocks and exceptions at every level of the grade
   * - G6
     - The plan quoted 16 latency cycles while another section called the
       figure unmeasured, and a stage on the trigger path would reach the
       frame number proof's 14-cycle assumption.
     - minor
     - The plan quotes the testbench's measured figure (16 cycles in
       release 1.2) and requires the proof on the grade's copy for a stage
       on the trigger path.
     - sign-off goals bench_trigger_latency_cycles at dtg_top_1100
   * - G7
     - The drop-in list named the spare groups, which are placed again
       from a new netlist, and did not name the check of the pins.
     - minor
     - The drop-in claim is the die, the top-level pins and the supply
       bumps, held by the pin comparison against release 1.2. Spares are
       placed again at about 1%.
     - make compare-pins-release GRADE=1100; make size GRADE=1100

Testbench period patch
----------------------

The grade's patch of the testbench (``grade/1100/tb-period.patch``) was
reviewed once, with only the interface document, the locked testbench and
the patch at hand, for any check that it weakens or any behaviour that it
changes beyond its two items. The review found no weakened check. Rows P1
to P9 are its findings. The patch was not edited after the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - P1
     - The floor of the ring pause at 1.0 ns equals the old integer
       division for every positive count, and both give no pause for a
       negative one.
     - none
     - No change.
     - the twelve runs at 1.0 ns on release 1.2's copy with and without
       the patch, same RESULT and FIGURE lines
   * - P2
     - At 909 ps the pause shrinks from 209,414 to 190,358 ring periods,
       so frame_carry fits its 2.2 million-cycle watchdog. The ring is
       idle during the pause and every later check of the run can still
       fail.
     - intended
     - No change.
     - frame_carry at dtg_top_1100 and dtg_top_reduced_1100 in the bench
       and at gate level (2,112,440 cycles)
   * - P3
     - The second hunk's context is not the locked testbench's, because
       the patch is made on the copy that carries the trigger rearm's
       bench change.
     - process
     - The grade's copy applies the patch after that change, exactly (no
       fuzz, no offset). The rearm's bench change has its own record.
     - make grade-source GRADE=1100
   * - P4
     - At 1.0 ns every delay of the testbench falls on the same time at
       100 fs as at 1 ps, and no line prints a time.
     - none
     - No change.
     - the twelve runs at 1.0 ns, as P1
   * - P5
     - At 909 ps the clock runs at exactly 0.909 ns, the period that the
       ring predictions use, and the minimum core reset of 56 cycles still
       spans five ring periods.
     - intended
     - No change.
     - the sign-off command's clock line (0.909000) in every run of the
       four grade configurations
   * - P6
     - At exactly 909 ps a falling edge of the core clock meets an edge of
       the ring clock once in about 5,000 cycles, and the order of the
       testbench's core and ring steps in that time step is the
       simulator's choice.
     - changes 909 ps only
     - Kept, and listed as a weakness of the testbench. Rising edges of
       the two clocks never meet, so the design sees no such race.
     - the duration run at seeds 1 to 20 at 909 ps (plain build), every
       run of the grade in both builds
   * - P7
     - The ring phase moves 1 ps a ring period at 909 ps, against 10 ps at
       910 ps, so each test sweeps the phases fewer times.
     - changes 909 ps only
     - No change. The checks are windows.
     - coverage at the grade (lines and branches 100% at both tops, run
       signoff-5396743)
   * - P8
     - A ``timescale`` directive stays in force for files compiled after
       the testbench.
     - possible change at 1.0 ns
     - The testbench is the last source of every build that the sign-off
       command makes. Only the command's own probe follows it, with its
       own ``timescale``, and the netlists and models before it have no
       delays. The patch applies to the grade alone.
     - the sign-off command's build lines (bench, coverage, gate level,
       mutants); the runs of P1
   * - P9
     - Clock and predictions agree only for periods that are a multiple of
       200 fs. A period of 0.90909 ns would be rounded again.
     - none at 1.0 ns and 909 ps
     - No check added, because the patch changes no check.
     - noted as a limit of the testbench

Memory clock gates
------------------

The plan of the grade's power recovery (the memories' clock gates) was
reviewed once, with only the requirements, the interface document and the
plan at hand, by working the cases at the gated macros through it: the
cycles after each reset, the ring's writes between frames, back-pressure
on the density stream, scan shift and capture, an unknown enable, the
gates' enable timing and the power figures. Rows M1 to M12 are its
findings. The plan's wording was mended for M1, M10 and M12. The patch
was written before the review ended and was not changed after it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - M1
     - The plan did not say what a macro's read data does after an edge
       with its enable low. If it went unknown there, the ungated design
       could never use it, and gating would only hide a late use.
     - question
     - The macros' models keep the last word read while the enable is
       low, and the plan now says so. Gated and free-running clocks then
       give the same read data in every cycle.
     - make memory-gate-proof (each of the four macro models, gated
       against free-running)
   * - M2
     - Each gate's enable must be exactly its macro's chip enable, and
       the two macros of a count pair must share it in every cycle.
     - risk
     - The gate takes the same signal that drives the macro's chip enable
       (a pair's enable drives both of its macros' pins).
     - make memory-gate-proof; the sign-off equivalence of every netlist
       with the grade's RTL
   * - M3
     - A core reset during an access, and the mask sweep after reset,
       must keep their macro accesses.
     - none
     - No change. The sweep's writes hold the mask's enable high.
     - the testbench's reset runs at every level of the grade, RTL and
       final netlist
   * - M4
     - Before the first reset an unknown enable makes the gated clock
       unknown. A simulator that did not take a rise to X as an edge
       would hold a known read port where the free clock gives X.
     - risk, simulation only
     - No change. The four-state reset simulation checks the control
       outputs after reset. No mutant forces an enable to X.
     - make xcheck GRADE=1100, both outlines
   * - M5
     - Ring writes between frames (the mask write after the last column)
       need the mask's enable high in their cycle.
     - none
     - No change.
     - the testbench's ring and frame_carry runs
   * - M6
     - Data read from a macro and used over several cycles (a column's
       eight beats, a history word, a mask word) must not depend on a
       read port that a gated clock would hold differently.
     - question
     - The read port holds in both cases (M1), so any such use sees the
       same word.
     - make memory-gate-proof; the testbench's backpressure run
   * - M7
     - In scan shift the gates are open, as the macros' clocks were. In
       capture a macro is clocked only with its enable high. The chains
       do not change, and the gates' own faults are not observed.
     - none
     - No change. The project has no test-pattern generation, so the
       gates' fault coverage is not measured.
     - make scan-sim GRADE=1100 SCAN_STAGE=final, both outlines
   * - M8
     - The enable must settle before the edge at the gate, which arrives
       earlier than at the macro, and the macros' input hold can move
       with their new clock arrival.
     - risk
     - Judged on the routed layouts at sign-off, SS and FF, functional
       and shift modes, with the enable paths' own slack in the run
       record.
     - the sign-off timing of dtg_slice_1100 and dtg_frontend_1100
   * - M9
     - In zero-delay netlist simulation a macro's clock now passes the
       gate's AND and can rise after a short input path has changed.
     - risk
     - No change.
     - the testbench on the synthesized and final netlists of the grade
       (sign-off's gate-level runs)
   * - M10
     - The plan said "less the gates' own power", and the enables' shares
       are those of a workload at about half the full input rate.
     - error (wording)
     - Mended: "before the gates' own power"; the plan states the input
       rate, the saving at the full rate (about 69 mW) and that the
       figures are estimates.
     - the sign-off power of every level of the grade
   * - M11
     - The saving shows only if sign-off's power gives each gated clock
       its simulated activity.
     - risk
     - The sign-off activity of each macro's clock pin is compared with
       its enable's share in the run record.
     - the sign-off power of dtg_slice_1100 and dtg_frontend_1100
   * - M12
     - The plan said that ``grade/1100`` holds no RTL change, against its
       two RTL patches, and did not cite a run for the claim that no port
       changes.
     - error (wording)
     - Mended: the grade needed no RTL change for timing. The port claim
       rests on the runs in M1 to M9.
     - as M1 to M9

32-row derivative
-----------------

The plan of the 32-row derivative was reviewed once, with only the
requirements, the plan and the derivative's section of the interface
document at hand, by working cases at its limits and at mode changes
through it: bins that clamp to row 31 and bins at row 0, a column's last
beat and a map's last beat under back-pressure, a ring strobe between
spectra, a mask write of a column, scan shift and capture through the
gated memories, the first spectrum after each reset and history depths 4
and 16. Rows R1 to R9 are its findings. The review found no fault in the
row clamp, the count and mask word layouts, the macro count and power, the
four-cycle slot with two count macros, the trigger latency, both history
depths, the memory clock gates and the resets. The derivative's first RTL
patch was being written while the review ran, and the interface section
and the plan were mended after it for R3, R6, R7, R8 and R9.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - R1
     - The plan gave the derivative no floorplan. The 64-row slice's
       outline without two count macros leaves 25% utilization, and a
       slice with the count macros stacked is about 1.0 times as wide as
       tall at the top, so the top needs another arrangement.
     - high
     - The plan's Floorplan and Outline sections of the derivative give the
       slice, whose count macros stand one above the other, and the top,
       whose array of partitions has strips of top rows beside it for the
       1.3 outline. The derivative has one outline and no reduced one.
     - make signoff-r32 (first full pass); make targets GRADE=r32; the
       routing trials in runs/2026-12-27-derivative-first-pass.rst
   * - R2
     - No 32-row model or testbench was planned, and a 64-row prediction
       of a bin at 0x2000 differs from the derivative's.
     - high
     - The locked testbench and model take ROWS from dtg_pkg. The
       testbench's cases take their rows modulo ROWS
       (``grade/r32/tb-rows.patch``), which changes stimulus only.
     - the twelve runs at every derivative level; make
       derivative-bench-bad (a copy whose mask writes take data bits
       63:32 fails); the mapper's clamp branch in the front-end's branch
       coverage
   * - R3
     - The rules let two columns' beats arrive in one cycle when requests
       to two slices are one cycle apart, or leave the stream's pace
       unstated.
     - medium
     - The interface now says that any two readout requests are at least
       8 cycles apart, so a map takes 4096 cycles without back-pressure.
       The RTL already kept that spacing.
     - make derivative-readout-pace (any two requests at least 8 cycles
       apart in all 12 tests) and -bad (a 6-cycle spacing, the front-end's
       mutant 2, which the locked testbench passes, fails)
   * - R4
     - A mask write applied at a spectrum's end could meet the next
       spectrum's column-0 mask read.
     - medium
     - No change. The interface's rules on when commands are applied and
       on a mask write meeting a mask read give the outcome, unchanged at
       32 rows.
     - the ring run against the model; whether a run applies a mask
       write in the cycle of that case was not checked
   * - R5
     - The outcome of a mask write that arrives during INIT was not
       stated in the derivative's section.
     - medium
     - No change. The interface holds WRITE_REG, MASK_WRITE and CLEAR
       during INIT, as at 64 rows.
     - the core_reset and ring runs; whether a run sends a mask write
       during INIT was not checked
   * - R6
     - The scan chains' lengths at 32 rows were not stated.
     - medium
     - The interface says the chains keep their number, ports and order
       of levels, with lengths from the derivative's flops.
     - make scan-sim GRADE=r32 (16 chains of 662 or 663 flops and the
       ring's chain of 315 shift)
   * - R7
     - A smaller build in the repository sits against the rule of one
       design at full size without a stand-in.
     - medium
     - The plan says that the derivative is a product of its own at an
       accepted row count, signed off at full size, and that the 64-row
       block stays the design of the plan.
     - the plan
   * - R8
     - The plan did not say whether the top changes, nor what is written
       in the mask's bits 63:32.
     - low
     - The top's ports are unchanged and its inner mask wires are ROWS
       bits wide. Bits 63:32 are written as 0 by every write, the sweep
       included.
     - make derivative-bench-bad; the sign-off equivalence of the
       derivative's netlists with its RTL
   * - R9
     - The 1.1 GHz grade's section spoke of one RTL change where the
       derivative's spoke of two.
     - low
     - The grade's section names both patches.
     - the plan
