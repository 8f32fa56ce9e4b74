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

The chip's clock tree must be balanced to the block's own insertion
delay, which the timing models give as the clock tree path of each clock
pin. With a 20 ps transition at the pin the models give these figures,
the earliest and latest register under the 5% derates (``make handoff`` on
the layouts of run routed-final).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 315 to 384
     - 227 to 275
     - 176 to 215
   * - ``ring_clk``
     - 133 to 147
     - 99 to 108
     - 79 to 86

The port budgets below count from the mean clock arrival at the port
registers, and sign-off measured a skew of 22.5 ps among the ``clk`` port
registers and 2.3 ps among the ``ring_clk`` ones (run routed-final). The
models count every arc from the clock pin, so their setup, hold and
clock-to-output values include the insertion delay.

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
stages of the request and acknowledge synchronizers. The chain lengths are
given in the Lefkada-DTG design plan (Scan chains).

Outlines
--------

The block is delivered in two outlines with the same partitions, the
same netlist of the top and the same pins on the west, south and east
edges. The reduced outline takes a strip of 19.44 um (8.1% of the height)
off the north edge for the acquisition memory controller. Its north pins
move down with the edge, in the same order, at the same positions along
the edge and on the same layer. The partitions are frozen and stay where
they are, and the top's own cells are placed, buffered and routed again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Block
     - Size (um)
     - Routing layers
   * - ``dtg_top``, base outline
     - 307.908 x 239.76
     - M1 to M7, power on M8 and M9
   * - ``dtg_top``, reduced outline
     - 307.908 x 220.32
     - M1 to M7, power on M8 and M9
   * - ``dtg_slice`` (four copies)
     - 116.64 x 105.84
     - M1 to M6
   * - ``dtg_frontend``
     - 50.922 x 45.36
     - M1 to M6

Pins
----

Every signal pin is one rectangle on the die edge. The table gives the
pin groups of the top, with the span of the pin centres along the edge.
The full table of each outline and each partition, with every pin's
layer, centre and size, is part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 22 46

   * - Edge
     - Pins
     - Layers
     - Span along the edge (um)
     - Ports
   * - west
     - 66
     - M4 (33), M6 (33)
     - y = 106.448 to 113.820
     - ``s_axis_spec_tdata[63:0]``, ``s_axis_spec_tvalid``,
       ``s_axis_spec_tlast``
   * - east
     - 67
     - M4 (34), M6 (33)
     - y = 106.448 to 113.820
     - ``m_axis_dens_tdata[63:0]``, ``m_axis_dens_tvalid``,
       ``m_axis_dens_tlast``, ``m_axis_dens_tready``
   * - north
     - 49
     - M5
     - x = 118.332 to 189.516
     - ``trig_pulse``, ``trig_frame[47:0]``
   * - south
     - 41
     - M5
     - x = 118.476 to 189.132
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode``, ``ring_clk``,
       ``ring_rst_n``, ``ring_sdi``, ``ring_strobe``, ``ring_sdo``,
       ``clk``, ``rst_n``, ``scan_out[15:0]`` (west to east)

The stream pins lie within the channel between the slice rows, and the
north and south pins within the column between the slices. Pins on M4
are 0.084 um by 0.024 um, on M5 0.024 um by 0.084 um and on M6 0.070 um
by 0.032 um. The north pins touch y = 239.76 um in the base outline and
y = 220.32 um in the reduced one. These figures come from the pin table
of the base outline (``make handoff`` on the layouts of run routed-final).
The comparison of the two outlines' final pins is delivered with the
reduced outline's views.

Power
-----

The block has one supply, VDD and VSS at the nominal voltage of each
corner, and no power domains. Its grid ends in a mesh on M8 and M9, whose
straps are the supply pins of the abstract. Each net has M9 straps
running north to south and M8 straps running east to west, 1.6 um wide at
a pitch of 19.2 um, with each VSS strap 3.2 um west of (or below) its VDD
strap. M7 straps in the part of each 9.6 um period that the chip's buses
do not use carry the mesh down to the partitions' M6 straps and to the
rails of the channels.

The supply bumps above the block are its power sources. The block expects
48 of them over the base outline, in 8 columns by 6 rows at a 38.4 um
pitch, with VDD and VSS alternating along rows and columns and VDD in the
south-west corner. In the block's coordinates the columns are at
x = 25.6 + 38.4 i um and the rows at y = 23.88 + 38.4 j um. Each bump's
pad lands on the M9 strap of its own net 1.6 um from its site (east for
VDD, west for VSS). The IR drop was signed off with every pad fed along
16 um of that strap, so a pad must be at least that long on the strap and
joined to it by vias over that length. A bump fed at one point gives more
than the allowed drop. The feed points are listed in the [power] table of
``signoff/dtg_top.toml``.

Static IR drop is at most 3% per rail, shared as 2.0% from the bumps to
the partition pins and 1.0% inside a partition. The block draws 132.6 mW
at the typical corner in its sign-off workload. The drops below come from
the top's sign-off with the bump sources (commit 1a7b37b) and from the
partitions' own sign-off runs (run routed-final).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop
     - VDD
     - VSS
     - Limit
   * - top, from the bumps to the partition pins
     - 1.84%
     - 1.73%
     - 2.0%
   * - slice
     - 0.31%
     - 0.57%
     - 1.0%
   * - front-end
     - 0.34%
     - 0.44%
     - 1.0%
   * - top and slice together
     - 2.15%
     - 2.30%
     - 3.0%

The bump rows at y = 215.88 um do not fit the reduced outline, so the
reduced outline needs a bump plan of its own, which does not exist yet.

Routing over the block
----------------------

The block routes on M1 to M7 and leaves a third of the M7 tracks to the
chip's buses. M7 runs north to south, and the free tracks lie in stripes
3.2 um wide at the start of every 9.6 um period from the west edge
(x = 9.6 k to 9.6 k + 3.2 um, k = 0 to 32, the last stripe cut to
0.708 um by the east edge). The stripes run over the whole height of
either outline and cover 1,611 of the 4,811 M7 tracks (33.5%). The top's
abstract leaves exactly these stripes open on M7 and blocks every other
layer over the whole outline. M8 and M9 carry only the block's power.

Hand-off views
--------------

``make handoff`` writes the views of the top in each outline and of each
partition from their final layouts, under ``build/handoff`` in the folders
``base``, ``reduced``, ``dtg_slice`` and ``dtg_frontend``.
``make handoff-base``, ``make handoff-reduced`` and ``make
handoff-partitions`` write one part. Each folder holds a manifest with
every file's size, view and corner. NAME stands for ``dtg_top``,
``dtg_slice`` or ``dtg_frontend``.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - File
     - Contents
     - Corner
   * - ``NAME.gds``
     - the final layout, with the standard cells and, at the top, the
       partitions merged
     - all
   * - ``NAME.lef``
     - the abstract with signal pins, the supply straps as pins and
       blockages
     - all
   * - ``NAME_slow.lib``
     - timing model of the functional mode
     - SS, 0.63 V, 100 C
   * - ``NAME_typical.lib``
     - timing model of the functional mode
     - TT, 0.70 V, 25 C
   * - ``NAME_fast.lib``
     - timing model of the functional mode
     - FF, 0.77 V, 0 C
   * - ``NAME.v``
     - the final netlist without fill cells, the top's with the
       partitions as instances
     - all
   * - ``NAME_ss_tt_ff.spef``
     - parasitics of the final layout, one extraction
     - SS, TT and FF
   * - ``NAME_pins.txt``
     - every signal pin's direction, edge, layer, centre and size
     - all
   * - ``NAME_func.sdc``
     - constraints of the functional mode
     - all
   * - ``NAME_shift.sdc``
     - constraints of scan shift
     - all
   * - ``dtg_top.png``
     - a picture of the top's final layout without the supply straps
     - all
   * - ``pin_comparison.txt``
     - the reduced outline's pins against the base outline's (reduced
       outline only)
     - all

Each timing model is written in a session that has only its own corner's
libraries loaded, with the partitions' models of the same corner, from
the functional constraints without their port drivers. Several corners
in one session would give the fast model the slow clock-to-output delays,
and the driver would be counted into every input arc, which both hide
hold at the chip. The top's model therefore contains its partitions
through their own models. The partitions' abstracts and models are the
ones on which the top was built and signed off.

The kit's extraction rules hold a single model, with no variant for a
process corner, so one extraction serves all three corners and its file
is named for them. Sign-off's own extraction of the top likewise gave
18.88 pF of wire capacitance at SS, TT and FF alike (run routed-final).

The SDC files are written from the final layout with the mode's
constraints, with the extracted parasitics and the slow and fast
libraries loaded, so that every port budget names the register clock pin
that the budget counts from. They source no file, read no environment
variable and name no library of a single corner, and ``make handoff``
fails when one does. ``make handoff-sdc-bad`` shows that check refusing
four copies of the base outline's functional SDC, each with a line from
``tests/cases/handoff`` in front (a ``source`` line, a ``read_sdc`` line,
an unresolved clock reference and a driver from the slow library).

What was checked on the views
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Run on it
     - Not run
   * - GDS
     - Sign-off's DRC and LVS on each level's final GDS, which the
       hand-off copies unchanged (run routed-final, SIGNOFF PASS).
     - The SRAMs of the kit have no layout and stand as empty cells, so
       no check covers their contents.
   * - LEF
     - The partitions' abstracts carried the top through placement,
       routing and sign-off. The top's abstract is written by ``make
       handoff`` from the final DEF.
     - No chip was placed or routed on the top's abstract, and no check
       compares it with the GDS.
   * - Liberty
     - The partitions' slow and fast models timed the top in its layout
       and sign-off, and ``make flat-timing`` timed the same paths on the
       netlists and parasitics (run routed-final).
     - Sign-off does not judge a model against its layout, and the top's
       models were not compared with flat timing.
   * - netlist
     - Sign-off's equivalence check proved each level's layout equal to
       its synthesized netlist, and ``make scan-sim``, ``make xcheck`` and
       ``make flat-timing`` read these final netlists (run routed-final).
     - No equivalence check reads the written Verilog file itself.
   * - SPEF
     - ``make flat-timing`` and the reads of the SDC below.
     - No comparison with another extraction tool.
   * - pin tables
     - Written from the final DEF. ``make handoff-reduced`` compares the
       two outlines' final pins.
     - The reduced outline's comparison waits for its final layout.
   * - SDC
     - The stand-alone check above, and each file read alone at SS, TT
       and FF with the final layout and its parasitics, which fails on a
       line that does not read or matches nothing.
     - No timing at the chip.

The reads of the SDC gave these slacks, with the partitions as their
models at the top (``make handoff`` on the layouts of run routed-final).
Sign-off, which extracts the layout itself, gave the top +79.8 ps of
setup at SS and +10.9 ps of hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Block, functional mode
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``dtg_top``, base outline
     - +81.95
     - +268.06
     - +28.65
     - +8.93
   * - ``dtg_slice``
     - +63.82
     - +186.02
     - +17.11
     - +10.09
   * - ``dtg_frontend``
     - +43.81
     - +166.31
     - +37.21
     - +14.18

In scan shift every slack is larger, apart from hold, which is the same.

Estimates and limits
--------------------

The kit's SRAMs have a typical Liberty view only, which every corner uses
with a cell derate of 10% in place of 5%. Every timing figure of a path
that starts or ends at an SRAM is therefore an estimate, and so are the
partitions' models and the top's models, which contain them. The power of
132.6 mW and the IR drops above rest on the same views and on the
partitions' abstracts at the top, so they are estimates too.

The port budgets in the SDC name a register clock pin inside the block
as their reference, so they apply to the netlist with its parasitics and
not to the timing models, whose arcs count from the clock pin. The
reference register is chosen with the slow and fast corners loaded
together. Sign-off chooses it at each corner alone and may take another
register, and the SDC that the final stage writes before extraction took
others for some ports. The model writer leaves out exceptions that name
a ``-to`` or ``-through`` point, here the bounds between ``clk`` and
``ring_clk`` inside the block, and warns that a model may then be tighter
than the layout.

Reduced outline figures
-----------------------

The reduced outline's final layout is built as an ECO on the base top.
Its measured figures are left open here and are to be filled in from its
sign-off run and from ``make handoff-reduced``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Reduced outline
   * - sign-off verdict of the top
     - open
   * - setup and hold at SS and FF (sign-off)
     - open
   * - clock insertion delay at ``clk`` and ``ring_clk`` (models)
     - open
   * - pin comparison of the final layouts
     - open
   * - supply bump plan
     - open
   * - static IR drop per rail, top and sum with the slice
     - open
   * - hand-off file sizes (manifest)
     - open
