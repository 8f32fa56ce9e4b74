Lefkada-DTG integration notes
=============================

Lefkada-DTG is delivered as a hard block with its own power mesh on M8 and
M9. It takes spectra from the FFT engine on its west edge, sends density to
the display path on its east edge, and gives the trigger to the acquisition
controller on its north edge. The register ring, both clocks, both resets
and scan enter on the south edge. The port list and every rule seen at the
ports are in the Lefkada-DTG interface document, and the structure behind
them in the Lefkada-DTG design plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Pin
     - Functional
     - Notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz in scan shift
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz in scan shift
   * - ``rst_n``
     - low for at least 16 ``clk`` cycles and five ``ring_clk`` periods
     - asynchronous assertion and release, synchronized inside
   * - ``ring_rst_n``
     - low for at least 8 ``ring_clk`` cycles
     - asynchronous assertion and release, synchronized inside
   * - ``test_mode``
     - tied to 0
     - 1 only in test, where the resets reach the logic straight from the
       pins
   * - ``scan_en``
     - tied to 0
     - 1 only in scan shift

Both clocks must run while their reset is low, because the logic behind
each synchronizer uses synchronous reset. Either reset may be asserted
alone at any time, and the interface document gives what each does to the
other domain. A reset reaches the logic three or four edges after the pin
falls and releases it four or five edges after the pin rises, so the
block's ports take no transfer from then until the fifth cycle after the
rise. After a core reset the block discards its input for 160 cycles and
then up to and including the first TLAST, so the FFT engine may keep
streaming through a reset.

Register ring
-------------

The host owns ``ring_clk``, ``ring_sdi`` and ``ring_strobe`` and reads
``ring_sdo``. The shift register is 128 bits and shifts at every rising
``ring_clk`` edge at which ``ring_strobe`` is low, so with a free-running
clock the host frames a word by where it places the strobe. A strobe is
``ring_strobe`` high at exactly one rising edge, and that edge does not
shift. The ring's side of the handshake also advances on ``ring_clk``, so
the clock must keep running for a command's status to come back.

A command is written in three steps.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Step
     - Host
     - Block
   * - 1
     - shifts the 128-bit command in, bit 127 first, over 128 edges
     - passes the previous contents out on ``ring_sdo``
   * - 2
     - raises ``ring_strobe`` for one edge
     - takes the command when idle, and loads the status word of the last
       acknowledged command into the shift register
   * - 3
     - shifts the next command in and samples ``ring_sdo`` at each of the
       128 edges
     - passes the status out, bit 127 first

The status of a command therefore comes back on the shift that follows the
next strobe, and a NOP can be sent to fetch it. A status word with bit 126
set means that the strobe found the previous command still in progress and
dropped the new one, which the host sends again. NOP and LOG_READ finish in
a few cycles. WRITE_REG, MASK_WRITE and CLEAR wait for the end of a
spectrum that is being received, which is at most about 520 ns away when
beats come in every cycle, well inside the 128 shifts of the next word. If the input stops inside a spectrum, such a command waits, and
every strobe until it is done is ignored, LOG_READ included. The block can
be configured before the first spectrum arrives, since commands are then
applied at once.

After a core reset the registers and masks are back at their reset values,
and the host must send its configuration again. After a ring reset the
first status word has its done bit clear, and any status still in flight
is lost.

In a daisy chain, ``ring_sdo`` of one device feeds ``ring_sdi`` of the
next, and all devices share ``ring_clk`` and ``ring_strobe``. The host
shifts the words of all devices back to back, the word of the last device
first, and strobes once. On the next shift the status words leave the last
device first. This block adds 128 bits to the chain.

Stream interfaces
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Interface
     - Ports
     - Budget
     - Behaviour
   * - spectrum input
     - ``s_axis_spec_*``
     - input 450 ps
     - AXI4-Stream without ``tready``, four 16-bit bins a beat, TLAST at
       beat 511, one spectrum per 512 cycles at most
   * - density output
     - ``m_axis_dens_*``
     - 500 ps both ways
     - AXI4-Stream with back-pressure, eight 8-bit cells a beat, 4096
       beats a map, TLAST on the last beat of a map
   * - trigger
     - ``trig_pulse``, ``trig_frame``
     - output 550 ps
     - one-cycle pulse with the 48-bit frame number, held until the next
       trigger
   * - register ring
     - ``ring_sdi``, ``ring_strobe``, ``ring_sdo``
     - 4 ns
     - on ``ring_clk``

Budgets are external delays counted from the mean clock arrival at the
port registers, with a BUFx2_ASAP7_75t_R driver and a 5 fF load. Every
output comes from a flop.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``. In scan
shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz,
with 4 ns budgets on the scan ports. The six flops outside the chains are
the asynchronous-clear stages of the two reset synchronizers and the first
stages of the request and acknowledge synchronizers. Chain lengths are not
measured yet.

Pins and outlines
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Ports
   * - west
     - 66
     - ``s_axis_spec_tdata[63:0]``, ``s_axis_spec_tvalid``,
       ``s_axis_spec_tlast``
   * - east
     - 67
     - ``m_axis_dens_tdata[63:0]``, ``m_axis_dens_tvalid``,
       ``m_axis_dens_tlast``, ``m_axis_dens_tready``
   * - north
     - 49
     - ``trig_pulse``, ``trig_frame[47:0]``
   * - south
     - 41
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_sdi``,
       ``ring_strobe``, ``ring_sdo``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``

The stream pins sit near the horizontal center line, and the north and
south pins within the column between the slices. Their layers and exact
positions are given in the LEF of each outline.

The block comes in two outlines. The base outline is about 315 um by
242 um. The reduced outline removes a strip of 19.36 um (8% of the height)
from the north edge, for 315 um by 222.64 um. In the reduced outline the
west, south and east pins keep their positions and layers, and the north
pins move down with the edge in the same order and on the same layers. A
pin comparison is delivered with the views.

Power and routing over the block
--------------------------------

The block's mesh is on M8 and M9, and the supply bumps above the block are
its power sources. Static IR drop inside the block is at most 3% per rail,
of which 2.0% is allowed from the bumps to the partitions and 1.0% inside
them. The block draws an estimated 132.6 mW at the typical corner in its
sign-off workload.

The block expects 48 supply bumps over the base outline, in 8 columns by 6
rows at a 38.4 um pitch, with VDD and VSS alternating along rows and
columns and VDD in the south-west corner. In the block's coordinates the
columns are at x = 25.6 + 38.4 i um and the rows at y = 23.88 + 38.4 j um.
Each bump's pad lands on the M9 strap of its own net 1.6 um from its site
(east for VDD, west for VSS). The IR drop was signed off with every pad
fed along 16 um of that strap, so a pad must be at least that long on the
strap and joined to it by vias over that length. A bump fed at one point
gives more than the allowed drop. The feed points are listed in the
[power] table of signoff/dtg_top.toml. The reduced outline has no bump
list yet.

The block routes on M1 to M7 and leaves a third of the M7 tracks free for
the chip's buses, in regular stripes across the whole outline. M7 runs
vertically, so these buses can pass over the block from north to south.
M8 and M9 carry only the block's power.

Hand-off views
--------------

The Makefile builds these views for each outline. None has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the merged layout of the top and its partitions
   * - LEF
     - the abstract with pins, obstructions and the free M7 stripes
   * - Liberty
     - one timing model per corner, SS at 0.63 V and 100 C, and FF at
       0.77 V
   * - netlist
     - the routed Verilog netlist of the top, with the partitions
   * - SPEF
     - parasitics per corner
   * - SDC
     - the constraints of the func and shift modes

The timing models rest in part on the typical-only SRAM Liberty of the
kit, so any figure they give for paths through the macros is an estimate.
