Lefkada-DTG design plan
=======================

Lefkada-DTG is the density trigger of a real-time spectrum analyzer. It
receives 2048-bin spectra from the FFT engine at four bins per core cycle,
keeps a 512-column by 64-row density map of the last 4 to 16 spectra, and
raises a trigger when, in each of a programmed number of consecutive
spectra, some masked cell of that map is above a threshold. The same map is
read out as 8-bit density for the display. The block is built in ASAP7 at
1.0 GHz as one front-end partition, four copies of one slice partition and
a top level, with about 107,000 cells and 29 SRAM macros.

What is seen at the ports and in the registers is specified in the
Lefkada-DTG interface document. This plan gives the structure behind it.

Data flow
---------

A spectrum is 512 beats of 64 bits. Beat j carries bins 4j to 4j+3, which
form display column j. Column j is owned by slice j mod 4 as its local
column k = j div 4, so each slice receives one column every fourth cycle
and has a four-cycle slot for it.

#. The top registers the input beat next to the west pins and carries it
   to the front-end.
#. The front-end frames the spectrum and maps each bin to an 8-bit row code
   (reference subtract, scale multiply, clamp to 0 to 63).
#. The top distributes each column's four codes to the owning slice.
#. The slice reads the column's 512-bit count word (64 cells of 8 bits), the
   aged codes of the same column from the spectrum that leaves the window,
   and the column's 64 mask bits. It adds the new hits, subtracts the aged
   ones, writes the word back, stores the new codes in the history ring and
   compares every updated cell with the threshold. A masked cell above
   threshold marks the column, and the slice keeps an over flag for the
   spectrum.
#. At the end of each spectrum the four slice flags return to the
   front-end. The duration timer counts consecutive over spectra, and when
   the count reaches the programmed duration the front-end issues the
   trigger with the 48-bit frame number and writes a log entry.
#. In parallel the front-end requests columns from the slices for the
   display. Each slice reads count words in cycles that the update leaves
   free and returns them on its 64-bit readout bus. The front-end scales
   each count to 8-bit density, saturating at 255, and sends eight cells per
   beat through a 32-beat FIFO at the east edge of the top, which returns
   credits.
   A column is requested only when the FIFO has room for all eight of its
   beats, so back-pressure never drops a beat.

The trigger needs a masked region to stay over, not one cell. A timer for
each of the 32,768 cells would need more memory than the 29 macros, and
the front-end has a single duration timer.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 40 16

   * - Level
     - Module
     - Instances
     - Contents
     - Cells, estimated
   * - top
     - dtg_top
     - 1
     - input and output registers, code distribution, readout and flag
       pipelines, register ring and command port, density FIFO, reset
       synchronizers, scan ports
     - 9,000 own
   * - front-end
     - dtg_frontend
     - ``u_frontend``
     - framing, bin mapper, command engine and settings, trigger qualifier
       (duration timer, frame counter), trigger log, readout sequencer and
       density scaler
     - 18,000
   * - slice
     - dtg_slice
     - ``u_slice0`` to ``u_slice3``
     - count store and its update pipeline, history ring, mask store,
       threshold compare, readout engine
     - 20,000 each

The sizing parameter ROWS in the package dtg_pkg is 64. The requirements
accept 32 to 64 rows in steps of 32, since the count store takes two
64x256 macros for each 32 rows. Macros, clock gates and synchronizers are
instantiated only through the wrappers dtg_sram_*, dtg_clock_gate,
dtg_sync and dtg_reset_sync. The cell counts above are the planning
estimates, and the synthesized counts are not measured yet.

Memories
--------

Every macro is a single-port ASAP7 fakeram that does one read or one write
per cycle and gives read data in the next cycle. The kit's Liberty for
these macros is typical-only, so every timing figure that rests on it is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 28 18

   * - Use
     - Macro
     - Words x bits
     - Instances
     - Total
   * - count store
     - fakeram7_64x256
     - 64 x 256
     - ``u_count0`` to ``u_count3`` in each slice
     - 16
   * - history ring
     - fakeram_256x128
     - 256 x 128
     - ``u_hist0``, ``u_hist1`` in each slice
     - 8
   * - mask store
     - fakeram7_128x64
     - 128 x 64
     - ``u_mask`` in each slice
     - 4
   * - trigger log
     - fakeram_256x64
     - 256 x 64
     - ``u_log`` in the front-end
     - 1

Count store
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Macro
     - Contents
     - Address and bits
   * - C0
     - rows 0 to 31, even local columns
     - address k div 2, bits [8r+7:8r] hold row r
   * - C1
     - rows 0 to 31, odd local columns
     - address k div 2, bits [8r+7:8r] hold row r
   * - C2
     - rows 32 to 63, even local columns
     - address k div 2, bits [8r+7:8r] hold row 32+r
   * - C3
     - rows 32 to 63, odd local columns
     - address k div 2, bits [8r+7:8r] hold row 32+r

Pair 0 is C0 with C2, and pair 1 is C1 with C3. Local column k is in pair
k mod 2, so one column's 512 bits come from two macros in one read. Each
column is read once and written once in its slot. The beat valid travels
to the slice ahead of the codes by PRE_LEAD = 2 cycles and issues the
reads, and the write follows the codes by a fixed number of cycles.
Consecutive columns of a slice alternate pairs and arrive at least four
cycles apart, gaps in tvalid included, so a pair is busy for at most two of
every eight cycles. Readout reads take only cycles that the update leaves
free. The first spectrum of a new accumulation issues no count or history
reads, so a short spectrum followed at once by a new one cannot put a read
and a write on one pair in one cycle.

Accumulation restarts without a sweep. The first spectrum of a new
accumulation writes new hits only, and aged codes are subtracted only from
spectra added after that start, which a per-slice count of spectra since
the start decides. Until the first spectrum has written a column, the
readout returns zero for it.

History ring
~~~~~~~~~~~~

An entry is 32 bits (four 8-bit codes), so a 128-bit word holds four
columns. Spectrum n of an accumulation uses slot s = n mod 16. Slot s of
local column k is in macro s mod 2 at address (s div 2) x 32 + k div 4,
bits [32(k mod 4)+31 : 32(k mod 4)], with code i at [8i+7:8i] within them.
For each group of four columns the slice reads the aged word once and
writes the new word once. At DEPTH 16 the aged and new entries share a
word, and the read comes before the write.

Mask store and trigger log
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mask word k holds the 64 mask bits of local column k, bit r for row r. It is
read once per column and written from the register ring in a free cycle
after the slice has read its last column of the current spectrum, so a
write applies from the next spectrum. After reset each slice writes zeros
to its 128 mask words, which is why the front-end discards input for
INIT_CYCLES = 160 cycles.

The trigger log is addressed by entry index and each word is
``{12'b0, flags[3:0], frame[47:0]}``. It is a circular buffer with a write
pointer and an entry count, read through the register ring.

Pipeline and trigger latency
----------------------------

The latency bound is 19 core cycles from the cycle in which the last beat
of a spectrum is on the input pins to the cycle in which ``trig_pulse`` is
high. Every partition port is registered next to its pin on both sides,
and the top's own paths run flop to flop through the channels, so every
register counts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Level
     - Cycles
   * - input register next to the west pins
     - top
     - 1
   * - front-end input register (framing stage)
     - front-end
     - 1
   * - subtract, multiply, clamp (the last is the output register)
     - front-end
     - 3
   * - code distribution across the channel
     - top
     - 1
   * - slice input register
     - slice
     - 1
   * - hit decode and update add
     - slice
     - 2
   * - threshold compare, mask and column OR
     - slice
     - 1
   * - spectrum over flag (output register)
     - slice
     - 1
   * - return across the channel
     - top
     - 1
   * - front-end input register
     - front-end
     - 1
   * - slice OR and duration timer
     - front-end
     - 1
   * - trigger register (output register)
     - front-end
     - 1
   * - output register next to the north pins
     - top
     - 1
   * - total
     -
     - 16

Three cycles of the bound are held for timing closure. The last column of a
spectrum is in slice 3, and slices 0 to 2 finish one to three cycles
earlier. The testbench reports the largest latency seen as the figure
trigger_latency_cycles and the sustained input rate as spectrum_cycles
(core cycles per spectrum, all spectra accepted, 512 at most). Neither is
measured yet.

The closing path of each slice is the count loop. The 512-bit word leaves
two macros, passes through 64 adders and 64 threshold compares, and returns
to the same macros within the column's four-cycle slot, with the mask read
alongside. Whether it closes depends on macro placement, and its margin
rests on the typical-only SRAM Liberty, so it is an estimate until the
slice is routed.

Framing and configuration
-------------------------

The input has no back-pressure, so every beat is taken, and tvalid may fall
inside a spectrum. After reset the front-end waits out INIT, then discards
beats up to and including the first TLAST, then counts beats. A spectrum
whose TLAST is not on beat 511 is a framing error, which abandons the
spectrum and starts a new accumulation. A new accumulation also starts
after reset, on a change of DEPTH and on CLEAR.

The register ring runs on ``ring_clk``. A strobe copies the 128-bit shift
register into a command hold register and loads it from a status hold
register in the same edge, and a four-phase handshake through dtg_sync
carries the request into the core. The core applies NOP and LOG_READ at
once, and every other command at once when no spectrum is being received
and otherwise right after the current spectrum's last beat. Every unit
takes its settings when the first column of a spectrum reaches it, so a
spectrum is processed with one set of settings although the pipeline spans
two spectra for a few cycles. The interface document gives the exact rules
(sections Spectrum framing, Register ring and When commands are applied).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Registers
   * - clk
     - ``clk``
     - 1.0 ns
     - 10 ns
     - all but the ring
   * - ring_clk
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring shift, hold and status registers, handshake request

The clocks are asynchronous. Only the ring's request and acknowledge cross,
each through dtg_sync (two plain flops), and the hold and status registers
are sampled only while the handshake keeps them stable.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
passes through dtg_reset_sync at the top, which has two flops with
asynchronous clear followed by two plain flops on the same clock and a
multiplexer that takes the pin in ``test_mode``. The plain flops make the
assertion reach the logic on a clock edge, so a reset never lands between
the edges at which the ring's command and request registers change. The
partitions see the core reset as a synchronous active-low ``rst_n``. All
logic uses synchronous reset, because ASAP7's scan flops have no
asynchronous reset. ``rst_n`` must be low for at least 16 ``clk`` cycles
and three ``ring_clk`` periods, and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with the clock
running. The interface document derives these lengths and gives what a
reset of one domain does to the other (section Resets).

The sign-off modes are func and shift. In shift, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz.

Scan
~~~~

Full scan replaces every flop except the four asynchronous-clear flops of
the reset synchronizers, which need a clear that no ASAP7 scan flop has,
and the first stages of the request and acknowledge synchronizers. In
``test_mode`` the reset synchronizers are bypassed. No chain mixes clocks.

Scan chains
"""""""""""

The chains are stitched after the first global placement of each level, by
location, and both ends of every chain lie near its pins. The lengths below
come from the chain reports of the stitched global placement of each level
(``make place-<level>``), on which the scan shift simulation passed.

.. list-table::
   :header-rows: 1
   :widths: 15 30 15 15 25

   * - Chain
     - Level
     - Clock
     - Flops
     - Run
   * - 3s to 3s+2
     - slice s, three each
     - ``clk``
     - 824 each
     - slice placement
   * - 12
     - front-end
     - ``clk``
     - 545
     - front-end placement
   * - 13
     - front-end
     - ``clk``
     - 544
     - front-end placement
   * - 14
     - top core flops
     - ``clk``
     - 2,869
     - top placement
   * - 15
     - top ring flops
     - ``ring_clk``
     - 315
     - top placement

Every SDFH stage inverts, so a chain of odd length returns the complement of
the bits shifted in. The chains hold 14,161 flops, and six flops stay out of
them.

Clock gating
~~~~~~~~~~~~

Clock gates are dtg_clock_gate, around ICGx1_ASAP7_75t_R with its scan
enable tied to ``scan_en``. They gate the count, history, readout and log
pipelines, the density FIFO and the ring's hold registers. A flop behind a
gate has no reset, or its gate is enabled while the reset is asserted so
that the flop sees the reset.

Timing
------

The slow corner is SS at 0.63 V and 100 C, and the fast corner is the
kit's FF library at 0.77 V. Every mode is timed at both with 5% derates on
cells and nets, and hold is met at both. Clock uncertainty is 30 ps for
setup and 8 ps for hold in every mode.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Budget
     - Clock
   * - spectrum input (west)
     - input 450 ps
     - ``clk``
   * - density output and ``tready`` (east)
     - 500 ps
     - ``clk``
   * - trigger output (north)
     - output 550 ps
     - ``clk``
   * - register ring
     - 4 ns
     - ``ring_clk``
   * - scan ports in shift
     - 4 ns
     - clock of the chain
   * - every registered partition port
     - 650 ps
     - ``clk``

Ports are timed from the mean clock arrival at their registers, as the
requirements define the budgets, so the insertion delay does not count
against them. The registers of each top interface are clocked from one
branch of the tree to stay within sign-off's spread about that mean.

A partition's SDC puts 650 ps of external delay on each registered port,
which leaves 320 ps for the path between the port and its register after
setup uncertainty and before derates. The top's paths between partitions run from a partition
output flop through one channel register to a partition input flop. Flat
timing across the levels checks these real paths. SLVT cells are at most
32% of the cells of every level. The fakeram hold time needs about 50 ps
of data delay at every corner, which is an estimate from the typical-only
Liberty, so the channels next to macro pins leave room for hold buffers.

Floorplan
---------

Sizes
~~~~~

Areas are planned at 0.11 um2 a cell, which is an estimate. Utilization is
standard-cell area over core area less macro area, measured by the
project's own script. The macro sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 22 22

   * - Macro
     - Size (um)
     - Area (um2)
     - In a slice
     - In the front-end
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 4, 6,224.4 um2
     -
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 2, 2,809.0 um2
     -
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 361.2
     - 1, 361.2 um2
     -
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     -
     - 1, 702.2 um2

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 14 14 12

   * - Partition
     - Outline (um)
     - Area (um2)
     - Macros (um2)
     - Free (um2)
     - Cells (um2)
     - Utilization
   * - slice
     - 129 x 105
     - 13,545
     - 9,394.5
     - 4,150.5
     - 2,200
     - 53%
   * - front-end
     - 33 x 140
     - 4,620
     - 702.2
     - 3,917.8
     - 1,980
     - 51%

The outlines are sized for the 52% starting utilization of the
requirements and rounded to about 1 um, which leaves the slice one point
above and the front-end one point below.

The die is about 315 um by 242 um (76,230 um2), 1.30 times as wide as tall.
Its north 8%, 19.36 um, holds only top logic, because the later outline
removes that strip while the partitions stay as they are. The four slices
stand in a two by two array, and the front-end is a column between the two
halves, so each slice's port edge faces the front-end across one channel.
Slices 0 and 2 are west of it in orientation R0, and slices 1 and 3 east of
it in MY.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Direction
     - Sum
     - Left
   * - across
     - 2 x 129 + 33 + 2 x 12 = 315 um
     - 0 um at the west and east edges
   * - up, below the north strip
     - 2 x 105 + 12 = 222 um of 242 - 19.36 = 222.64 um
     - 0.64 um at the south edge

With the channels at the 12 um limit, the slices reach the west, east and
south edges of the die. A narrower channel leaves its difference as margin
at those edges. The front-end column is 140 um tall, so 82.64 um of the
column between the slices is left above and below it for top logic.

The top's own logic sits in the channels and around the front-end. The
input registers take the west half of the horizontal channel and the
density registers and FIFO its east half. The trigger output registers sit
in the north strip in the base outline, and the ring, reset synchronizers
and scan logic below the front-end. The top has 9,000 cells (990 um2) in
about 17,400 um2 of channels, strip and column ends, of which about
11,300 um2 remain in the reduced outline.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Edge
     - Pins
     - Where
   * - west
     - 66
     - spectrum input, at the end of the horizontal channel
   * - east
     - 67
     - density output, at the end of the horizontal channel
   * - north
     - 49
     - trigger, within the column between the slices
   * - south
     - 41
     - clocks, resets, ring and scan, within the column between the slices

Because the slices reach the west, east and south edges, the top's pins
there can only sit where a channel or the centre column meets the edge.
The north pins are placed within the centre column too, since in the
reduced outline the slices reach the north edge as well. A slice has 207
signal ports for its port edge of 105 um, and the front-end 808 for its two
long edges of 140 um. Both are far below the M4 and M6 track counts of
those edges.

Inside a slice
~~~~~~~~~~~~~~

The four count macros face a central datapath channel with their pin edges
(pins on M4 along one edge). C0 and C2 stand on one side in MY and C1 and
C3 on the other in R0. The update datapath for rows 0 to 31 lies between C0
and C1, and that for rows 32 to 63 between C2 and C3. Across the slice the
history and count macros take
2 x 16.72 + 2 x 33.25 = 99.94 um, which leaves about 29 um for the datapath
channel and the macro halos. The two count macros on a side take
2 x 46.8 = 93.6 um of the 105 um height.

The history macros stand on the outer edges, and the mask macro beside the
history macro on the port side. At the end of the datapath channel it would
need 93.6 + 21.6 = 115.2 um of height. Note that stacked on the history
macro it needs 84 + 21.6 = 105.6 um, which is 0.6 um more than the planned
slice height, so the slice's first floorplan, which has not run yet,
settles either a slightly taller slice or the mask macro's place across the
port side.

Power
-----

Each partition's grid ends in M6 straps, which are its power pins. The
top's M8 and M9 mesh drops onto those straps and onto the rails of the
channels, and the stacked vias through M7 stay outside the stripes left to
the chip. The supply bumps are the top's power sources. Static IR drop is
at most 3% per rail in total, shared as 1.0% inside a partition and 2.0%
from the bumps to the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - mW each
     - Per slice
     - Block
   * - fakeram7_64x256
     - 1.5
     - 6.0
     - 24.0
   * - fakeram_256x128
     - 1.5
     - 3.0
     - 12.0
   * - fakeram7_128x64
     - 0.8
     - 0.8
     - 3.2
   * - fakeram_256x64
     - 1.0
     -
     - 1.0
   * - total
     -
     - 9.8
     - 40.2

The cell power comes from the testbench's sustained workload and is not
measured yet, nor is any IR drop.

Routing layers
--------------

Partitions route on M1 to M6. The top routes on M1 to M7, and a third of
the M7 tracks is left to the chip's buses by routing blockages in regular
stripes. M7 runs vertically at a 64 nm pitch, so of about 4,920 tracks
across 315 um some 1,640 are left free. The four 64-bit readout buses and
the code distribution use the rest. M8 and M9 carry only power.

Outline change
--------------

After the base closes, a strip of 8% of the die height (19.36 um) is taken
off the north edge, which gives a die of 315 um by 222.64 um. The
partitions' netlists and layouts are frozen and may only move. The top
keeps its logic and is placed, buffered and routed again within the same
12 um channel limit. West, south and east pins keep their positions and
layers. North pins move down with the edge in the same order and on the
same layers. Both outlines are delivered, with a pin comparison that shows
the three kept edges unchanged.

Open points
-----------

* The floorplan derivation leaves no margin at the west, east and south
  edges with 12 um channels, and 0.64 um vertically.
* Stacking the mask macro on a history macro needs 0.6 um more than the
  planned slice height.
* Every SRAM timing figure, including the count loop's margin and the
  macros' hold, rests on the typical-only Liberty and is an estimate.
* Cell counts, chain lengths, timing, power, IR drop and the testbench's
  figures are not measured yet.
