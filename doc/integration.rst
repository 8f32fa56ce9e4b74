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
other domain. The logic is in reset from the third rising edge after the
fall (the fourth when the pin falls close to an edge) through the fourth
after the rise (the fifth), and the next edge is the first that takes a
transfer. After a core reset the block discards its input for the 160
cycles that start at the first edge out of reset and then up to and
including the first TLAST, so the FFT engine may keep streaming through a
reset.

With ``test_mode`` at 0 each reset pin reaches only the two
asynchronous-clear flops of its synchronizer, because the test-mode bypass
takes the pin through a gate of its own that ``test_mode`` blocks. The
block's crossing check holds this in the functional mode.

The chip's clock tree must be balanced to the block's own insertion
delay, which the timing models give as the clock tree path of each clock
pin. With a 20 ps transition at the pin the base outline's models give
these figures, the earliest and latest register under the 5% derates
(``make handoff`` in run release-1.1).
The reduced outline's figures are given under Reduced outline figures.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 349 to 413
     - 249 to 299
     - 193 to 233
   * - ``ring_clk``
     - 133 to 144
     - 97 to 106
     - 75 to 84

The port budgets below count from the mean clock arrival at the port
registers. In the base outline sign-off measured a skew of 17.0 ps among
the ``clk`` port registers and 2.2 ps among the ``ring_clk`` ones at SS
(run release-1.1). The models count every arc from the clock pin, so
their setup, hold and clock-to-output values include the insertion delay.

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
beats come in every cycle, well inside the 128 shifts of the next word.
If the input stops inside a spectrum, such a command waits, and every
strobe until it is done is ignored, LOG_READ included. The block can
be configured before the first spectrum arrives, since commands are then
applied at once.

After a core reset the registers and masks are back at their reset values,
and the host must send its configuration again. After a ring reset the
first status word has its done bit clear, and any status still in flight
is lost. A command whose request a ring reset drops is still applied when
the core has seen it. A command strobed after that reset, while the core
still completes the dropped one, is kept and applied right after it. If a
second ring reset drops the kept command's request as well, every strobe
is ignored and counted (bit 126 set) until the kept command starts, and the
host sends those commands again.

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
shift ``test_mode`` is 1 and both clocks run at 100 MHz, with 4 ns budgets
on the scan ports, each on the clock of its chain. ``scan_en`` reaches the
registers and clock gates of both domains, so it must arrive within 4 ns of
either clock. The block's shift SDC times it against each domain's own
clock, bounds the arrival from the other clock by the 10 ns shift period,
and times the functional paths at that period too. The six functional flops
outside the chains are the asynchronous-clear stages of the two reset
synchronizers and the first stages of the request and acknowledge
synchronizers. The 74 spare flops are on no chain either (Spare cells). The
chain lengths are given in the Lefkada-DTG design plan (Scan chains).

Outlines
--------

The block is delivered in two outlines with the same partitions, the
same logic at the top and the same pins on the west, south and east
edges. The reduced outline takes a strip of 19.44 um (8.1% of the height)
off the north edge for the acquisition memory controller. Its north pins
move down with the edge, in the same order, at the same positions along
the edge and on the same layer. The partitions are frozen and stay where
they are, so the channels between them keep their widths. The top's own
cells are placed, buffered and routed again.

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
y = 220.32 um in the reduced one. These figures come from the pin tables
of both outlines (``make handoff`` in run release-1.1), which differ only
in the height of the north pins. The comparison of the two outlines'
final pins is given under Reduced outline figures.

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
``signoff/dtg_top.toml``. The reduced outline keeps this array with its
rows moved south, as given under Reduced outline figures.

Static IR drop is at most 3% per rail, shared as 2.0% from the bumps to
the partition pins and 1.0% inside a partition. In the base outline the
block draws 132.8 mW at the typical corner in its sign-off workload. The
drops below come from the sign-off runs of the base top, with the bumps as
sources, and of the partitions (run release-1.1).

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

Spare cells
-----------

Every level holds groups of spare cells for a metal-only change. A group
has two INVx2, one each of BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and
XOR2x1, and one SDFHx1 scan flop, all RVT, and one TIELOx1 whose net
holds every input of the group, the flop's clock, data, scan enable and
scan input included. Outputs are open. The instances are named
``spare_<group>_<kind>`` (kinds ``inv0``, ``inv1``, ``buf``, ``nand2``,
``nor2``, ``aoi21``, ``oai21``, ``xor2``, ``flop`` and ``tie``), and the
tie net is ``spare_<group>_low``. The groups are spread over each level's
standard-cell area as the design plan gives (Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16

   * - Level
     - Groups
     - Spare cells
     - Spare flops
   * - dtg_slice (each of four)
     - 13
     - 117
     - 13
   * - dtg_frontend
     - 8
     - 72
     - 8
   * - dtg_top (either outline)
     - 14
     - 126
     - 14
   * - whole block
     - 74
     - 666
     - 74

A metal-only change takes these steps on the final database of the level:

#. Pick the nearest group that holds the kinds the fix needs.
#. Clear dont_touch on the group's tie net and on the spares to be used,
   because the database refuses to disconnect a pin of a dont_touch net.
#. Disconnect each used input from the group's tie net and connect it to
   its new net. Inputs that the fix leaves unused stay on the tie net.
#. Connect the output to its loads. A spare flop's clock goes to the
   nearest leaf net of the ``clk`` tree, which then carries one more load,
   and its scan enable stays tied, so the flop joins no chain.
#. Route the touched nets incrementally with every other wire kept, and
   check that only metal and via layers changed.
#. Rerun extraction, timing at both corners, the layout checks and, for a
   partition, its abstract and timing views.

The spare gates, ties and tie nets are dont_touch in the flow, so that
repair neither sizes nor removes them. The spare flops are not, because the
clock tree builder stops on a dont_touch register. Timing ignores the
spare flops, whose clock pins are tied, and the flow's constraint check
lists them as spare flops rather than as unclocked registers.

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
the same wire capacitance at SS, TT and FF, 18.28 pF in the base outline
and 17.88 pF in the reduced one (run release-1.1).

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
     - Sign-off's DRC and LVS on each level's final GDS (run
       release-1.1, SIGNOFF PASS). The hand-off
       copies the reduced top's and the partitions' signed-off GDS
       unchanged. The base top's GDS was streamed again from the
       signed-off DEF and differs from the signed-off file only in the
       time stamps of its records.
     - The SRAMs of the kit have no layout and stand as empty cells, so
       no check covers their contents.
   * - LEF
     - The partitions' abstracts carried the top of both outlines through
       placement, routing and sign-off. The top's abstract is written by
       ``make handoff`` from the final DEF.
     - No chip was placed or routed on the top's abstracts, and no check
       compares them with the GDS.
   * - Liberty
     - The partitions' slow and fast models timed the top of both
       outlines in its layout and sign-off. ``make model-check``
       compared the partitions' slow and fast models and the top's slow
       and fast hand-off models of both outlines with their layouts,
       port by port, and every figure was within +1.2 and -1.3 ps (run
       release-1.1).
     - The typical models and the shift mode were not compared, and no
       chip was timed on the top's models.
   * - netlist
     - Sign-off's equivalence check proved each level's layout equal to
       its synthesized netlist (run release-1.1). ``make flat-timing``,
       ``make model-check``, ``make scan-sim`` and ``make xcheck`` read
       the final netlists of both outlines in the same run.
     - No equivalence check reads the written Verilog file itself.
   * - SPEF
     - ``make flat-timing`` and ``make model-check`` in run
       release-1.1, and the reads of the SDC below.
     - No comparison with another extraction tool.
   * - pin tables
     - Written from the final DEF. ``make compare-pins`` compared the
       two outlines' final pins in run release-1.1 and passed.
     - The comparison reads the two final DEFs and not the written pin
       tables.
   * - SDC
     - The stand-alone check above, and each file read alone at SS, TT
       and FF with the final layout and its parasitics, which fails on a
       line that does not read or matches nothing.
     - No timing at the chip.

The reads of the SDC gave these slacks, with the partitions as their
models at the top (``make handoff`` in run release-1.1). Sign-off, which
extracts the layout itself, gave the base top +138.7 ps of setup at SS and
+10.8 ps of hold at FF in the same run. The reduced top's sign-off
figures are given under Reduced outline figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Block, functional mode
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``dtg_top``, base outline
     - +120.72
     - +291.97
     - +36.50
     - +11.33
   * - ``dtg_top``, reduced outline
     - +112.64
     - +267.64
     - +31.94
     - +9.41
   * - ``dtg_slice``
     - +48.90
     - +175.56
     - +23.30
     - +6.23
   * - ``dtg_frontend``
     - +20.67
     - +163.36
     - +28.84
     - +11.01

In scan shift every slack is larger, apart from hold, which is the same.

Flat timing (``make flat-timing`` in run release-1.1), with every level's
final netlist and extracted wires, gave both outlines +20.71 ps of setup
at SS, on a path inside the front-end's mapper that the front-end's own
sign-off gives +29.2 ps. Hold at FF was +11.33 ps in the base outline and
+9.41 ps in the reduced one. Both modes passed at SS and FF in both
outlines. Flat timing counts the spectrum inputs' port budgets from a
register nearer the mean clock arrival of every level, the partitions'
included, while sign-off counts them from the top's own registers, so on
those inputs it reads about 5 ps less hold margin (run model-check).

Estimates and limits
--------------------

The kit's SRAMs have a typical Liberty view only, which every corner uses
with a cell derate of 10% in place of 5%. Every timing figure of a path
that starts or ends at an SRAM is therefore an estimate, and so are the
partitions' models and the top's models, which contain them. The power
and IR drop figures of both outlines rest on the same views and on the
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

The reduced outline's final layout is built as an ECO on the base top's
placed database and passed its whole sign-off run (run release-1.1).
Its views come from the same hand-off build as those of the base outline
and the partitions (``make handoff`` in run release-1.1).

.. list-table::
   :header-rows: 1
   :widths: 32 44 24

   * - Figure
     - Reduced outline
     - Source
   * - sign-off verdict of the top
     - SIGNOFF PASS, with the top's logic, ports and pin order unchanged
       from the base top's placed layout, spare cells included
     - run release-1.1
   * - setup and hold (sign-off)
     - setup +115.5 ps at SS and +267.1 ps at FF, hold +32.1 ps at SS and
       +9.0 ps at FF
     - run release-1.1
   * - skew among the port registers at SS (sign-off)
     - 12.2 ps (``clk``) and 1.3 ps (``ring_clk``)
     - run release-1.1
   * - clock insertion delay at a 20 ps transition (models, rising edge)
     - ``clk`` 366 to 444 ps at SS, 262 to 321 ps at TT and 202 to 251 ps
       at FF, ``ring_clk`` 132 to 142 ps at SS, 97 to 105 ps at TT and
       76 to 82 ps at FF
     - ``make handoff`` in run release-1.1
   * - pin comparison of the final layouts
     - west (66), south (41) and east (67) pins at the same place, layer
       and shape, and the 49 north pins 19.440 um lower and moved
       0.000 um along the edge
     - ``make compare-pins`` in run release-1.1
   * - supply bump plan
     - the base outline's array and columns, with the rows at
       y = 14.16 + 38.4 j um (j = 0 to 5)
     - run reduced-outline
   * - static IR drop, top from the bumps to the partition pins
     - 1.66% VDD and 1.39% VSS, against 2.0%
     - run release-1.1
   * - static IR drop, top and slice together
     - 1.97% VDD and 1.83% VSS, against 3.0%
     - run release-1.1
   * - static IR drop, top and front-end together
     - 2.07% VDD and 1.77% VSS, against 3.0%
     - run release-1.1
   * - power at TT in the sign-off workload
     - 132.6 mW
     - run release-1.1
   * - hand-off file sizes (manifest)
     - GDS 78.7 MB, SPEF 14.6 MB, netlist 1.5 MB, LEF 46.9 kB and each
       timing model 0.57 to 0.58 MB, against 94.6 MB, 15.2 MB, 1.6 MB,
       59.7 kB and 0.58 MB in the base outline
     - ``make handoff`` in run release-1.1

Only the bump rows move, because the base rows would put the north pads'
edge at 225.88 um, past the new edge. They are centred on the reduced
die, VDD stays in the south-west corner, and every pad is fed along 16 um
of its strap as in the base outline. The feed points are listed in the
[power] table of ``signoff/dtg_top_reduced.toml``. The sums with a
partition add the partition's own drop, which is the same in both
outlines.

Release 1.2
-----------

Release 1.2 changes one rule of the trigger: a trigger now clears the
front-end's duration count. Its top also clears ``trig_frame`` with the
core reset, keeps a command that is strobed while a withdrawn one
completes (Register ring), and blocks the reset pins behind a test-mode
gate (Clocks and resets). The trigger change is a metal-only ECO of
release 1.1's routed front-end that uses its spare cells. Both tops are
laid out again from release 1.2's RTL on the changed front-end, and the
slices are unchanged. The ports, pins, outlines, timing budgets and power
plan are those of release 1.1.

Behaviour at the trigger
~~~~~~~~~~~~~~~~~~~~~~~~

A run of consecutive over spectra now fires at its DURATION-th spectrum
and again at every DURATION-th spectrum after that, for as long as the
run lasts, because the trigger restarts the count from 0. Release 1.1
fired once for each run.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Release 1.1
     - Release 1.2
   * - run of N over spectra, DURATION D
     - one trigger, at spectrum D of the run, if N is at least D
     - a trigger at spectra D, 2D, 3D and so on of the run, N/D
       triggers rounded down
   * - DURATION 1
     - one trigger, at the first over spectrum of a run
     - a trigger at every over spectrum
   * - DURATION 255
     - one trigger, after which the count is held at 255
     - a trigger at every 255th spectrum of the run
   * - ``trig_pulse``
     - high for one ``clk`` cycle, once for each run
     - high for one ``clk`` cycle at each trigger of the run
   * - ``trig_frame``
     - frame number of the run's triggering spectrum
     - frame number of the latest triggering spectrum, so it advances by
       D frames at each repeat
   * - trigger log
     - one entry for each run
     - one entry for each trigger, so a run of 256 D spectra or longer
       overwrites every entry that was written before it

A spectrum that is not over still restarts the count, the first spectrum
of a new accumulation counts as 1, and DURATION 0 still disables the
trigger. A DURATION written below the present count fires nothing until
the count restarts, as in release 1.1. The trigger latency is unchanged,
because the clear acts on the count after the trigger has fired.

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

``make handoff ECO=1`` writes release 1.2's hand-off under
``build/handoff_eco``, with the folders and files of release 1.1 (Hand-off
views). Every manifest ends with a list of the folder's files, each
marked changed, unchanged, new or gone against release 1.1's hand-off,
which ``make handoff-release`` writes under ``build/handoff``. The files
are compared by content, so a GDS that is streamed again counts as
changed even where only the time stamps of its records differ.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Rebuilt from the changed layout
     - Held as in release 1.1
   * - ``dtg_frontend``
     - GDS, netlist, parasitics, constraints and the three timing models
     - ports, pins, pin order, outline, clock tree, the master and place
       of every cell, fill included, and every wire and via from V4 up
       (sign-off's frozen check of ``dtg_frontend_eco``), and the
       abstract, which is the release's file
   * - ``dtg_top``, both outlines
     - every file, from the tops laid out again from release 1.2's RTL on
       the changed front-end (``make eco-tops``)
     - ports, the place, layer and shape of every pin, the pin order
       along each edge, and the die and core (sign-off's frozen check of
       ``dtg_top_eco`` and ``dtg_top_reduced_eco`` against release 1.1's
       top in the same outline)
   * - ``dtg_slice``
     - nothing
     - the whole layout and every view

The change uses two of the front-end's 72 spare cells, both of group 2
beside the trigger: ``spare_2_oai21`` (OAI21x1) and ``spare_2_inv0``
(INVx2). That leaves 70 spares in the front-end and 664 of 666 in the
block. Group 2 still holds an INVx2, a BUFx2, a NAND2x1, a NOR2x1, an
AOI21x1, an XOR2x1 and a scan flop. Nine nets of the front-end are routed
again, on M1 to M4 and the vias between them. The patch, its cells and
nets and the changed layers are listed in the release record.

The own checks of both outlines run on the changed design with ``ECO=1``
and keep their results in folders with the suffix ``_eco``. ``make
size ECO=1`` also counts the spare cells of each level. A spare counts as
used once any of its inputs has left its group's tie net, and each used
spare is listed by name and cell.

1.1 GHz grade
-------------

The 1.1 GHz grade is a full-layer implementation of release 1.2's
function at a 909 ps core clock. It is a drop-in for release 1.2 in the
same chip floorplan. The die, every top-level pin (place, layer and
shape, north pins included) and the supply bumps are release 1.2's in
both outlines, which ``make compare-pins-release GRADE=1100`` shows for
each outline against release 1.2's top in the same outline. The
partitions keep their outlines, macro places, pins and power grids. The
top keeps its partition places, its rails and M5 to M7 straps, and has a
denser M8 and M9 mesh (see Power). The register ring, scan and both resets
are unchanged, and so is every rule of the interface specification,
trigger rearm and release 1.2's repairs included.

Each SRAM macro of the grade is clocked through a clock gate that its
chip enable opens, so its clock pin pulses only in the cycles in which it
is read or written. This changes no port's behaviour and no register's
cycle, and halves the block's power at the workload (see Power).

``make handoff GRADE=1100`` writes the grade's views under
``build/grade_1100/handoff``, in the folders and with the files of the
hand-off views above, each folder with its manifest. Against release
1.2's hand-off every layout, netlist, parasitic, constraint and timing
file differs, because every level is laid out again. The top's pin file
is the same in both outlines, and its abstract differs in the width of the
M9 supply pins alone. The slice's and the front-end's abstracts and pin
files are the same. Against release 1.4's grade the layouts, netlists,
parasitics and timing views of every level differ, because every level
was laid out again with the memories' clock gates, and the abstracts and
pin files are the same.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Each view's SDC defines ``clk`` at 909 ps in the functional mode. The
ring clock, the scan shift mode and its 4 ns port budgets are unchanged,
and so are the top's port budgets, which are absolute. The bounds on the
top's reset pins and on the ring and core crossings are one core period,
909 ps. A partition's functional port delays are the period less 350 ps
(559 ps), so each partition port keeps the inside share that it has at
1.0 GHz. The top's scan ports carry no data in the functional mode and
keep their inside share of 500 ps as well, with 409 ps of outside delay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Constraint
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``clk``, functional mode
     - 1000 ps
     - 909 ps
   * - spectrum input, density output and ``tready``, trigger output
     - 450, 500, 550 ps
     - 450, 500, 550 ps
   * - top scan ports, functional mode
     - 500 ps
     - 409 ps
   * - partition ports, functional mode
     - 650 ps
     - 559 ps
   * - reset pins and clock crossings (max delay)
     - 1000 ps
     - 909 ps
   * - ``ring_clk``, and every clock in scan shift
     - 10 ns
     - 10 ns

Power
~~~~~

The grade's sign-off configurations give the memories' power at 1.1 GHz
(1.65 mW for a 64x256 or 256x128 macro, 0.88 mW for a 128x64 and 1.1 mW for
the 256x64), added to the power of their Liberty views, which charge
2.96 mW a macro at 1.1 GHz for a clock pin that pulses in every cycle.
Release 1.4's grade drew about 1.1 times release 1.2's power at the
testbench's workload. Since release 1.5 each macro's clock pulses only in
the cycles in which it is enabled (0.06% to 12.9% of the workload's
cycles), and the grade draws about half of release 1.2's power (table
below, sign-off's power at TT from the workload's activity). Leakage
barely moves. All these figures rest on the macros' typical-only Liberty,
so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Release 1.2
     - Grade, release 1.4
     - Grade, release 1.5
     - Leakage, release 1.2 and 1.5
   * - slice, each
     - 31.21 mW
     - 34.25 mW
     - 15.50 mW
     - 0.905 and 0.909 mW
   * - front-end
     - 5.87 mW
     - 6.46 mW
     - 3.51 mW
     - 0.136 and 0.143 mW
   * - block, at the top
     - 132.8 mW
     - 145.8 mW
     - 67.93 mW
     - 3.76 and 3.79 mW

At release 1.4's power the 1.1 GHz top with release 1.2's grid would drop about
2.0% on VDD, the whole of its share, and most of the drop lies in the M8
and M9 mesh between the bumps. The grade's top therefore has M8 straps at
a 9.6 um pitch in place of 19.2 um, and M8 and M9 straps 2.0 um wide in
place of 1.6 um, at the same offsets. The supply bumps stand where they
stood, on the same M9 straps, which are now wider, so the supply pins of
the top's abstract (the M9 straps) are 2.0 um wide. The M7 straps and the
third of the M7 tracks left free for the chip's buses are unchanged, and
no signal uses M8 or M9. With the memories' clock gates the static IR
drop at the top is 1.12% (VDD) and 0.96% (VSS) in the base outline, against
1.24% and 1.14% in release 1.4 and 1.85% and 1.73% for release 1.2 at
1.0 GHz, and the partitions' own drop is at most 0.53% (slice) and 0.52%
(front-end), so the worst path from a bump to a cell drops at most 1.57% of
the supply. A chip that runs the grade needs no more bumps than release
1.2's.

32-row derivative
-----------------

The 32-row derivative is a block of its own for a lower-cost analyzer, with
32 amplitude rows in place of 64 and 21 SRAM macros in place of 29. It has
release 1.2's function, trigger rearm and repairs included, at the 1.0 GHz
core clock, and each memory is clocked through a clock gate as in the 1.1
GHz grade. Seen from the chip it differs in the density map, which has 32
rows and 4 beats a column, and in MASK_WRITE, as the interface document
gives (section 32-row derivative). Clocks, resets, the register ring, scan
and every port budget are those of release 1.2, since the derivative's
constraints read the 1.0 GHz grade's.

The derivative has one outline, and it is not a drop-in for release 1.2.
Its die is smaller, so its pins keep release 1.2's edges, layers and order
but not their places. Its levels are signed off as ``dtg_slice_r32``,
``dtg_frontend_r32`` and ``dtg_top_r32``. All three gave SIGNOFF PASS in
run r32-first-pass (commit f928657) and again, with the layouts
unchanged, in run signoff-r32 (commit cdded96). In both runs ``make
targets GRADE=r32`` missed one target, the slice's starting utilization
of 35.71% against 52%, which the design plan explains (section Slice
starting utilization). The derivative's figures below come from the final
layouts of run r32-first-pass or from the sign-off reports of run
signoff-r32.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Block
     - Size (um)
     - Routing layers
   * - ``dtg_top``, 32-row derivative
     - 286.416 x 220.32 (63,103.2 um2)
     - M1 to M7, power on M8 and M9
   * - ``dtg_slice``, 32 rows (four copies)
     - 83.376 x 105.84
     - M1 to M6
   * - ``dtg_frontend``, 32 rows
     - 50.922 x 45.36
     - M1 to M6

The die is 1.3 times as wide as tall and takes 85.5% of the area of
release 1.2's base outline. It is as tall as release 1.2's reduced outline
and 21.492 um narrower. The partitions stand in release 1.2's array, and
strips of the top's own rows, 22.656 um wide on the west and 22.752 um on
the east, fill the width beside it. The strips hold the stream pins' port
buffers, part of the density FIFO and spare cells, and are otherwise
nearly empty (design plan, section Strips beside the array).

The derivative's top has exactly the ports of release 1.2's top, 223
signal ports with the same names, widths and directions, and the supply
ports VDD and VSS. Nothing differs at the top's ports, as a comparison of
the two tops' final DEFs shows. The partitions' ``mask_bits`` ports are
32 bits wide in place of 64, which is inside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 34 34

   * - Edge
     - Pins
     - Layers
     - Span along the edge (um)
     - Release 1.2 (um)
   * - west
     - 66
     - M4 (33), M6 (33)
     - y = 106.448 to 113.820
     - y = 106.448 to 113.820
   * - east
     - 67
     - M4 (34), M6 (33)
     - y = 106.448 to 113.820
     - y = 106.448 to 113.820
   * - north
     - 49
     - M5
     - x = 107.724 to 178.332
     - x = 118.332 to 189.516
   * - south
     - 41
     - M5
     - x = 107.868 to 178.236
     - x = 118.476 to 189.132

The north pins touch y = 220.32 um. Every pin has the shape that it has in
release 1.2. ``make pin-order GRADE=r32`` compares the derivative's final
pins with release 1.2's base top and passed in both runs:

.. code-block:: text

   compare_pins: west   66 pins of the release on M4 and M6
   compare_pins: south  41 pins of the release on M5
   compare_pins: east   67 pins of the release on M4 and M6
   compare_pins: north  49 pins of the release on M5
   compare_pins: PASS, every pin on its edge and layer in the release's order

Every pin is on release 1.2's edge and layer, and on each layer the pins
of an edge follow release 1.2's order. ``make pin-order-bad`` shows the
check failing on a copy with two east pins swapped.

The places differ as follows. The M4 stream pins stand at release 1.2's
heights, and the M6 stream pins 0 to 0.192 um lower, at most three M6
tracks. The north and south pins stand 10.416 to 11.184 um further west,
because the column between the slices, within which they are spread,
runs from x = 107.032 to 179.288 um in the smaller die, against 117.640
to 190.232 um in release 1.2. The stream pins take M4 and M6 in turn in
port order, and each layer's pins are spread evenly over that layer's
free tracks in the band of the stream channel (y = 106.34 to 113.932 um
in both tops). In the derivative the strips carry the top's M6 supply
straps out to the west and east edges, and the one at y = 113.913 um
takes the top three M6 tracks of the band, which leaves 103 free M6
tracks against 106 in release 1.2. The M6 pins therefore move slightly
against the M4 pins, and the interleave of M4 and M6 pins along the west
and east edges differs from release 1.2's, while each layer keeps its
order.

Supply bumps and power
~~~~~~~~~~~~~~~~~~~~~~

The top's M8 and M9 mesh is release 1.2's: straps 1.6 um wide at a pitch
of 19.2 um, M9 north to south and M8 east to west, each VSS strap 3.2 um
west of (or below) its VDD strap. The 15 M9 straps of each net are the
supply pins of the abstract.

The block expects 42 supply bumps, in 7 columns by 6 rows at a 38.4 um
pitch, with VDD and VSS alternating along rows and columns and VDD in the
south-west corner. In the block's coordinates the columns are at
x = 25.6 + 38.4 i um (i = 0 to 6), on release 1.2's column grid, and the
rows at y = 14.16 + 38.4 j um (j = 0 to 5), the rows of release 1.2's
reduced outline, centred on the die's height. As in release 1.2 each pad
lands on the M9 strap of its own net 1.6 um from its site (east for VDD,
west for VSS) and must be joined to it along 16 um, over which the IR drop
was signed off. The feed points are listed in the [power] table of
``signoff/dtg_top_r32.toml``. ``make bump-sources GRADE=r32`` derives
them again from the final layout and compares them with that table, and
it passed in runs r32-first-pass and signoff-r32 with "21 VDD and 21 VSS
bumps on M9, 7 by 6 sites at 38.4 um, 5 points a bump".

Power at TT in sign-off's workload (the testbench's workload run in the
functional mode) is given below beside release 1.2's, from the sign-off
reports of run signoff-r32. It rests on the SRAMs' typical-only Liberty,
and the activity comes from a run without cell delays, which leaves
glitch power out, so every figure is an estimate. Of the block's
44.58 mW, the top's own cells draw 1.73 mW. The derivative's memories are
clocked through their clock gates, and a slice holds five macros in place
of seven.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - 32-row derivative
     - Release 1.2
   * - slice, each
     - 9.92 mW
     - 31.21 mW
   * - front-end
     - 3.18 mW
     - 5.87 mW
   * - block, at the top
     - 44.58 mW
     - 132.8 mW

Static IR drop, from the sign-off runs of the three levels with the
bumps above as the top's sources (run signoff-r32):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop
     - VDD
     - VSS
     - Limit
   * - top, from the bumps to the partition pins
     - 0.58%
     - 0.49%
     - 2.0%
   * - slice
     - 0.27%
     - 0.30%
     - 1.0%
   * - front-end
     - 0.55%
     - 0.50%
     - 1.0%
   * - top and slice together
     - 0.86%
     - 0.80%
     - 3.0%
   * - top and front-end together
     - 1.13%
     - 0.99%
     - 3.0%

Routing, scan and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M7 stripes left to the chip's buses follow the rule of Routing over
the block from the derivative's west edge (k = 0 to 29) and cover 33.5%
of its M7 tracks (``make targets GRADE=r32``). The 16 scan chains keep
their ports and clocks. Chains 0 to 14 hold 662 or 663 flops and chain 15
holds 315 (``make scan-sim GRADE=r32`` in run r32-first-pass). The spare
groups are those of Spare cells, 7 in each slice, 8 in the front-end and
14 at the top, so the block holds 50 groups and 450 spare cells (``make
size GRADE=r32`` in the same run).

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff GRADE=r32`` writes the derivative's hand-off under
``build/grade_r32/handoff``, in the folders ``base``, ``dtg_slice`` and
``dtg_frontend``, with no reduced outline. The files are named and made
as under Hand-off views, and each folder has its ``manifest.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Files
   * - ``base``
     - ``dtg_top.gds``, ``dtg_top.lef``, ``dtg_top_slow.lib``,
       ``dtg_top_typical.lib``, ``dtg_top_fast.lib``, ``dtg_top.v``,
       ``dtg_top_ss_tt_ff.spef``, ``dtg_top_func.sdc``,
       ``dtg_top_shift.sdc``, ``dtg_top_pins.txt``, ``dtg_top.png``,
       ``manifest.txt``
   * - ``dtg_slice``
     - ``dtg_slice.gds``, ``dtg_slice.lef``, ``dtg_slice_slow.lib``,
       ``dtg_slice_typical.lib``, ``dtg_slice_fast.lib``, ``dtg_slice.v``,
       ``dtg_slice_ss_tt_ff.spef``, ``dtg_slice_func.sdc``,
       ``dtg_slice_shift.sdc``, ``dtg_slice_pins.txt``, ``manifest.txt``
   * - ``dtg_frontend``
     - ``dtg_frontend.gds``, ``dtg_frontend.lef``,
       ``dtg_frontend_slow.lib``, ``dtg_frontend_typical.lib``,
       ``dtg_frontend_fast.lib``, ``dtg_frontend.v``,
       ``dtg_frontend_ss_tt_ff.spef``, ``dtg_frontend_func.sdc``,
       ``dtg_frontend_shift.sdc``, ``dtg_frontend_pins.txt``,
       ``manifest.txt``

The timing models are at SS, TT and FF, and the SDC files give the
functional mode and scan shift. There is no ``pin_comparison.txt``,
because the derivative has no second outline. Its comparison with
release 1.2 is that of ``make pin-order GRADE=r32`` above. Every file
differs from release 1.2's hand-off, since every level is laid out again
at 32 rows.

On the derivative, sign-off ran DRC and LVS on each level's final GDS and
proved each layout equal to its synthesized netlist, and ``make
model-check GRADE=r32`` compared the slow and fast models of both
partitions and of the top with their layouts, every figure within +0.47
and -0.70 ps (run r32-first-pass). No figure in this section is taken from
the hand-off files themselves, so their sizes, the reads of their SDC and
the clock insertion delays of their models are not given here.
