Lefkada-DTG design plan
=======================

Lefkada-DTG is the density trigger of a real-time spectrum analyzer. It
receives 2048-bin spectra from the FFT engine at four bins per core cycle,
keeps a 512-column by 64-row density map of the last 4 to 16 spectra, and
raises a trigger when, in each of a programmed number of consecutive
spectra, some masked cell of that map is above a threshold. The same map is
read out as 8-bit density for the display. The block is built in ASAP7 at
1.0 GHz as one front-end partition, four copies of one slice partition and
a top level, with about 65,000 placed standard cells and 29 SRAM macros.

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
   :widths: 10 13 16 37 12 12

   * - Level
     - Module
     - Instances
     - Contents
     - Cells, synthesized
     - Cells, placed
   * - top
     - dtg_top
     - 1
     - input and output registers, code distribution, readout and flag
       pipelines, register ring and command port, density FIFO, reset
       synchronizers, scan ports
     - 5,680 own
     - 11,775 own
   * - front-end
     - dtg_frontend
     - ``u_frontend``
     - framing, bin mapper, command engine and settings, trigger qualifier
       (duration timer, frame counter), trigger log, readout sequencer and
       density scaler
     - 5,120
     - 7,159
   * - slice
     - dtg_slice
     - ``u_slice0`` to ``u_slice3``
     - count store and its update pipeline, history ring, mask store,
       threshold compare, readout engine
     - 8,520 each
     - 11,465 each
   * - block
     -
     -
     -
     - 44,880
     - 64,794

The sizing parameter ROWS in the package dtg_pkg is 64. The requirements
accept 32 to 64 rows in steps of 32, since the count store takes two
64x256 macros for each 32 rows. Macros, clock gates and synchronizers are
instantiated only through the wrappers dtg_sram_*, dtg_clock_gate,
dtg_sync and dtg_reset_sync.

The synthesized counts come from the first synthesis of each level. The
placed counts are the standard cells of each level's final layout
(``make size``), with the clock tree, port, repair and hold buffers and
without taps, end caps, fill and spare cells (run release-1.1). Buffers
and inverters are 40% of the slice's placed cells, 46% of the front-end's
and 61% of the top's own,
where the scan enable tree, the port buffers and the hold buffers on the
partitions' boundaries sit. The requirements estimated about 107,000
cells (20,000 a slice, 18,000 for the front-end and 9,000 for the top).
Every unit and macro is at its specified size and ROWS is at its largest
accepted value, so the measured 64,794 placed cells are the design's size,
and no logic is added to reach the estimate. The spare cells (Spare cells)
add 740 cells with their ties.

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

The core's side of the handshake is the command port (dtg_cmd_port) at the
top. When the synchronized request rises it copies the command from the
hold register into its command copy register and issues it to the
front-end, and it raises the acknowledge when the front-end completes the
command. It takes one command at a time. A ring reset drops the request,
and the core then completes the command without an acknowledge. A request
that rises while such a withdrawn command is still being completed is
copied into the command copy register and kept, and the command port
issues it as soon as the withdrawn command completes. The copy register is
free for this because the front-end holds its own copy of the command that
it applies. If a second ring reset drops the kept command's request as
well, the command port holds the acknowledge high until it issues the kept
command. The ring then sees the handshake busy, and it ignores and counts
every strobe in that time (status bit 126 set). A core reset drops a kept
command. Release 1.1's frozen RTL has no kept command, and
``eco/05-command-keep.patch`` adds it.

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
bypass that takes the pin in ``test_mode``. The plain flops make the
assertion reach the logic on a clock edge, so a reset never lands between
the edges at which the ring's command and request registers change. The
bypass's pin term (``test_mode`` and the pin) is a kept net, so it is a
gate of its own, and its output is ORed with the last plain stage gated by
the inverse of ``test_mode``. With ``test_mode`` at 0 that gate blocks the
pin, and the raw reset reaches only the two asynchronous-clear stages.
Merged into the reset logic behind it, the select would leave the pin a
timed path to every register of the domain. Sign-off's crossing check
holds this in the functional mode, where the bypass is not a listed
crossing. In release 1.1's frozen RTL the bypass is a multiplexer, and
``eco/06-reset-bypass.patch`` makes the gate. The partitions see the core
reset as a synchronous active-low ``rst_n``. All logic uses synchronous
reset, because ASAP7's scan flops have no asynchronous reset. ``rst_n``
must be low for at least 16 ``clk`` cycles and five ``ring_clk`` periods,
and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with the clock
running. The interface document derives these lengths and gives what a
reset of one domain does to the other (section Resets).

The sign-off modes are func and shift. In func, ``scan_en`` and
``test_mode`` are held at 0 by case analysis. In shift, ``test_mode`` is
held at 1 and both clocks run at 100 MHz. ``scan_en`` is left free there,
so its paths to the scan flops and clock gates are timed against its 4 ns
input budget at SS and FF in every level and outline, and the functional
paths are timed at the 10 ns shift period as well. At the top ``scan_en``
reaches both domains, so it arrives 4 ns after either clock. The registers
and clock gates of each domain are timed against their own clock, and the
arrival from the other clock is bounded by a maximum delay of one shift
period (10 ns) in place of the crossing's core period.

Scan
~~~~

Full scan replaces every flop except the four asynchronous-clear flops of
the reset synchronizers, which need a clear that no ASAP7 scan flop has,
and the first stages of the request and acknowledge synchronizers. In
``test_mode`` the reset synchronizers are bypassed. No chain mixes clocks.

Scan chains
"""""""""""

The chains are stitched after the first global placement of each level, by
location, and both ends of every chain lie near its pins. Each partition
stitches its own chains. The top then lengthens each partition chain with
its own core flops that lie nearest the way from the partition's scan
output to the top's scan output, and puts the rest of its core flops in
chain 14, so that the 15 ``clk`` chains hold 923 or 924 flops each
(13,846 core flops over 15 chains). The longest chain sets the shift
cycles of every pattern. The lengths below come from the chain reports of
the stitched global placement of each level (``make place-<level>``), and
the scan shift simulation passed through all 16 chains of the final
netlists (``make scan-sim SCAN_STAGE=final``).

.. list-table::
   :header-rows: 1
   :widths: 12 36 12 20 20

   * - Chain
     - Segments
     - Clock
     - Flops
     - Total
   * - 3s to 3s+2
     - slice s chain 0 to 2, then top core flops
     - ``clk``
     - 824 + 99 (chain 0: 824 + 100)
     - 923 (chain 0: 924)
   * - 12
     - front-end chain 0, then top core flops
     - ``clk``
     - 545 + 378
     - 923
   * - 13
     - front-end chain 1, then top core flops
     - ``clk``
     - 544 + 379
     - 923
   * - 14
     - top core flops
     - ``clk``
     - 923
     - 923
   * - 15
     - top ring flops
     - ``ring_clk``
     - 315
     - 315

Every SDFH stage inverts, so a chain of odd length returns the complement of
the bits shifted in. The chains hold 14,161 flops, and six flops stay out of
them. The ring chain is on its own clock, which no other chain mixes in.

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
   * - ``scan_in`` and ``scan_out`` in shift
     - 4 ns
     - clock of the chain
   * - ``scan_en`` in shift
     - input 4 ns
     - both clocks at the top, ``clk`` in a partition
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

Every partition starts at 52% utilization, which is standard-cell area
over core area less macro area, measured by the flow's own script at the
floorplan from the synthesized netlist with its scan flops. The floorplan
check holds the partitions to 50 to 54% there. The macro sizes are those of
the kit's LEF views, and every macro has its signal pins on M4 along one
edge, the left one in R0. The figures in this section come from the runs
``make place-dtg_slice`` (commit a3118b5), ``make place-dtg_frontend``
(commit ce29752), and ``make place-dtg_top`` (commit a3118b5).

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

Partition sizes
~~~~~~~~~~~~~~~

The synthesized netlists came out far below the planning estimate, so the
partitions are sized from the cell area that the floorplan measures.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 16 14 12

   * - Partition
     - Cells (um2)
     - Macros (um2)
     - Core at 52% (um2)
     - Outline (um)
     - Core (um2)
     - Utilization
   * - slice
     - 1,536.3
     - 9,394.5
     - 12,348.9
     - 116.64 x 105.84
     - 12,345.2
     - 52.07%
   * - front-end
     - 835.6
     - 702.2
     - 2,309.2
     - 50.922 x 45.36
     - 2,309.8
     - 51.98%

Both outlines are whole sites (0.054 um) and rows (0.27 um), and the core
is the whole outline.

Inside a slice
~~~~~~~~~~~~~~

The slice height holds a history macro above the mask macro, 84 + 21.6 =
105.6 um, which rounds up to 392 rows (105.84 um) and leaves 0.24 um
between the two. Across the slice the history and count macros take 2 x
16.72 + 2 x 33.25 = 99.94 um of the 116.64 um. Of the 16.7 um left, each
pin channel between a history column and a count column takes 3.5 um and
the datapath channel takes 9.71 um.

The four count macros face the datapath channel with their pin edges. C0
and C2 stand west of it in MY, C1 and C3 east of it in R0. C0 and C1 stand
at the north edge and C2 and C3 at the south edge, so the update datapath
for rows 0 to 31 lies in the north half of the channel and that for rows
32 to 63 in the south half, and a strip of 12.24 um between the rows of
count macros joins both halves to the pin channels. The history macros
stand on the outer edges with their pins facing the count columns, so
u_hist0 is mirrored (MY) on the west edge and u_hist1 stays in R0 on the
east edge. The mask macro sits below u_hist1 on the port side in R0, with
its pins toward the east pin channel. u_hist0 stands at the south edge, so
the 21.84 um of rows above it feed the north half of the datapath while the
mask feeds the south half. With u_hist0 at the north edge, a trial global
route of the placed slice outside the flow, with a quarter of every
layer's tracks kept back, ended with 1,847 overflowing gcell edges, 5.8%
of the slice over capacity under the corner of u_hist0 and 212 mm of wire.
With u_hist0 at the south edge it ended with 249 edges, 1.4% and 192 mm.

Every macro has a keep-out of 1.0 um beside it, where its pins are, and of
two rows (0.54 um) above and below it, where it has none. No row enters a
keep-out, so no cell is placed there. The rows then cover 2,246 um2 of the
slice, and the synthesized cells fill 68.4% of them at the floorplan, so
global placement runs at a density of 0.75. The front-end's rows are
filled to 55.4% and its placement density is 0.65.

Each pin channel leaves rows of 1.5 um between the keep-outs. After the two
end cells, a row there holds four BUFx2, so the 311 rows beside a history
macro hold about 1,240 buffers. A history macro has 138 inputs and the mask
macro 73. At about five buffers for the 50 ps of hold at each input, the
west channel needs about 690 and the east channel about 1,060 buffers
along its 392 rows, which hold about 1,560. The count macros have 264
inputs each, whose buffers at that rate (5,280 BUFx2, 385 um2) share the
datapath channel and the strip with the update logic. The slice has
1,414 um2 left free of cells at the floorplan.

Inside the front-end
~~~~~~~~~~~~~~~~~~~~

The log macro is 42 um tall, so the front-end is 45.36 um tall (168 rows)
and 50.922 um wide for its 52%. The log stands at the south edge in the
middle of the block, mirrored so that its pins face the east half, and the
3.36 um of rows above it join the two halves. The ports of slices 0 and 2
and the spectrum input are on the west edge, those of slices 1 and 3 and
the density stream on the east edge, so every slice's ports face the
front-end from its own side. The trigger leaves through the north edge, and
the ring's commands and status pass through the south edge on either side
of the log macro.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Layers
     - Ports, from south to west or from west to east
   * - west
     - M4, M6
     - slice 2 (1 to 13.5 um), spectrum, codes and settings (13.5 to
       32 um), slice 0 (32 to 44.36 um)
   * - east
     - M4, M6
     - slice 3 (1 to 12.5 um), density, mask writes and readout column
       (12.5 to 32.5 um), slice 1 (32.5 to 44.36 um)
   * - north
     - M5
     - trigger (1 to 49.9 um)
   * - south
     - M5
     - clock, reset, test and commands (1 to 16 um), status (34.9 to
       49.9 um)

Top outline
~~~~~~~~~~~

The four slices stand in a two by two array, and the front-end stands in
the column between the two halves. Slices 0 and 2 are west of it in R0 and
slices 1 and 3 east of it in MY, slices 0 and 1 in the north row.
Partitions are placed on a 0.192 um grid, the common multiple of the M4 and
M6 pitches, so that their pins stay on the top's tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Direction
     - Sum (um)
     - Die (um)
   * - across
     - 116.64 + 11.808 + 50.922 + 11.862 + 116.64 + 0.036
     - 307.908
   * - up
     - 105.84 + 8.592 + 105.84 + 0.048 + 19.44
     - 239.76

The north strip of 19.44 um (72 rows) is 8.1% of the height and holds no
partition. The stream channel between the slice rows is 8.592 um, and the
channels between the front-end and the slices are 11.808 um and 11.862 um.
The front-end spans 87.36 to 132.72 um in height, across the stream
channel. The check of the floorplan takes as a channel the gap from each
partition edge to the nearest partition facing it, and holds it to at most
12 um.

The die is 1.28 times as wide as tall. With channels of at most 12 um and
the partitions at 52%, the width is the slices' 233.28 um plus the
front-end's width plus 24 um, and the front-end's width is its 2,309 um2
over its height. A die of exactly 1.3 would need a front-end about 54.4 um
wide and 42.4 um tall, which leaves 0.4 um above the 42 um log macro, less
than its keep-out, so no row would join the two halves of the front-end.
The rows that join them cost 0.016 of the aspect ratio. Because the front-end is short, the column
between the slice halves is 74.59 um wide above and below it, and these
two areas hold the top's own logic as in the plan, not plain channels. The
density FIFO (2,129 cells), which does not fit in the east half of the
stream channel, is placed in them beside the front-end.

The top's own logic has 22,134 um2 outside the partitions, of which the
north strip takes 5,986 um2, for 1,398 um2 of cells at the floorplan. The input registers sit in the west half of the stream channel,
the density output registers in its east half, the trigger output
registers in the north strip and the ring, reset synchronizers and scan
logic below the front-end.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Edge
     - Pins
     - Layers
     - Where
   * - west
     - 66
     - M4, M6
     - spectrum input, within the stream channel (106.34 to 113.93 um)
   * - east
     - 67
     - M4, M6
     - density output, within the stream channel
   * - north
     - 49
     - M5
     - trigger, within the column between the slices (117.64 to 190.23 um)
   * - south
     - 41
     - M5
     - clocks, resets, ring and scan, within the column between the slices

The slices reach the west, east and south edges, so the top's pins there
sit where the stream channel or the column meets the edge. The north pins
stay within the column too, because in the reduced outline the slices
reach the north edge as well. The slice's ports are on M6 only, since the
history and mask macros cover its port edge, and the top's keep-out around
every partition is 1.08 um.

Placement results
~~~~~~~~~~~~~~~~~

Setup is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5%
derates and 30 ps uncertainty, from the run resized-placement in the runs
table. The top was placed on the partitions'
abstracts and slow views written from their routed layouts, so its figures
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 18 16

   * - Level
     - Die (um)
     - Utilization at the floorplan
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - dtg_slice
     - 116.64 x 105.84
     - 52.07%
     - +29.7
     - 0
   * - dtg_frontend
     - 50.922 x 45.36
     - 51.98%
     - +27.1
     - 0
   * - dtg_top
     - 307.908 x 239.76
     - 6.31%
     - +45.1
     - 0

Spare cells
~~~~~~~~~~~

Every level carries spare cells so that a late logic fix can be made in
the metal layers alone. They come in groups, each with one tie-low cell
that holds every spare input of the group. The mix covers a small fix: a
polarity change or a gated term, a buffer for a slow or short net, an
XOR for a compare or parity term, and one flop for a state bit. A
multiplexer is built from an AOI21 or OAI21 with an inverter, because the
library has no multiplexer cell. The cells are RVT in small sizes, so a
spare adds little leakage and suits a local net.

.. list-table::
   :header-rows: 1
   :widths: 20 34 12

   * - Kind
     - Cell
     - In a group
   * - inverter
     - INVx2_ASAP7_75t_R
     - 2
   * - buffer
     - BUFx2_ASAP7_75t_R
     - 1
   * - NAND2, NOR2
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 1 each
   * - AOI21, OAI21
     - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - 1 each
   * - XOR2
     - XOR2x1_ASAP7_75t_R
     - 1
   * - scan flop
     - SDFHx1_ASAP7_75t_R
     - 1
   * - tie-low
     - TIELOx1_ASAP7_75t_R
     - 1

The groups are created after the first global placement, once the scan
chains are stitched, so the spare flops are on no chain. Their centres
come from k-means over the free points of the level on a 2 um grid, 1 um
clear of every macro's or partition's halo, and each group goes into the
row at its centre before legalization. The spare gates, the ties and the
tie nets are dont_touch, so repair neither sizes nor removes them. The
spare flops are left free, because the clock tree builder stops on a
dont_touch register, and their clock pins are on the tie net, so the
tree never reaches them. About 1% of a level's placed cells are spares.
The spread is the largest Manhattan distance from a free grid point to
the nearest group centre. The counts are from ``make size`` and the
spread from the placement log, both of the layouts built at commit
bf05ed2.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 22 16

   * - Level
     - Groups
     - Spare cells
     - Share of placed cells
     - Spread (um)
   * - dtg_slice
     - 13
     - 117
     - 1.0%
     - 12
   * - dtg_frontend
     - 8
     - 72
     - 1.0%
     - 14
   * - dtg_top, base outline
     - 14
     - 126
     - 1.1%
     - 60
   * - dtg_top, reduced outline
     - 14
     - 126
     - 1.1%
     - 38

The top's free area is its central column, the channels between the
partitions and, in the base outline, the north strip, so its groups lie
farther apart than a partition's. The reduced outline's ECO moves the
base top's groups to new centres over the reduced area after its global
placement, and keeps their cells and connections. The block holds 666
spare cells and 74 ties.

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

In the sign-off workload the block draws 132.8 mW at the typical corner.
Of this the partitions take 130.7 mW, 31.21 mW for each slice and 5.87 mW
for the front-end, as their own sign-off runs measured them (run
release-1.1).

The supply bumps stand in an area array of 8 columns by 6 rows at a pitch
of 38.4 um, twice the 19.2 um pitch of each net's M9 straps. VDD and VSS
alternate along every row and column, which gives 24 bumps to each net, and
the bump in the south-west corner is VDD. The columns are at
x = 25.6 + 38.4 i um (i = 0 to 7) and the rows at y = 23.88 + 38.4 j um
(j = 0 to 5). Every column lies midway between a VDD strap and the VSS
strap 3.2 um west of it, so each pad lands on a strap of its own net 1.6 um
from its site. A pad is 20 um across and is joined to that strap by vias
along its whole length. Sign-off therefore takes each bump as five feed
points 4 um apart along the strap. scripts/bump_sources.tcl derives the
points from the final layout, and make bump-sources fails when the list in
the top's sign-off configuration differs from them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop
     - VDD
     - VSS
     - Limit
   * - top, from the bumps to the partition pins
     - 1.85%
     - 1.73%
     - 2.0%
   * - slice
     - 0.31%
     - 0.44%
     - 1.0%
   * - front-end
     - 0.41%
     - 0.38%
     - 1.0%
   * - top and slice together
     - 2.15%
     - 2.17%
     - 3.0%
   * - top and front-end together
     - 2.26%
     - 2.12%
     - 3.0%

The top's figures come from its power and IR sign-off with the bump
sources above, and the partitions' from their own sign-off runs. All of
them rest on the SRAMs' typical-only Liberty, and the top's also on the
partitions' abstracts, so they are estimates. The sum adds each level's
worst point, although the two lie in different places. At the top both
rails are worst at slice 2. Taken as one point each, the same bumps read
2.55% on VDD and 1.85% on VSS, because the whole bump current then enters
a 1.6 um strap at one spot. The result therefore holds only for pads that
are fed along their strap as described.

Routing layers
--------------

Partitions route on M1 to M6. The top routes on M1 to M7, and a third of
the M7 tracks is left to the chip's buses by routing blockages in regular
stripes of 3.2 um in every 9.6 um. M7 runs vertically at a 64 nm pitch,
so of the 4,811 tracks across 307.908 um the stripes cover 1,611 (33.5%). The four 64-bit readout buses and
the code distribution use the rest. M8 and M9 carry only power.

Outline change
--------------

After the base closes, the north strip of 19.44 um (8.1% of the height) is
taken off, which gives a die of 307.908 um by 220.32 um (67,838 um2). The
change is an ECO on the base top's placed database, with its scan chains
(``flow/dtg_top/eco.tcl``, ``make place-dtg_top_reduced``), and the base
top's clock tree, routing and final stages finish it
(``make final-dtg_top_reduced``). The RTL and the base design's scripts
are unchanged, so make rebuilds the base database first.

The ECO takes these steps:

#. The level's floorplan script sets the new die, rows, tracks and M7 bus
   stripes, and the taps and end caps are placed again.
#. The grid is removed and built again by the level's grid script for the
   new height.
#. The 49 north pins are drawn again 19.44 um lower, on their layers and in
   their order. The other pins stay as they are.
#. The repair buffers of the base placement are removed, and the top's
   cells are placed and legalized again. Buffers on ports become fixed port
   buffers, and the top's logic gates are kept from later repair, so that
   its logic stays that of the base top.

The partitions' netlists, layouts, abstracts and timing views are the
signed-off ones. No partition moves, because the north row already ends
0.048 um below the new edge, so the channels keep their widths (8.592 um
between the slice rows, 11.808 um and 11.862 um beside the front-end). The
column above the front-end is shorter, so global placement holds the
channels beside the front-end to 25% density, which keeps them free for
the routes between the two halves of the column. The first placement
without that limit overflowed by 633 tracks east of the front-end after
global routing, and with it by 22.

``make compare-pins`` compares the two final layouts.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Edge
     - Pins
     - Result of the comparison
   * - west
     - 66
     - same place, layer and shape
   * - south
     - 41
     - same place, layer and shape
   * - east
     - 67
     - same place, layer and shape
   * - north
     - 49
     - on the new edge, 19.44 um lower, same layer, order and shape

In the reduced grid, M7 has 32 straps to a rail, clear of the bus stripes,
and M9 16, as in the base. M8 has 12 straps to a rail instead of 13. The
supply bumps are derived again from the M9 straps. They stay an array of
8 by 6 at 38.4 um with 20 um pads and the same columns, and the rows are
centred on the reduced die at y = 14.16 + 38.4 j um (j = 0 to 5). The
base rows would put the north pads' edge at 225.88 um, past the new edge.
The drop figures come from the reduced top's whole sign-off run and the
partitions' own runs in run release-1.1, and are estimates for the reasons
given under Power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop, reduced outline
     - VDD
     - VSS
     - Limit
   * - top, from the bumps to the partition pins
     - 1.66%
     - 1.39%
     - 2.0%
   * - top and slice together
     - 1.97%
     - 1.83%
     - 3.0%
   * - top and front-end together
     - 2.07%
     - 1.77%
     - 3.0%

The reduced top has its own sign-off configuration,
``signoff/dtg_top_reduced.toml``, with a ``[frozen]`` table that keeps
the logic, the ports and the pin order of the base top's placed layout.

Release 1.2: trigger rearm and repairs
--------------------------------------

Release 1.2 lets a trigger clear the duration count, so that a long run of
over spectra fires again at every further DURATION-th spectrum (see the
trigger rule of the interface specification). It also carries three
repairs of the top. The frozen RTL, model, testbench, proof and flow stay
as they are and still build release 1.1. Release 1.2's changes are kept as
patches in ``eco/``. ``make eco-source`` applies them in name order to a
copy in ``build/eco/src`` and fails on a hunk that does not apply exactly.
The copy's design files name only files of the copy, and the release's own
sign-off configurations read them. The 1.1 GHz grade and the derivative
apply the same patches before their own, so all three products have them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Patch
     - Change
   * - ``01-trigger-rtl.patch``
     - the front-end's trigger clears the duration count
   * - ``02-trigger-model.patch``
     - the same rule in the reference model
   * - ``03-trigger-bench.patch``
     - the testbench's checks of the rule, and the tests reset_frame,
       ring_twice and ring_kept_busy
   * - ``04-trig-frame-reset.patch``
     - the top's north ``trig_frame`` register is cleared by the core
       reset, with ``trig_pulse``
   * - ``05-command-keep.patch``
     - the command port keeps a command that arrives while a withdrawn one
       completes (Framing and configuration)
   * - ``06-reset-bypass.patch``
     - the reset synchronizer's bypass with its pin term as a gate of its
       own (Clocks, resets and modes)

The top's ``trig_frame`` register needs a clear of its own because the
front-end still holds the last frame at the edge at which the core reset
reaches the top, and the front-end's clear arrives an edge later.

The patched testbench checks the trigger rule inside the twelve runs of
the frozen testbench, against the model and, for the counts and places of
the triggers, at the pins. The duration run holds seven over spectra at
DURATION 3, a run broken just after a trigger, DURATION 1, DURATION
changed between triggers of one run, and DURATION 0 followed by a DURATION
below the count. The duration_hold run holds a count held at 255, a new
accumulation after it, and DURATION 255 over 510 spectra. In the ring and
frame_carry runs two over spectra in a row at DURATION 1 now fire twice.
``make eco-bench-bad`` requires the patched duration run to pass on the
patched RTL and to fail on the frozen one, and ``make eco-formal`` runs
the frame number proof on the copy.

Three tests check the repairs. The sign-off command takes twelve runs at
most, so the ring_reset run goes on with ring_twice and ring_kept_busy and
the core_reset run with reset_frame, each after both resets at their
minimum length, and each test also runs alone under its own name.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Case
   * - reset_frame
     - three rounds of two to four spectra that each fire, each round
       followed 40 to 240 cycles after its last trigger by a core reset of
       the minimum length, with ``trig_pulse`` and ``trig_frame`` required
       to be 0 at every edge in reset
   * - ring_twice
     - a command that waits for the end of an open spectrum loses its
       request to a ring reset, the next command is kept behind it, and a
       second ring reset drops the kept command's request, after which
       both commands must be applied in order
   * - ring_kept_busy
     - ring_twice with a strobe while the acknowledge is held, which must
       be ignored and counted, and the same command sent again after the
       kept command is applied, which must be accepted

``make repair-bench-bad`` runs the three on a copy of the product's
sources without the repairs and on the product's own copy, with
``GRADE`` empty, ``1100`` or ``r32``. Release 1.2's copy leaves out
``04-trig-frame-reset.patch`` and ``05-command-keep.patch``, and the
grade's and the derivative's leave out ``05-command-keep.patch``. On the
old RTL reset_frame must fail on release 1.2 alone, at the first edge in
reset (for example "trig_frame 4 with trig_pulse 0 at clk edge 3 after
rst_n fell, expected 0 and 0 in reset"), and ring_twice and
ring_kept_busy must fail on all three. On the repaired RTL all three must
pass. CI runs it for each product, and so does each product's sign-off.

The front-end's change starts from its routed release database and
adds, removes, moves or resizes no cell, fill included. The patch is
derived from the netlists, not written by hand. The patched copy is
synthesized with the release's settings, and every register's next state
and every output of that netlist is compared with the release netlist's by
simulation on 262,144 random vectors, registers, ports and memory outputs
matched by name and scan held off. Only the eight ``run_count`` registers
change, and each is only cleared where it was loaded before. Their own
logic (27 cells) reads the synchronous reset on ten pins and its complement
on one, so the clear is folded into the reset there: those pins move to a
new net carrying ``rst_n`` and not ``fire``, and its complement. Every way
of building the two nets from spare kinds and existing nets is listed, each
is timed on the release layout with estimated wires, the six best are laid
out in full, and the one with the most setup slack is kept as
``flow/dtg_frontend/eco.tcl``. ``make eco-patch`` derives it again and
fails where it differs. The kept patch takes the spare OAI21 and one spare
INVx2 of the group beside the trigger. The OAI21 takes the trigger's
``fire`` complement on both A inputs and the reset from the reset tree
before its last buffer, because the reset port's 650 ps budget leaves too
little time for two more gates after that buffer.

Nets that lost pins keep their wires less the branches to those pins, which
are cut back to their junction, or to a landing under a via that stays. A
net with wires on M5 or above that gains a pin keeps its wires and gains a
branch from one of its pins. The other changed nets are routed again on M1
to M4, while every other net's wires are held as special wiring, and the
routed wires are joined into the patched layout. Nine nets change, and only
M1 to M4 and the vias between them differ from the release.

The slice is release 1.1's layout. Both tops are laid out again from the
patched copy by the top's own stages, in a make of their own (``make
eco-tops``, under ``build/eco/dtg_top`` and ``build/eco/dtg_top_reduced``),
on the slice and the changed front-end. They take release 1.2's top
settings, with no port buffers placed at the pins and the standard M8 and
M9 mesh. The reduced top is made from the base top's placed layout as in
Outline change. The ``[frozen]`` tables of ``signoff/dtg_top_eco.toml``
and ``signoff/dtg_top_reduced_eco.toml`` start from release 1.1's final
top in the same outline and keep its ports, pins, pin order and outline,
which is what the chip sees.

1.1 GHz grade
-------------

A second speed grade runs the block at 1.1 GHz, for a 2.2 GS/s I/Q sample
rate. Its function is release 1.2's, with the trigger rearm, and its core
clock period is 909 ps. Every other target is unchanged. The grade is a
drop-in for the same chip floorplan, so the die, every top-level pin in
both outlines and the supply bumps are those of release 1.2, and ``make
compare-pins-release GRADE=1100`` holds each outline's pins to release
1.2's top in the same outline, north pins included. The partition
outlines, macro places and power grid start as release 1.2's and may
change only where a path report asks for it. The spare groups are placed
again from the grade's netlists, at about 1% of each level's cells as
before. The 1.0 GHz grade stays as it is and is still built and signed
off.

The grade's sources are a copy in ``build/grade_1100/src`` made by ``make
grade-source GRADE=1100``. The copy holds the frozen files with release
1.2's patches (``eco/``) and then the grade's own patches in
``grade/1100``, applied in name order. Its design files give the core
clock 0.909 ns, so the testbench runs with ``+period_ns=0.909``. The model
is the locked one. The grade's one RTL change puts each memory's clock
through a clock gate (``grade/1100/memory-clock-gates.patch``, see Power
recovery). The testbench takes one patch for the period
(``grade/1100/tb-period.patch``): a 100 fs time precision, so that the
clock runs at exactly the period from which the testbench predicts the
ring's arrivals, and frame_carry's ring pause sized from both periods.
Each level's constraints for the grade (``constraints/*_1100.sdc``) set
the period and then read the 1.0 GHz grade's, in which every figure that
depends on the period is derived from it. ``GRADE=1100`` on any make
target builds and checks the grade under ``build/grade_1100``.

Clocks and bounds
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Clock or bound
     - Mode
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``clk``
     - functional
     - 1000 ps
     - 909 ps
   * - ``ring_clk``
     - functional
     - 10 ns
     - 10 ns
   * - ``clk`` and ``ring_clk``
     - scan shift
     - 10 ns
     - 10 ns
   * - reset pins to their synchronizers (max delay)
     - functional
     - 1000 ps
     - 909 ps
   * - ring to core and core to ring (max delay)
     - functional and scan shift
     - 1000 ps
     - 909 ps
   * - reset pins in test mode (max delay)
     - scan shift
     - 5 ns
     - 5 ns
   * - ``scan_en`` from the other clock (max delay)
     - scan shift
     - 10 ns
     - 10 ns

The reset and crossing bounds are one core period, as at 1.0 GHz. A
crossing's data is sampled only after its request or acknowledge has
passed a two-flop synchronizer, at least two core periods later, so one
period keeps the data settled before it is used. The scan enable's bound
is the shift period, because it is an input that both domains time
against their own clock. Shift mode and every port budget in it (4 ns) do
not depend on the functional period.

Timing budgets
~~~~~~~~~~~~~~

The corners, derates and clock uncertainty are those of the 1.0 GHz grade.
The top's port budgets are absolute, because the neighbouring blocks'
delays do not scale with the clock, so the inside share of every top port
path loses the full 91 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Path
     - Outside, 1.0 GHz
     - Inside, 1.0 GHz
     - Outside, 1.1 GHz
     - Inside, 1.1 GHz
   * - spectrum input to the west input register
     - 450 ps
     - 520 ps
     - 450 ps
     - 429 ps
   * - density output register to the east pins
     - 500 ps
     - 470 ps
     - 500 ps
     - 379 ps
   * - ``m_axis_dens_tready`` to its register
     - 500 ps
     - 470 ps
     - 500 ps
     - 379 ps
   * - trigger output register to the north pins
     - 550 ps
     - 420 ps
     - 550 ps
     - 329 ps
   * - top scan ports, functional mode
     - 500 ps
     - 470 ps
     - 409 ps
     - 470 ps
   * - every registered partition port, functional mode
     - 650 ps
     - 320 ps
     - 559 ps
     - 320 ps

The inside share is the period less the outside delay and the 30 ps of
setup uncertainty, before derates. A partition port keeps 350 ps of the
period inside the partition at either grade, so its port register and
buffer see the same budget, and the top's channel paths take the whole
loss. A channel path runs from a partition's output register through its
pin, the top's wires and a channel register, or from a channel register to
a partition's input register.

The top's scan ports carry no data in functional mode, where scan_en and
test_mode are held low, and at 1.0 GHz they were given the density
budget. At 909 ps that left 379 ps for the top's wires from the south pins
to a slice's scan input and the slice's inside path behind it, which holds
about 100 ps of hold buffers that shift mode needs. The first layout of
the grade missed that path by 4 ps at the base top (``scan_in[5]`` to
``u_slice1``). The scan ports therefore keep the inside share that they
have at 1.0 GHz, so their outside delay is the period less 500 ps.

Closure plan
~~~~~~~~~~~~

The grade is first laid out with release 1.2's flow and settings at
909 ps, and each level's worst paths are read after placement, after the
clock tree and after global routing. Timing repair runs after the clock
tree, so a level's placed figure is before repair. The first layout gave
these figures (flow's timing at SS).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Level
     - Placed
     - Global route
     - Final
     - Worst paths and decision
   * - slice
     - +36.8 ps
     - +32.0 ps
     - +32.6 ps
     - port paths; no change
   * - front-end
     - -36.7 ps
     - +13.6 ps
     - +17.3 ps
     - ``rst_n`` to the synchronous resets before repair, then the
       mapper; no change
   * - top
     - -40.5 ps
     - -28.9 ps
     - -4.0 ps
     - functional-mode scan inputs into the slices; scan port budget as
       above
   * - reduced top
     -
     -
     - +21.8 ps
     - ``m_axis_dens_tready``; no change

After the scan port budget and, in the outline change, the port buffers
put back at their pins, every level met setup and hold at sign-off
(slice +48.8 ps, front-end +36.2 ps, top +64.2 ps, reduced top +6.5 ps),
so the grade needed no RTL change for timing.

A path that synthesis, placement and sizing cannot close is changed in the
RTL (an extra pipeline stage, a split compare, a moved register), each
change in a patch of its own whose record cites the path report that
called for it. Below the floorplan check's 54% ceiling a slice has room
for about 57 um2 of cells and the front-end for about 32 um2, so a stage
larger than that needs a wider partition, taken from the 11.8 um
channels. The trigger path uses 16 of its 19 cycles in release 1.2 (the
testbench's trigger_latency_cycles), and a stage added on it must keep the
total within 19. The frame number proof assumes a slice report within 14
cycles of a spectrum's end, so such a stage also needs the proof run on
the grade's copy. Hold is not changed by the period, and the hold margins
of the flow stay.

Threshold flavors
~~~~~~~~~~~~~~~~~

Synthesis and repair may use every flavor of the kit's cells, and the
first one listed, RVT, gives the registers and clock buffers. Timing repair
takes LVT and then SLVT only on the paths that fail. Every level is held
to the specification's 32% of cells at synthesis, after placement and on
the final netlist (``scripts/cell_mix.tcl``, ``make targets``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - SLVT, 1.0 GHz
     - SLVT, 1.1 GHz (first layout)
     - Budget left
   * - slice
     - 0.3%
     - 0.3%
     - 31.7%
   * - front-end
     - 4.7%
     - 9.7%
     - 22.3%
   * - top
     - 2.1%
     - 2.1%
     - 29.9%

Leakage is a small part of the power (0.9 of 31.2 mW in a slice at
1.0 GHz), so the Vt mix does not bind the IR drop below.

Power
~~~~~

Switching power scales with the clock, so the grade's dynamic power is
about 1.1 times release 1.2's at the same workload, and its leakage rises
with every cell that repair makes faster. The specification gives the
macros' power at 1.0 GHz, and the sign-off limits use those figures. At
1.0 GHz the top's static IR drop was 1.85% of its 2.0% share. With every
current 7% higher the same grid gives about 1.98%, and with the macros also
scaled to 1.1 GHz about 2.03%, so the top's drop is the grade's closest
power figure. Sign-off judges it against 2.0%. The drop with the macros'
power scaled to 1.1 GHz is estimated with the flow's own analysis (``make
ir-estimate GRADE=1100``), calibrated on release 1.2's tops against
sign-off's figure. If the top misses its share, more feed points or a
denser M8 and M9 mesh over slice 2 come first, and the integration notes
say so.

The grade's sign-off limits give the macros' power at 1.1 GHz (1.65 mW for
a 64x256 or 256x128 macro, 0.88 mW for a 128x64 and 1.1 mW for the
256x64). Most of the top's drop lay in the M8 and M9 mesh between the
bumps, so the grade's top has M8 straps at half the pitch (9.6 um) and M8
and M9 straps 2.0 um wide in place of 1.6 um, with the same bumps and the
same M7 straps (``DENSE_MESH``, set only for the grade). Release 1.2's
tops have the standard mesh.

Power recovery
~~~~~~~~~~~~~~

At release 1.4 the grade draws 145.8 mW at the workload (base top, run
release-1.4), and the grade's tops must draw at most 131.2 mW. Sign-off
charges each SRAM twice. Its limits add the specification's figure for
each instance (1.65, 1.65, 0.88 and 1.1 mW at 1.1 GHz), and the macros'
Liberty adds 1.345 pJ on each rising and on each falling edge of the clock
pin, with no condition on the chip enable. That is 2.96 mW for each of the
29 macros at 1.1 GHz, or 85.8 mW for the block (59%), while every macro's
enable is low in most cycles of the workload. In the partitions' own
workload a slice receives a column in about 12% of cycles, half the full
input rate of one column every fourth cycle. At the full rate the
enables are high about twice as often, and the gates below would save
about 69 mW in place of 77.5 mW.

.. list-table:: Sign-off power at the workload, release 1.4, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part
     - Slice
     - Front-end
     - Top logic
     - Block
   * - macros, specification's figure
     - 10.78
     - 1.10
     -
     - 44.22
   * - macros, Liberty clock pin
     - 20.72
     - 2.96
     -
     - 85.84
   * - macros, Liberty leakage and other pins
     - 0.99
     - 0.13
     -
     - 4.10
   * - standard cells
     - 1.75
     - 2.27
     - 2.39
     - 11.65
   * - total
     - 34.25
     - 6.46
     - 2.39
     - 145.83

.. list-table:: Share of cycles with each macro's enable high, workload
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Enable
     - Write
     - Instances
   * - count store (pair of fakeram7_64x256)
     - 12.9%
     - 6.1%
     - 4 per slice
   * - history (fakeram_256x128)
     - 2.9%
     - 1.5%
     - 2 per slice
   * - mask (fakeram7_128x64)
     - 12.6%
     - 0.4%
     - 1 per slice
   * - trigger log (fakeram_256x64)
     - 0.06%
     - 0.05%
     - 1

A macro samples its chip enable at the rising clock edge. With the
enable low it neither reads nor writes and its read data keeps the last
word read, as the macros' models state, so its clock can stop in those
cycles. Each macro's clock therefore
comes through a clock gate enabled by that macro's chip enable, with the
scan enable as every other gate's (``grade/1100/memory-clock-gates.patch``).
The two count macros of a pair share their enable and one gate, so a slice
has five new gates and the front-end one. No port changes, and no register
changes its cycle. The enables are an OR of two or three signals from the
units' registers, so each gate's enable arrives early, and the gate's
clock pin sits at the top of its own subtree, which the clock tree
balances with the other sinks.

.. list-table:: Expected saving of the memory clock gates
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Clock pin, now
     - Clock pin, gated
     - Saving, block
   * - count store, 16 instances
     - 2.96 mW each
     - 0.38 mW each
     - 41.2 mW
   * - history, 8 instances
     - 2.96 mW each
     - 0.09 mW each
     - 23.0 mW
   * - mask, 4 instances
     - 2.96 mW each
     - 0.37 mW each
     - 10.3 mW
   * - trigger log, 1 instance
     - 2.96 mW
     - 0.002 mW
     - 3.0 mW
   * - total
     -
     -
     - 77.5 mW

The expected block power is about 68 mW, before the gates' own power
(about 0.1 mW) and the change in the clock trees. It is an estimate, as
every figure that rests on the macros' typical-only Liberty. This lever alone is more than five times the
recovery asked for. Every other part of the power is small beside it. The
standard cells of all levels draw 11.65 mW together, of which the clock
trees are 4.26 mW (0.67 mW in a slice, 0.49 mW in the front-end and
1.11 mW at the top) and the registers 4.40 mW. Further register gating, a
restructured clock tree, downsizing or fewer hold buffers could each
save well under 1 mW of the block's power and would spend margin at every
level, so none of them is taken.

The saving rests on the macros' Liberty, which charges every clock edge
in full whatever the enable. A compiled SRAM that draws less while
deselected would gain less from the gates. The clock gates also cost
setup margin on the enable paths, because a gate's clock arrives earlier
than its macro's. The first placement and clock tree with the gates read
+20.8 ps of setup at the slice and +12.9 ps at the front-end (release 1.4:
+28.2 and +22.3 ps), and in both cases the worst paths are port paths
that do not pass a new gate.

At sign-off the slice draws 15.50 mW and the front-end 3.51 mW, and the
block 67.93 mW at the base top (67.75 mW at the reduced top) (run power-recovery), as the table above
expected. The gates' enables have at least 85 ps of setup and 90 ps of
hold margin on the final layouts (``make gate-enables GRADE=1100``).

32-row derivative
-----------------

The 32-row derivative is the block for a lower-cost analyzer, with 32
amplitude rows in place of 64. The requirements accept 32 to 64 rows at two
64x256 count macros for each 32 rows, so a slice keeps two count macros in
place of four and the block holds 21 SRAM macros. Its function is release
1.2's with the 1.1 GHz grade's RTL change (each memory's clock through its
clock gate), and its core clock is 1.0 GHz. Every other target is that of
the 1.0 GHz grade: the corner and its OCV, the clock uncertainty, the port budgets, the
interfaces and their edges, scan, the routing layers, the Vt mix, the IR
drop shares and the outline rule. What changes at the ports and registers
is given in the interface specification (section 32-row derivative). Its
sign-off levels are dtg_slice_r32, dtg_frontend_r32 and dtg_top_r32. The
derivative is a product of its own at a row count that the requirements
accept, laid out and signed off at full size, and not a stand-in for the
64-row block, which stays the design whose size and figures this plan
gives. The 1.0 GHz and 1.1 GHz grades stay as they are and are still built
and signed off. The derivative has one outline, the base, and no reduced
outline.

The derivative's sources are a copy in ``build/grade_r32/src`` made by
``make grade-source GRADE=r32``. The copy holds the frozen files with
release 1.2's patches (``eco/``), then the 1.1 GHz grade's
``grade/1100/memory-clock-gates.patch``, and then the derivative's own
patches in ``grade/r32``, applied in name order. These set ROWS = 32 in
dtg_pkg and fit the slice and the front-end to it. The 1.1 GHz grade's
testbench period patch is left out, because the derivative keeps the
1.0 ns clock, which its design files give. Each level's constraints
(``constraints/*_r32.sdc``) read the 1.0 GHz grade's. ``GRADE=r32`` on any
make target builds and checks the derivative under ``build/grade_r32``.

Memories at 32 rows
~~~~~~~~~~~~~~~~~~~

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
     - ``g_count[0].u_count``, ``g_count[1].u_count`` in each slice
     - 8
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
   * - total
     -
     -
     -
     - 21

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

Local column k is in macro k mod 2, so a column's 256-bit count word comes
from one macro in one read, and that macro takes the place of the 64-row
count pair. The slot timing is that of the count store at 64 rows, so a
macro is busy for at most two of every eight cycles and readout reads take
only cycles that the update leaves free. Each macro's clock comes through
the clock gate that the 64-row slice gives its pair, so a slice still has
five memory clock gates.

Mask word k holds the mask bits of local column k in bits 31:0, bit r for
row r, and bits 63:32 are written as 0 by every write, the zero sweep
included, and never read. The zero sweep after reset still
writes all 128 words, so INIT_CYCLES stays 160. The history ring holds
8-bit row codes at any ROWS and is unchanged, as is the trigger log.

Update datapath
~~~~~~~~~~~~~~~

A column's 256-bit count word leaves its macro, passes through 32 adders
and 32 threshold compares with the column's 32 mask bits, and returns to
the same macro within the column's four-cycle slot. The pipeline keeps the
stages of Pipeline and trigger latency, so the trigger path is as long as
at 64 rows. The slice's readout returns a column in 4 beats of eight
cells, and the front-end reserves 4 FIFO credits for each column that it
requests.

Power
~~~~~

The power grid is sized from the specification's macro figures at
1.0 GHz, which the derivative's sign-off limits also use. The IR drop is
shared between the levels as in the block's Power section.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - mW each
     - Per slice
     - Block
   * - fakeram7_64x256
     - 1.5
     - 3.0
     - 12.0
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
     - 6.8
     - 28.2

Floorplan
~~~~~~~~~

The derivative's block files are in ``flow/dtg_slice_r32`` and
``flow/dtg_top_r32``. The front-end keeps its floorplan, whose synthesized
netlist fills it to 52.53% at the floorplan. The derivative's slice is
83.376 x 105.84 um. From its port edge, the west edge, it holds the
datapath channel, the count column, whose two macros stand one above the
other with their pins toward the channel, and the two history macros,
which face each other across a 3.5 um history channel with the mask macro
above the east one. C1 stands at the south edge mirrored in y, half an M4
pitch up so that its pins meet the tracks, and C0 stands right above it,
so that both read ports meet in the middle of the channel. The update reads
a column's word from one macro and writes it back there in the column's
slot, and the codes come in and the readout leaves through the port edge
beside it. The history write word, which goes to both history macros,
crosses the history channel straight, and only the codes, the aged codes
and the mask bits cross the count column.

The top keeps the 64-row top's arrangement: two rows of two slices, with
the front-end in the column between them and a channel of 11.67 um to each
side, and the stream channel between the rows. Slices 0 and 2 are
mirrored, since the derivative slice's ports are on its west edge. That
array is 241.0 um wide and 220.32 um tall, so strips of the top's own rows
of 22.7 um stand beside it on the west and east edges (Strips beside the
array). The top's pins are on the 64-row top's edges, layers and order,
its port buffers stand at their pins, a third of the M7 tracks is left to
the chip, and the partitions' grid and the top's M8 and M9 mesh are those
of the 1.0 GHz grade.

Slice starting utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's slice starts at 35.71% utilization against the 52% of
the requirements, of which 50 to 54% is held. This is a listed miss of the
derivative. It stands in ``tb/pending`` as
``dtg_slice_r32-start_utilization``, and ``make targets GRADE=r32``
reports it as missed.

At 52% the slice is about 75.9 um wide, and only 1,745 um2 of its
8,028 um2 is free of macros. In a stacked count column each bit of the
write word runs about 50 um between the pins of the two count macros,
against 9 um across the channel between the facing macros of the 64-row
slice, so the datapath channel along the column needs about 11 um. The
kept floorplan gives it 11.184 um, and the slice is then 83.376 um wide.
The floorplans below were taken to the global route in run
r32-floorplan-trials (commits 4a7a91b to 368f1be), and the kept one to
sign-off in run r32-first-pass (commit f928657), as recorded in
``runs/2026-12-27-derivative-first-pass.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Floorplan
     - Datapath channel (um)
     - Start
     - Result
   * - three arrangements at the specified size
     - 7.2 or less
     - 51.94%
     - global route 3,585 to 9,553 gcell edges over capacity, stopped
   * - mask above the west history macro
     - 9.2
     - 46.33%
     - global route 2,796 edges over, detailed route 8,612 violations,
       most over the lower count macro
   * - history macros facing across one channel (kept)
     - 11.184
     - 35.71%
     - global route 1,257 edges over, detailed route clean, sign-off
       passed

With the count macros side by side, as in the 64-row slice, the history
macros beside them set a height of 84 um and the slice starts near 26%.

The RTL is not changed to reach 52%. A slice at 52% would need an update
datapath at each count macro, so that no write word runs between the two,
which costs power and a new verification. It would gain nothing at the
block, because a narrower slice shrinks no die. The top's height is two
slices of 105.84 um and the stream channel between them, which the slice's
width does not change, and its width follows from the height by the
outline rule. The figures at 35.71% are those of the final layout of run
r32-first-pass (commit f928657). Those at 52% are worked out from the
trial slice of run r32-floorplan-trials and the top's setup
(``flow/dtg_top_r32/setup.tcl``), and were never laid out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice at 35.71%
     - Slice at 52%
   * - slice
     - 83.376 x 105.84 um
     - about 75.9 x 105.84 um
   * - top height, 2 x 105.84 um, stream channel 8.592 um and 0.048 um
     - 220.32 um (816 rows)
     - 220.32 um
   * - top width, 1.3 x 220.32 um
     - 286.416 um (5,304 sites)
     - 286.416 um
   * - array of partitions, 2 slices + 50.922 + 2 x 11.7 um
     - 241.0 um
     - about 226.0 um
   * - strip at each side
     - 22.7 um
     - about 30.2 um
   * - die
     - 63,103.2 um2
     - 63,103.2 um2

The 0.048 um above the north slices is what is left when they are placed
on the 0.192 um grid. The slice's height holds the east history macro
below the mask macro (84 + 21.6 um, rounded up to 392 rows) and the
stacked count column (2 x 46.8 um), whatever its width. Any slice narrower
than about 106 um leaves the die as it is, and the saved width only widens
the strips.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Level
     - Die (um)
     - Area (um2)
     - Starting utilization
   * - dtg_slice_r32
     - 83.376 x 105.84
     - 8,824.5
     - 35.71% (52% specified)
   * - dtg_frontend_r32
     - 50.922 x 45.36
     - 2,309.8
     - 52.53%
   * - dtg_top_r32
     - 286.416 x 220.32 (1.30)
     - 63,103.2
     - widest channel 11.67 um

Strips beside the array
~~~~~~~~~~~~~~~~~~~~~~~

The outline must be 1.3 times as wide as tall, and the array of
partitions is 241.008 um wide, from x = 22.656 to 263.664 um. Channels
between partitions are held to 12 um, so the remaining 45.408 um of the
width stands outside the array, as a strip of the top's own rows at the
west edge and one at the east edge. The stream pins stand on these two
edges, in the band of the stream channel, so the strips hold the port
buffers and the routes from the pins into the channel. The east strip is
0.096 um wider because the partitions stand on the 0.192 um grid.
Without the strips the die would be 241.008 x 220.32 um, 1.09 times as
wide as tall.

The figures below are measured on the final layout of run r32-first-pass
(commit f928657), which run signoff-r32 (commit cdded96) signed off
unchanged. A cell is counted in a strip when its centre lies there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - West strip
     - East strip
     - Both
   * - x (um)
     - 0 to 22.656
     - 263.664 to 286.416
     -
   * - area (um2)
     - 4,991.6
     - 5,012.7
     - 10,004.3
   * - share of the die
     - 7.91%
     - 7.94%
     - 15.85%
   * - placed cells, taps and fill aside
     - 152
     - 879
     - 1,031 of the top's 11,227
   * - their area (um2)
     - 13.3
     - 156.1
     - 169.4 of the top's 1,906.8
   * - tap cells
     - 1,609
     - 1,622
     - 3,231
   * - fill cells
     - 161,366
     - 157,373
     - 318,739
   * - pins
     - 66 (33 on M4, 33 on M6)
     - 67 (34 on M4, 33 on M6)
     - 133

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed cells
     - West strip
     - East strip
   * - port buffers (BUFx2)
     - 66
     - 67
   * - registers of the density FIFO
     -
     - 269 (253 of its 2,015 storage flops, 16 of its 64 output
       registers)
   * - gates of the density FIFO and its outputs
     -
     - 177
   * - hold buffers
     -
     - 233
   * - other repair buffers and inverters
     - 43
     - 54
   * - clock tree buffers
     -
     - 32
   * - scan enable buffers
     -
     - 17
   * - spare cells
     - 43 (groups 0, 4, 10 and 12, and 3 cells of group 6)
     - 30 (groups 3, 7 and 11)

Outside the spare cells, every placed cell of the west strip stands in the
rows from y = 106.1 to 114.5 um and every one of the east strip in those
from y = 102.1 to 122.0 um, beside the stream channel. The rest of each
strip holds spare cells, taps and fill, and carries the top's rails and M6
straps, the M7 stripes left to the chip and the M8 and M9 mesh. The spectrum input
registers stand in the stream channel (x = 70.9 to 113.8 um), not in the
west strip. The density FIFO spreads out of the column between the slices
and the stream channel into the east strip, toward its output pins.

Size
~~~~

Cells at the first synthesis of each level, with the scan flops not yet
swapped in, beside release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Derivative
     - Release 1.2
     - Registers (derivative)
   * - slice
     - 5,029
     - 8,520
     - 1,511
   * - front-end
     - 5,425
     - 5,120
     - 1,056
   * - top
     - 5,676
     - 5,680
     - 3,158
   * - block (four slices)
     - 31,217
     - 44,880
     - 10,258

Testbench and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench and model take ROWS from dtg_pkg. The testbench's
cases name rows and mask bits up to 63, so ``grade/r32/tb-rows.patch``
takes their rows modulo ROWS, which leaves the testbench unchanged at 64
rows and changes no check, tolerance, watchdog or run length. ``make
derivative-bench-bad GRADE=r32`` shows the patched testbench failing a copy
whose mask writes take the upper data bits. The memory clock monitor of
the 1.1 GHz grade, fitted to two count macros, runs in every test (``make
derivative-memory-clock`` and its failing cases ``-bad``), outside the
sign-off command's testbench, whose design check refuses a bench that
reaches inside the design. A second monitor requires any two of the
front-end's column requests to be at least 8 cycles apart (``make
derivative-readout-pace``, with ``-bad``), which the testbench does not
check. The frame number proof runs on the derivative's front-end (``make
derivative-formal``).

The derivative's RTL is frozen at its first full pass, that is at
``grade/r32/rows.patch`` of commit e2515a8. A later change to it needs a
reason from a report, a review or a failing test, as release 1.2's repairs
in ``eco/`` had, which the derivative takes with the other products.

Verification
------------

The self-checking testbench drives the top at its pins only and compares
every output with the reference model. Its twelve runs cover the sustained
workload, the register ring, both resets, backpressure, framing errors,
the duration rule, gaps in the input, the trigger log, CLEAR and the carry
of the frame number into bit 21 (frame_carry, 2,097,149 one-beat frames).
The sign-off command runs them on the RTL and on the synthesized and final
netlists, and repeats them for coverage and against its mutants. In the
three products' testbench the ring_reset and core_reset runs also hold the
tests of the repairs (section Release 1.2: trigger rearm and repairs).

No test reaches frame number bits 22 to 47, so the frame counter and its
capture by the trigger are proved on the RTL of dtg_frontend by k-induction
with z3 (``make formal``). The proof shows that the frame number equals the
count of beats taken with TLAST since the last core reset, modulo 2^48, in
every state and under any command, that a complete spectrum advances it by
one, and that ``trig_frame`` at a trigger is the frame number of the
spectrum whose slice-3 over report caused it, held until the next trigger
and 0 after reset. The proof assumes functional mode, a reset in the first
cycle and a slice report within 14 cycles of the spectrum's end, and it
takes from the RTL which spectra are complete and when the trigger fires.
``make formal-bad`` runs it on four broken copies of the counter and the
trigger, and each must fail.

The partitions' timing views and the top's hand-off views are held to
their layouts by ``make model-check``. At SS and FF each level is timed
once on its model and once on its final netlists with their parasitics,
under one context, and every input's setup and hold slack and every
output's earliest and latest arrival are compared. A view may be at most
2 ps optimistic and 10 ps pessimistic at any port. Every partition port has
a buffer next to its pin, so a view's pin capacitance is a gate and a short
wire. Before the port buffers were fixed, unbuffered ``col_code`` pins of up
to 17 fF made the slice's views up to 6 ps optimistic for hold (run
model-check).

Open points
-----------

* The die is 1.28 times as wide as tall, below the 1.3 of the
  requirements, because the front-end at 52% cannot be shorter than its
  log macro and the rows above it.
* The slices are 0.036 um from the east edge and 0.048 um from the north
  edge of the reduced outline, and no channel can widen without the die.
* Hold repair after the clock tree added 1,696 buffers in the slice
  (run routed-final in the runs table), and the slice still routed with
  no violation and passed sign-off.
* Every SRAM timing figure, including the count loop's margin and the
  macros' hold, rests on the typical-only Liberty and is an estimate.
* The block has 64,794 placed function cells (44,880 at first synthesis)
  against the requirements' estimate of 107,000, with ROWS at its largest
  accepted value.
* The top's spare groups lie up to 60 um (base outline) and 38 um
  (reduced outline) from a point of its free area, against 12 to 14 um in
  the partitions. No metal-only change has been tried on them.
* The bench's twelve runs take 41 to 44 s of CPU time with the flow
  running beside them, against the 40 s that the sign-off command asks
  for. frame_carry needs 2,097,152 cycles of the whole design for the
  carry into bit 21.
* In the reduced outline the top's logic gates are kept from repair after
  the ECO's placement, so that its logic stays that of the base top. Later
  repair there can only add buffers and size registers, buffers, inverters
  and clock gates, which closed it with +115.5 ps of setup slack.

* The grade's testbench still projects the input stream one cycle late
  when the ring clock's edge falls in the first half of a core cycle, and
  its stimulus at a seed depends on the simulator's build
  (``runs/2026-12-26-testbench-period.rst``).

RTL freeze
----------

The RTL is frozen from the commit that adds this section. A later change
to ``rtl/`` needs a reason from a report, a review or a failing test, and
is recorded in the run records with that reason.
