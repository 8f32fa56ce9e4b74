The 1.1 GHz top's smaller clock tree in release 1.5
====================================================

In release 1.5 the 1.1 GHz grade's base top (dtg_top, GRADE=1100) had 314 clock tree cells where release 1.4
had 554, and 2,379 hold buffers where it had 3,983, at the same clock latency. The top's RTL, constraints and
clock tree commands did not change between the two releases. The cause was found from both runs' clock tree
and repair logs, and it shows no fault.

What was run
------------

Release 1.4's grade was built again in a fresh clone at commit 3b56d92 with
``make GRADE=1100 THREADS=4 global-route-dtg_top`` (the partitions to their final layouts and views, the top
through its clock tree and global route). It gave exactly release 1.4's figures: 520 + 34 tree cells and
4 + 1,783 + 14 + 1 + 2,181 hold buffers. Release 1.5's top came from run release-1.5. Between the two commits
only ``flow/lib/global_route.tcl`` (SLEW_MARGIN), ``flow/lib/port_buffers.tcl`` (a refactoring) and the grade's
memory clock gate patch changed in the flow, constraints and grade files. Short scripts in the session (not
committed) traced both trees by cell and level, read clock arrival and latency per gate at SS and FF,
followed each hold buffer to its endpoint, and ran the clock tree step again with the two releases' partition
views and placements swapped.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top, SS unless noted
     - Release 1.4 (rebuilt)
     - Release 1.5
   * - Tree cells, clk and ring_clk
     - 520 + 34 = 554
     - 281 + 33 = 314
   * - clk buffers BUFx12f / BUFx8 / BUFx4f
     - 200 / 125 / 195
     - 218 / 37 / 26
   * - clk wire
     - 14,135 um
     - 12,269 um
   * - clk sinks (flops, slice and front-end clock pins)
     - 2,877 (2,872 + 4 + 1)
     - 2,877 (2,872 + 4 + 1)
   * - Latency at the clock tree stage
     - 129.6 to 445.5 ps
     - 140.8 to 452.8 ps
   * - Hold buffers at the clock tree stage
     - 1,787
     - 1,577
   * - Hold buffers at global route
     - 2,196
     - 802
   * - Hold on the routed estimate before repair, FF
     - -36.19 ps, 563 endpoints
     - +0.92 ps (-4.09 ps, 266 endpoints, with the margin)
   * - Hold after repair, FF
     - +15.11 ps
     - +15.03 ps

Cause
-----

The partitions' abstracts are byte-identical in both releases, but their timing views changed with the
memories' clock gates. The slice's clock insertion delay at SS rose from 207.3 to 235.5 ps (minimum) and from
251.5 to 267.1 ps (maximum), and the front-end's fell from 133.5 to 121.4 ps and from 172.5 to 146.7 ps. Global
placement reads these views, so about 6,700 of the top's cells moved (median 5.4 um).

With that placement and those views the tree builder sized the density FIFO's 31 entry clock gates up
(29 ICGx8DC and 2 ICGx6p67DC at level 9, each followed by 4 or 5 buffers), where release 1.4's tree kept them
small (ICGx3 to ICGx5 at levels 6 and 7, each followed by 6 to 15 BUFx4f for its 65 flops). Buffers below the
gates fell from 399 to 171, and those above them or on ungated branches from 121 to 110. Running the clock tree
step on release 1.4's placement with release 1.5's views gave 486 buffers, and on release 1.5's placement with
release 1.4's views 456, while both originals gave 520 and 281 again. The smaller tree is therefore one
discrete choice of the builder for that pair of inputs, not a lost branch.

Most of the hold difference (1,394 of 1,604 buffers) arose at global route. On the routed estimate release 1.4's
FIFO flops clocked 15 to 40 ps later at SS than on the placement estimate (one entry, ``storage[7]``, 88 ps), and
release 1.5's 3 to 26 ps later, so release 1.4 had far more hold to mend::

  release 1.4  global_route/routed hold_wns_fast_ps -36.19
               Found 563 endpoints with hold violations ... -36.225 | -1456.596 | u_dens_fifo.storage\[7\].entry.word\[35\]$_DFF_P_/SI
               Inserted 2181 hold buffers
  release 1.5  global_route/routed hold_wns_fast_ps 0.92
               Found 266 endpoints ... -4.090
               Inserted 779 hold buffers

The FIFO's scan chain inputs took 2,758 of release 1.4's hold buffers and 1,807 of release 1.5's.

Fault checks
------------

Every flop and all five partition clock pins are in both trees. Both hold repairs end at the 15 ps margin with
no negative slack left, at both stages. No constraint or clock tree command changed. The largest register clock
slew is 35.9 ps against the 60 ps limit. The clock tree's power did not fall (1.061 to 1.104 mW in the power
record), because its remaining cells are larger.

Not checked: detailed route, extraction and sign-off hold of the rebuilt release 1.4 top (its sign-off reports
are those of run release-1.4); why ``storage[7]``'s branch grew 88 ps slower on release 1.4's routed estimate;
the builder's rule for sizing gates; why ring_clk went from 4 to 6 levels; the reduced outline. Fixing the
FIFO gates' size ahead of the tree would make the tree's size repeat across releases; it was not tried.
