Lefkada-DTG interface
=====================

Lefkada-DTG receives 2048-bin spectra from the FFT engine at four bins per
core cycle and keeps a density map of 512 display columns by 64 amplitude
rows over the last 4 to 16 spectra. It raises a trigger when, in each of a
programmed number of consecutive spectra, some masked cell of that map is
above a threshold, and it streams the map out as 8-bit density. Settings,
mask writes and the trigger log are reached over a register ring that runs
on its own clock.

The core runs on ``clk`` at 1.0 GHz, or at 1.1 GHz in the 1.1 GHz grade,
and the register ring on ``ring_clk`` at 100 MHz. The two clocks are
asynchronous. Every rule below is the same in both grades, and every
length and latency that is given in core cycles stays in cycles. The number of amplitude rows
(ROWS) is 64, so a column holds 64 cells and is read out in 8 beats.

Top-level ports
---------------

Inputs are sampled and outputs launched on the rising edge of the clock
given. Every output comes straight from a flop. The budget is the input or
output delay left to the logic outside the block, counted from the mean
clock arrival at the port's registers. Ports are timed with a
BUFx2_ASAP7_75t_R driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 8 12 39

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     - south
     -
     - 1.0 ns period, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - none
     - asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - 10 ns period
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - none
     - asynchronous, active low
   * - ``ring_sdi``
     - in
     - 1
     - south
     - ``ring_clk``
     - input 4 ns
   * - ``ring_strobe``
     - in
     - 1
     - south
     - ``ring_clk``
     - input 4 ns
   * - ``ring_sdo``
     - out
     - 1
     - south
     - ``ring_clk``
     - output 4 ns
   * - ``s_axis_spec_tdata``
     - in
     - 64
     - west
     - ``clk``
     - input 450 ps
   * - ``s_axis_spec_tvalid``
     - in
     - 1
     - west
     - ``clk``
     - input 450 ps
   * - ``s_axis_spec_tlast``
     - in
     - 1
     - west
     - ``clk``
     - input 450 ps
   * - ``m_axis_dens_tdata``
     - out
     - 64
     - east
     - ``clk``
     - output 500 ps
   * - ``m_axis_dens_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - output 500 ps
   * - ``m_axis_dens_tlast``
     - out
     - 1
     - east
     - ``clk``
     - output 500 ps
   * - ``m_axis_dens_tready``
     - in
     - 1
     - east
     - ``clk``
     - input 500 ps
   * - ``trig_pulse``
     - out
     - 1
     - north
     - ``clk``
     - output 550 ps
   * - ``trig_frame``
     - out
     - 48
     - north
     - ``clk``
     - output 550 ps
   * - ``scan_en``
     - in
     - 1
     - south
     - both
     - 0 in functional mode, input 4 ns in scan shift
   * - ``test_mode``
     - in
     - 1
     - south
     - none
     - static, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - ``clk``, bit 15 ``ring_clk``
     - input 4 ns in scan shift
   * - ``scan_out``
     - out
     - 16
     - south
     - ``clk``, bit 15 ``ring_clk``
     - output 4 ns in scan shift

In scan shift both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are
1. Chains 3s to 3s+2 belong to slice s (s = 0 to 3), chains 12 and 13 to the
front-end, chain 14 to the top's core flops and chain 15 to the top's ring
flops. With ``scan_en`` low, each ``scan_out`` bit shows the last flop of its
chain, which is a data register, so its value carries no meaning in
functional operation and may be unknown after reset.

Data formats
------------

Input beat
~~~~~~~~~~

A spectrum is 512 beats. Beat j carries bins 4j to 4j+3, which form display
column j. Bin 4j+i is a 16-bit unsigned log magnitude at
``s_axis_spec_tdata[16i+15:16i]``. There is no back-pressure, so every beat
with ``s_axis_spec_tvalid`` high is taken, and ``s_axis_spec_tlast`` marks
the last beat of a spectrum. ``tdata`` and ``tlast`` are ignored while
``tvalid`` is low, and ``tvalid`` may be low for any number of cycles inside
a spectrum.

Row code
~~~~~~~~

The front-end maps every bin to an 8-bit row code. Four codes, one per bin
of a column, travel together as 32 bits with the code of bin 4j+i at bits
[8i+7:8i].

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7
     - hit
     - 1 when the bin is at or above the reference
   * - 6
     - zero
     - always 0
   * - 5:0
     - row
     - amplitude row, 0 to 63, valid when hit is 1

A bin below the reference gives the code 0x00.

Density beat
~~~~~~~~~~~~

A density map is sent as 4096 beats, column by column from display column
0 to 511. Each column takes 8 beats, and beat b of a column carries rows 8b
to 8b+7 with row 8b+i at ``m_axis_dens_tdata[8i+7:8i]``. Each cell is
``min(255, count << DENSITY_SHIFT)``, where count is the cell's hit count.
``m_axis_dens_tlast`` is high on the last beat of column 511 only. Beats
follow the AXI4-Stream rules, so a beat and ``tvalid`` are held until the
cycle in which ``tready`` is high, and ``tready`` may stay low for any time
without a beat being lost.

Spectrum framing
----------------

The front-end tracks the input in the states below. Its framing stage is
the front-end's input register, so a beat that is on the pins in cycle t is
at the framing stage in cycle t+2. Every cycle count in this section is
taken there.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - Entered
     - Beats
   * - INIT
     - when the core leaves reset, for the 160 cycles that start at the
       first edge out of reset
     - discarded, while the slices clear their mask stores
   * - SYNC
     - at the end of INIT
     - discarded up to and including the next TLAST
   * - IDLE
     - after SYNC, and at the end of every spectrum or discard
     - a valid beat opens a spectrum as its beat 0
   * - RECV
     - at beat 0
     - counted as beats 0 to 511
   * - DISCARD
     - after a long spectrum
     - discarded up to and including the next TLAST

A spectrum ends in one of three ways.

.. list-table::
   :header-rows: 1
   :widths: 28 14 28 30

   * - End
     - Kind
     - Beats forwarded to the slices
     - Framing error
   * - TLAST on beat 511
     - complete
     - 0 to 511
     - no
   * - TLAST on beat k < 511
     - short
     - 0 to k
     - yes
   * - beat 511 without TLAST
     - long
     - 0 to 510
     - yes, and the input is in DISCARD from the next beat

A beat taken with TLAST in IDLE is a short spectrum of one beat, so TLAST
may come on every beat. Each such spectrum forwards its beat to column 0,
counts a framing error and starts a new accumulation.

Every forwarded beat updates the count store of its column. Only complete
spectra are judged for the trigger. A framing error increments an 8-bit
error count that saturates at 255, sets a sticky error flag, and starts a
new accumulation. The discard in SYNC is not an error. The error count and
flag are cleared by a core reset and by the CLEAR command. A CLEAR applied
in the cycle in which a spectrum ends with a framing error clears that
error too.

The frame number is a 48-bit counter that advances by one at every beat
taken with TLAST after the core leaves reset, whatever the state (INIT,
SYNC, DISCARD and abandoned spectra included), and wraps at 2\ :sup:`48`.
The frame number of a spectrum is the counter's value before its own TLAST
advances it, so the frame that ends at the first TLAST after reset is frame
0. A long spectrum's frame number is that of the TLAST that ends its
discard.

Accumulation and trigger
------------------------

Bin mapping
~~~~~~~~~~~

For a bin of magnitude m, ``d = m - REFERENCE`` as a signed value. When d
is negative the code is 0x00. Otherwise ``p = d * SCALE`` is formed as a
32-bit unsigned product, ``r = p >> 16``, and the code has hit 1 and row
``min(r, 63)``. At the reset values (REFERENCE 0, SCALE 0x0100) every bin
is a hit, and row r covers magnitudes 256r to 256r+255.

Count store
~~~~~~~~~~~

The count of a cell (column, row) is the number of hits in that cell over
the last D spectra of the current accumulation, fewer at its start, where D
is DEPTH. A new accumulation starts after a core reset, after a framing
error, when WRITE_REG changes DEPTH to a different stored value, and on
CLEAR. For spectrum n of an accumulation (n = 0, 1, ...) the count after
the update is:

* the new hits, for n = 0
* count + new hits, for 1 <= n < D
* count + new hits - aged hits of spectrum n-D, for n >= D

A column's four bins add at most four hits, so a count never exceeds 64 and
8 bits hold it without saturation. The aged hits are taken from the row
codes stored for spectrum n-D, so a change of REFERENCE or SCALE does not
disturb them.

Trigger rule
~~~~~~~~~~~~

A complete spectrum is over when, for some column and row, the mask bit is
set and the count after that spectrum's update is greater than THRESHOLD.
The rule is held by the masked region and not by one cell, so the cell
above threshold may change from one spectrum to the next.

A single duration count c (8 bits, saturating at 255) follows the complete
spectra. It is cleared by a core reset and before the first spectrum of
every new accumulation is counted. For each complete spectrum c becomes c+1
when the spectrum is over and 0 otherwise. The trigger fires when the
spectrum is over, the update moved c (it was not already held at 255), c
after the update equals DURATION, and DURATION is not 0. A trigger then
clears c, so the next over spectrum counts 1. DURATION 0 disables the
trigger.

A run of consecutive over spectra therefore fires at its DURATION-th
spectrum and again at every further DURATION-th spectrum of the run. At
DURATION 3 a run of seven over spectra fires at the third and the sixth,
DURATION 1 fires at every over spectrum, and DURATION 255 fires at the
255th and the 510th. A spectrum that is not over restarts the count. A
DURATION that is written below the present count fires nothing until the
count restarts, and a count that has reached 255 without a trigger (at
DURATION 0, for example) is held there and fires no more.

The clear by a trigger comes with release 1.2. In release 1.1 and before,
a trigger leaves c as it is, so a run fires once, at its DURATION-th
spectrum, and the count then runs on to 255 and holds.

A trigger sets ``trig_pulse`` high for one ``clk`` cycle with
``trig_frame`` equal to the frame number of the triggering spectrum.
``trig_frame`` holds that value until the next trigger and is 0 after a
core reset. The trigger also writes a log entry. From the cycle in which
the triggering spectrum's TLAST beat is on the input pins to the cycle in
which ``trig_pulse`` is high, at most 19 ``clk`` cycles pass.

Trigger log
-----------

The log holds the last 256 triggers in a circular buffer with an 8-bit
write pointer and an entry count from 0 to 256. A trigger writes its entry
at the write pointer, then the pointer advances (wrapping from 255 to 0)
and the count increments up to 256. Both are cleared by a core reset only,
so the newest entry is at the write pointer minus one, modulo 256.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Log entry
   * - 63:52
     - zero
   * - 51:48
     - over flags of the triggering spectrum, bit 48+s for slice s
   * - 47:0
     - frame number of the triggering spectrum

LOG_READ of entry A returns the entry stored at A when A is below the entry
count or the count is 256, and 0 otherwise. Entries are addressed by their
place in the buffer, not by age.

Density map
-----------

Maps are sent back to back without end, in the format of the density beat
above, and the first map after a core reset starts with column 0. The
DENSITY_SHIFT of a map is taken at its start and holds for the whole map.
Each column's 64 counts are taken from the count store in one
read, so they all belong to one state of the store. A column that the
first spectrum of the current accumulation has not yet written reads as
zero, from the event that started the accumulation (reset, CLEAR, framing
error or depth change) until that spectrum writes the column.

Register ring
-------------

Shift and strobe
~~~~~~~~~~~~~~~~

The ring works like the shift-and-store registers of a serial display
driver (Dominoputer modules: washing machine and LED matrix display
(bachelor thesis), sections 3.3.2 and 3.4). Bits move one stage at every
rising clock edge, a strobe copies the whole shift register into a hold
register at once, and the next word can be shifted in right after the
strobe. Two things differ from that driver. An edge with the strobe high
does not shift, and it loads the shift register with a status word, so the
status of an earlier command leaves on ``ring_sdo`` while the next command
comes in.

The shift register SR is 128 bits. At every rising ``ring_clk`` edge with
``ring_strobe`` low, SR becomes ``{SR[126:0], ring_sdi}``, and
``ring_sdo`` is SR[127] from a flop. A command is shifted in with bit 127
first. Every rising edge with ``ring_strobe`` high is a strobe, and at a
strobe:

* SR does not shift.
* When the handshake is idle, SR is copied into the command hold register
  and a request is raised.
* When the handshake is busy, the strobe is ignored, and the ignored-strobe
  count increments, saturating at 255.
* In both cases SR is loaded with the status word, so that word leaves on
  ``ring_sdo`` with bit 127 first over the 128 shifts that follow.

A strobe is therefore one ``ring_clk`` cycle long. A strobe held over two
edges is two strobes, and the second finds the handshake busy.

Handshake
~~~~~~~~~

The request (ring side) and the acknowledge (core side) form a four-phase
handshake, and each crosses into the other domain through a two-flop
synchronizer. The handshake is busy while the request or the synchronized
acknowledge is high. The core copies the command hold register when it
sees the synchronized request high with its acknowledge low, applies the
command, and raises the acknowledge with the command's status held stable.
When the ring side sees the synchronized acknowledge high while its request
is high, it copies that status into the status hold register, sets the
done bit, and drops the request. The core drops the acknowledge after it
sees the request fall. The command hold register is stable from the strobe
until the request falls, and the core's status is stable while the
acknowledge is high, so neither is sampled while it changes.

The core takes one command at a time. When the request falls before the
command is done, which only a ring reset can cause, the core still
completes the command but does not acknowledge it, and it then takes the
next rising request as a new command. The core keeps every request that
it sees until it applies it: a request that rises while a withdrawn
command is still being completed is copied and applied once, right after
that command. While the core keeps such a command whose request has fallen
as well, it holds the acknowledge high, so every strobe until the kept
command starts finds the handshake busy.

``ring_clk`` may stop at any edge while the handshake is idle, inside a
word too. The core does not use it, and the ring resumes where it stopped
when the clock returns.

Command word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:124
     - opcode
   * - 123:112
     - address, as the opcode uses it
   * - 111:64
     - ignored
   * - 63:0
     - data

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Opcode
     - Command
     - Action
   * - 0
     - NOP
     - none, and returns a status word
   * - 1
     - WRITE_REG
     - writes register [123:112] from the low bits of the data
   * - 2
     - MASK_WRITE
     - writes the 64 mask bits of display column j = [120:112] from the
       data, bit r for row r. Bits 123:121 are ignored.
   * - 3
     - LOG_READ
     - reads log entry [119:112] into the status data. Bits 123:120 are
       ignored.
   * - 4
     - CLEAR
     - starts a new accumulation and clears the framing error flag and
       count
   * - 5 to 15
     - NOP
     - as opcode 0

A WRITE_REG to an address without a register has no effect and still
completes. CLEAR leaves the registers, the masks, the log and the frame
number as they are. Applying any command twice in a row gives the same
result as applying it once.

Status word
~~~~~~~~~~~

The status word is built at each strobe from the status hold register,
which holds the status of the last command acknowledged since the ring
reset. Bits 113:64 are sampled in the core when that command completes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127
     - done: 1 once a command has been acknowledged since the ring reset
   * - 126
     - ignored: the strobe that loaded this word found the handshake busy
   * - 125:122
     - opcode of the acknowledged command, as received
   * - 121:114
     - ignored-strobe count at this strobe, including this strobe
   * - 113
     - framing error flag
   * - 112:105
     - framing error count
   * - 104:96
     - log entry count, 0 to 256
   * - 95:88
     - log write pointer
   * - 87:64
     - zero
   * - 63:0
     - data: the entry for LOG_READ, the value as stored and zero-extended
       for WRITE_REG to a register, otherwise 0

A word with bit 126 clear was loaded by an accepted strobe, which means
that the previous accepted command had been acknowledged, so the word
carries that command's status. A word with bit 126 set carries an older
status, and the command shifted in before that strobe was dropped.

Registers
---------

Registers are written by WRITE_REG and take the reset values below after a
core reset. A ring reset does not change them.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Address
     - Name
     - Bits
     - Reset
     - Use
   * - 0
     - REFERENCE
     - 15:0
     - 0
     - subtracted from every bin before scaling
   * - 1
     - SCALE
     - 15:0
     - 0x0100
     - row = ((m - REFERENCE) * SCALE) >> 16
   * - 2
     - THRESHOLD
     - 7:0
     - 255
     - a cell is above threshold when its count is greater
   * - 3
     - DEPTH
     - 4:0
     - 4
     - spectra in the window. Data bits 4:0 are stored, values below 4 as
       4 and above 16 as 16, and a change of the stored value starts a new
       accumulation.
   * - 4
     - DURATION
     - 7:0
     - 0
     - consecutive over spectra that fire the trigger, 0 disables it
   * - 5
     - DENSITY_SHIFT
     - 2:0
     - 0
     - left shift of the counts in the density stream

The mask of every cell is 0 after a core reset, because the slices write
zeros to their mask stores during INIT.

When commands are applied
-------------------------

NOP and LOG_READ are applied at once in every input state, including INIT
and an input stopped inside a spectrum. WRITE_REG, MASK_WRITE and CLEAR are
held during INIT. Outside INIT they are applied at the end of the first
cycle at whose end no spectrum is open. A spectrum is open from the cycle
in which its beat 0 is at the framing stage through the cycle of its last
beat, which is the TLAST beat or beat 511 of a long spectrum. A command
that arrives while a spectrum is being received is therefore applied at
the end of the cycle of that spectrum's last beat, and one that arrives in
IDLE, SYNC or DISCARD is applied at the end of its arrival cycle.

An applied setting, mask write or CLEAR is in force for every spectrum
whose beat 0 is at the framing stage in a later cycle. Each unit latches
the settings that it uses when beat 0 (the column that opens the spectrum)
reaches it, so every column of a spectrum is processed with one set of
settings. DENSITY_SHIFT is the exception and is taken at the start of each
density map. A command is done right after it is applied, and a LOG_READ
once its read data is back.

A command arrives at the framing stage in the cycle after ``cfg_cmd_valid``
is high at the front-end's port, which is the same cycle as a beat that is
on ``spec_valid`` in the cycle of ``cfg_cmd_valid``. The request crosses
from ``ring_clk`` to ``clk``, so at the top pins the arrival follows the
strobe by a delay that varies by a few ``clk`` cycles from strobe to
strobe. Where a strobe and the first beat of a spectrum are that close at
the pins, either spectrum may be the first to use the command.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Update read or write and a readout read on one count pair
     - The update keeps its cycles and the readout read takes a cycle that
       the update leaves free. Whether the read returns a column before or
       after a concurrent update of that column is free, and all 64 cells
       come from the same read.
   * - Readout read and the start of a new accumulation
     - A column read close to the starting event may return its old counts
       or zero. Once the event has passed the slice, unwritten columns read
       as zero.
   * - Mask write and mask read of one column
     - The write is done after the mask reads of every column that the
       slice has already been told of and before those of any later
       column. It is in force from the first spectrum whose beat 0 comes
       after the command is applied. Where the slice gets two columns in
       consecutive cycles (only the last column of a short spectrum and
       beat 0 of the next one, in slice 0), the write takes the earlier
       column's mask read, and that column is compared against an empty
       mask. Its spectrum is abandoned, so no trigger depends on it.
   * - History read and write of one word at DEPTH 16
     - The aged and new codes of a column share a word. The read comes
       first and returns the codes of spectrum n-16, then the new codes
       are written.
   * - Ring command and a spectrum boundary
     - As given in When commands are applied. A command never changes the
       settings of a spectrum that has begun.
   * - Log write and log read in one cycle
     - The write goes first, so a read of the entry being written returns
       the new entry, and the status carries the updated count and
       pointer.
   * - Strobe while the handshake is busy
     - The strobe is ignored and counted, and SR is still loaded with a
       status word whose bit 126 is set. The command in SR is lost and
       must be sent again.
   * - Strobe and shift on one edge
     - The strobe takes the edge and ``ring_sdi`` is not shifted in.
   * - DENSITY_SHIFT write and the start of a map
     - A map already started keeps its shift. Which map first uses a value
       applied near a map start is free.
   * - A reset of either domain and a handshake
     - As given under Core reset alone and Ring reset alone.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
pin is asynchronous. At the top it passes through two flops with
asynchronous clear and then two plain flops on the same clock, and the
logic sees the result as a synchronous reset. In ``test_mode`` the logic
takes the reset straight from the pin.

Entry and exit
~~~~~~~~~~~~~~

The logic is in reset from the third rising edge of its clock after the
fall (the fourth when the pin falls close to an edge) through the fourth
after the rise (the fifth), and the next edge is the first that takes a
transfer. Until the reset arrives the logic works normally, so a transfer
in those cycles may still be taken (a density beat, a trigger pulse, a
strobe), and a testbench must accept either outcome.

While the logic behind a port is in reset the port takes no transfer.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - In reset
   * - ``s_axis_spec_*``
     - beats are ignored and do not count toward the frame number
   * - ``m_axis_dens_*``
     - ``tvalid`` is low and ``tready`` is ignored
   * - ``trig_pulse``, ``trig_frame``
     - low and 0
   * - ``ring_sdi``, ``ring_strobe``
     - ignored, SR stays 0
   * - ``ring_sdo``
     - 0

Core reset alone
~~~~~~~~~~~~~~~~

A core reset returns the registers to their reset values, clears the frame
counter, the duration count, the framing error flag and count, and the
log's write pointer and entry count, and starts a new accumulation. The
front-end then passes through INIT and SYNC, and the masks are rewritten
with zeros. The density stream is cut, and the first beat after the reset
is beat 0 of column 0 of a new map.

On the ring side, the core's copy of a command, a kept one included, is
dropped and the acknowledge falls. A request that is still high when the core leaves reset
is taken again and applied, so a command whose handshake meets a core reset
can be applied twice, and that is harmless because every command is
idempotent. A request that falls in the last two ``clk`` edges of a core
reset may still be taken and applied once. Settings applied before the reset are lost, and the host must
send its configuration again. The core's status register is not reset, so
a status word delivered for a command whose handshake a core reset cuts is
that of one of its applications. The shift register, the
status hold register and the ignored-strobe count are not changed.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears SR, the status hold register, the request and the
ignored-strobe count. The command hold register keeps its contents, because
the core may still be copying it in the cycles after the request falls. After it, no strobe is accepted until the
synchronized acknowledge is low, so an acknowledge of an earlier command
can never be taken for a later one. A command whose request the core has
already seen is applied once, completed and not acknowledged, and its
status is lost. This holds for a command accepted after a ring reset while
the core still completes a withdrawn one, even when a second ring reset
drops its request, and until that command starts a strobe is ignored and
counted. A command whose request the core has not seen is not
applied. A strobe taken before the reset reaches the ring logic holds its
request for at least one ``ring_clk`` period, which the core always sees,
so that command is applied once. The core's settings, counts, log and
streams are not changed. The first status word after a ring reset is zero
apart from the ignored bit and the ignored-strobe count.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Clock
   * - ``rst_n``
     - 16 ``clk`` cycles and five ``ring_clk`` periods (50 ``clk`` cycles
       at the 1.0 GHz functional clocks, 56 at 1.1 GHz)
     - ``clk`` and ``ring_clk`` running throughout
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ``ring_clk`` running throughout

Both clocks must run during a reset, because the logic uses synchronous
reset. Because the release takes two edges more than the assertion to
reach the logic, a pin held low for L cycles holds the logic in reset for
at least L+2 edges, which is 18 edges of ``clk`` and 10 edges of
``ring_clk`` at the minimum.

The core needs two of those edges. At the first, every flop with a reset
clears, including the valid flop of every pipeline stage and the
acknowledge, and every clock gate in front of flops with a reset opens.
At the second, those flops clear. The request synchronizer has no reset and
follows the ring's request within two edges. The SRAM contents need no
reset, because after a reset the masks are rewritten, unwritten columns
read as zero and log entries beyond the entry count read as 0. The density
FIFO and the credit count that guards it are in the same domain and clear
at the same edge. The synchronized reset reaches the partitions without a
register stage, so the remaining edges are margin.

The ring needs one of its edges to clear SR, the status hold register, the
request and the ignored-strobe count, and two more to flush the
acknowledge synchronizer, which has no reset. The core sees the request
fall within three ``clk`` cycles. A core reset that cuts an acknowledge
short is the one case that involves the other clock. The ring may still
sample the core's status register up to two ``ring_clk`` periods after
the acknowledge falls, and after the reset the core can capture the
still-raised request again and rewrite that register. The core reset
therefore lasts at least three ``ring_clk`` periods, so that the ring has
finished sampling before the core can complete the command again.

When both resets start together from an unknown state, as at power-up,
the ring's request holds an unknown value until the ring reset clears it
at the third or fourth ``ring_clk`` edge, and the core's request
synchronizer shows the cleared request two ``clk`` edges later. The core
reset therefore lasts at least five ``ring_clk`` periods, so that the core
leaves reset only after its synchronized request is known to be low and
cannot capture a command from the uninitialized hold register.

Partition ports
---------------

Every partition output comes from a flop and every input is registered
before use. The top registers each signal between two partitions once in
the channel, so a signal leaving one partition in cycle t reaches the
other's port in cycle t+1. Two timing rules hold at every partition port.

* PRE_LEAD = 2. ``col_pre_*`` high in cycle t announces ``col_valid`` and
  ``col_code`` of the same column in cycle t+2.
* RDO_LAT = 6. At the slice ports, ``rdo_req`` in cycle t gives the first
  readout beat on ``rdo_valid`` in cycle t+6, and the other 7 beats of the
  column follow in consecutive cycles. The front-end therefore sees the
  first beat 8 cycles after its own ``rdo_req``.

``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` keep their top names.
``rst_n`` at a partition port is the synchronized core reset, synchronous
and active low. The scan outputs are tied low in the RTL, and the chains
are stitched after placement.

dtg_frontend
~~~~~~~~~~~~

One instance, ``u_frontend``.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - clock, synchronous reset and scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - chains 12 and 13
   * - ``spec_valid``, ``spec_last``
     - in
     - 1 each
     - input beat from the top's input register
   * - ``spec_data``
     - in
     - 64
     - four bins
   * - ``col_pre_valid``
     - out
     - 4
     - column announce, bit s for slice s
   * - ``col_pre_first``
     - out
     - 1
     - high with the announces of beats 0 to 3 of a spectrum
   * - ``col_pre_new``
     - out
     - 1
     - high with those announces when the spectrum starts a new
       accumulation
   * - ``col_valid``
     - out
     - 4
     - column codes valid, bit s for slice s
   * - ``col_code``
     - out
     - 32
     - four row codes, bin 4j+i at [8i+7:8i]
   * - ``cfg_threshold``
     - out
     - 8
     - THRESHOLD for the spectrum
   * - ``cfg_depth``
     - out
     - 5
     - DEPTH for the spectrum
   * - ``cfg_clear``
     - out
     - 1
     - pulse at every applied restart (CLEAR, framing error, depth change)
   * - ``mask_valid``
     - out
     - 4
     - mask write, bit s for slice s = j mod 4, one pulse per MASK_WRITE in
       the cycle after it is applied
   * - ``mask_col``
     - out
     - 7
     - local column j div 4
   * - ``mask_bits``
     - out
     - 64
     - mask bits, bit r for row r
   * - ``ovr_valid``, ``ovr_flag``
     - in
     - 4 each
     - spectrum over flag from each slice
   * - ``rdo_req``
     - out
     - 4
     - readout request, bit s for slice s
   * - ``rdo_col``
     - out
     - 7
     - local column requested
   * - ``rdo_valid``
     - in
     - 4
     - readout beat valid, bit s for slice s
   * - ``rdo_data``
     - in
     - 256
     - readout beats, slice s at [64s+63:64s]
   * - ``dens_valid``, ``dens_last``
     - out
     - 1 each
     - density beat to the top's FIFO
   * - ``dens_data``
     - out
     - 64
     - eight density cells
   * - ``dens_credit``
     - in
     - 1
     - one pulse for every beat that leaves the FIFO
   * - ``cfg_cmd_valid``
     - in
     - 1
     - command from the ring, one pulse
   * - ``cfg_cmd_op``
     - in
     - 4
     - opcode
   * - ``cfg_cmd_addr``
     - in
     - 12
     - address
   * - ``cfg_cmd_data``
     - in
     - 64
     - data
   * - ``cfg_sts_valid``
     - out
     - 1
     - the command is done
   * - ``cfg_sts``
     - out
     - 126
     - status word bits 125:0, with bits 121:114 zero
   * - ``trig_pulse``
     - out
     - 1
     - trigger
   * - ``trig_frame``
     - out
     - 48
     - frame number of the trigger

``cfg_threshold`` and ``cfg_depth`` change only in the cycle of the
announce of a spectrum's beat 0, and hold through the spectrum. The density
FIFO at the top is 32 beats deep, and the front-end starts with 32 credits
after reset. It requests a column only when it holds 8 credits, one for
each beat of the column, and it keeps requests to one slice at least 8
cycles apart.

dtg_slice
~~~~~~~~~

Four instances, ``u_slice0`` to ``u_slice3``. Slice s owns display columns
j with j mod 4 = s, as local columns k = j div 4 from 0 to 127.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - clock, synchronous reset and scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     - chains 3s to 3s+2
   * - ``col_pre_valid``, ``col_pre_first``, ``col_pre_new``
     - in
     - 1 each
     - column announce, PRE_LEAD cycles ahead of the codes
   * - ``col_valid``
     - in
     - 1
     - column codes valid
   * - ``col_code``
     - in
     - 32
     - four row codes
   * - ``cfg_threshold``, ``cfg_depth``
     - in
     - 8, 5
     - settings, latched with the slice's first column of a spectrum
   * - ``cfg_clear``
     - in
     - 1
     - restart pulse
   * - ``mask_valid``
     - in
     - 1
     - mask write
   * - ``mask_col``
     - in
     - 7
     - local column
   * - ``mask_bits``
     - in
     - 64
     - mask bits, bit r for row r
   * - ``ovr_valid``, ``ovr_flag``
     - out
     - 1 each
     - one pulse after the compare of local column 127 of a spectrum, with
       the slice's over flag
   * - ``rdo_req``
     - in
     - 1
     - readout request
   * - ``rdo_col``
     - in
     - 7
     - local column
   * - ``rdo_valid``
     - out
     - 1
     - readout beat valid
   * - ``rdo_data``
     - out
     - 64
     - counts of rows 8b to 8b+7 in beat b, row 8b+i at [8i+7:8i]

A mask write is performed after the mask read of every column whose
``col_pre_valid`` came in the same cycle as ``mask_valid`` or earlier, and
before the mask read of any later column, with the one exception given
under Requests that meet. A slice's columns are at least four cycles
apart within a spectrum. After a short spectrum the next spectrum's
columns can follow at once, so slice 0 can get columns in consecutive
cycles. ``cfg_clear`` reaches the slices no later than the
``col_pre_valid`` of the last column of the spectrum that caused it. After reset the slice writes
zeros to all 128 mask words, which takes 128 cycles. Readout reads take
only cycles in which the update does not use the pair.

32-row derivative
-----------------

The 32-row derivative is the block for a lower-cost analyzer, with ROWS =
32. Its density map is 512 display columns by 32 amplitude rows, so a
column holds 32 cells and is read out in 4 beats. The core runs at
1.0 GHz with the trigger rule of release 1.2. The sections above hold for
the derivative unchanged, apart from the values and rules given here. The
top-level ports keep their widths, edges and budgets, and spectrum
framing, the count and trigger rules, the trigger log, the resets and
their minimum lengths are as given above. The scan chains keep their number,
ports and order of levels, and their lengths follow from the derivative's
flops.

Row code and bin mapping
~~~~~~~~~~~~~~~~~~~~~~~~

The row code keeps its format ``{hit, 0, row[5:0]}``, and the row field
runs from 0 to 31. Bit 5 of a code is therefore always 0, and a hit gives a
code from 0x80 to 0x9F.

The mapper forms d, p and r as given under Bin mapping, and the code has
hit 1 and row ``min(r, 31)``. Every r above 31 is clamped, so any bin with
r of 31 or more gives the code 0x9F, and a negative d still gives 0x00. At
the reset values, row r covers magnitudes 256r to 256r+255 for r up to 30,
and row 31 covers magnitudes 7936 to 65535. A bin of magnitude 0x2000 then
gives r = 32 and the code 0x9F.

Density stream
~~~~~~~~~~~~~~

A density map is 2048 beats, column by column from display column 0 to
511, at 4 beats a column. Beat b of a column (b = 0 to 3) carries rows 8b
to 8b+7, with row 8b+i at ``m_axis_dens_tdata[8i+7:8i]``.
``m_axis_dens_tlast`` is high on the last beat of column 511 only, which is
beat 2047 of the map. Each column's 32 counts are taken from the count
store in one read. The cell value, DENSITY_SHIFT and the back-pressure
rules are those of Density beat and Density map.

Where Requests that meet and the slice's readout speak of a count pair,
the derivative has a single count macro in its place, which holds either
the even or the odd local columns of the slice. A readout read and an
update meet on that macro with the outcome given there, and all 32 cells
of the column come from the same read.

Register ring and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift register stays 128 bits. The command word, the opcodes, the
status word and the register map, with every register's width and reset
value, are those of Register ring and Registers. MASK_WRITE writes the 32
mask bits of display column j = [120:112] from data bits 31:0, bit r for
row r, and data bits 63:32 are ignored.

A core reset returns the registers to their reset values and starts a new
accumulation. The mask of every cell is 0 after it, because each slice
writes zeros to all 128 mask words during INIT, as at 64 rows.

Partition ports
~~~~~~~~~~~~~~~

RDO_LAT and the cycle in which the front-end sees the first readout beat
are unchanged, and the other 3 beats of the column follow the first in
consecutive cycles. The front-end requests a column only when it holds 4
credits, one for each beat of the column, and any two of its requests are
at least 8 cycles apart, whichever slices they go to. The beats of two
columns therefore never arrive in one cycle, at most 4 beats arrive in any
8 cycles, and without back-pressure a density map takes 4096 cycles, as at
64 rows.

The ports below differ from the tables under dtg_frontend and dtg_slice.
Every other partition port is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 14 7 13 50

   * - Partition
     - Port
     - Dir
     - Width
     - Use
   * - dtg_frontend
     - ``mask_bits``
     - out
     - ROWS (32)
     - mask bits, bit r for row r
   * - dtg_slice
     - ``mask_bits``
     - in
     - ROWS (32)
     - mask bits, bit r for row r
   * - dtg_slice
     - ``rdo_data``
     - out
     - 64
     - counts of rows 8b to 8b+7 in beat b (b = 0 to 3), row 8b+i at
       [8i+7:8i]
