Balanced scan chains and the placed size
========================================

Scan chain balance
------------------

The signed-off top at commit 1a7b37b had the partitions' chains passing
straight through to its scan outputs and its own 2,869 core flops in
chain 14. The longest chain sets the shift cycles of every pattern, so the
block shifted about three times longer than its 13,846 core flops over 15
chains need.

The top's stitching (``scripts/scan_stitch.tcl``) now lengthens each
partition chain between the partition's scan output and the top's scan
output. Every top core flop is paired with the partition chain whose path
from partition pin to port it lengthens least, the cheapest pairs first,
until each chain reaches its share. The rest go to chain 14. Placement had
put buffers on the way from some partition pins to their ports; those are
removed when the chain is stitched. The partitions' netlists and chains are
unchanged.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops before
     - Flops after
     - Top segment wire (um)
   * - 0 to 11 (slices)
     - 824
     - 923 (chain 0: 924)
     - 212 to 444
   * - 12, 13 (front-end)
     - 545, 544
     - 923, 923
     - 644, 549
   * - 14 (top)
     - 2,869
     - 923
     - 1,682 (3,736 before)
   * - 15 (ring)
     - 315
     - 315
     - 489

The scan shift simulation (``make scan-sim-dtg_top SCAN_STAGE=final``) on
the final netlists at commit 061f62f:

.. code-block:: text

   scan check: chain 0 (924 flops) 256 bits shifted through
   scan check: chain 12 (923 flops) 257 bits shifted through
   scan check: chain 14 (923 flops) 257 bits shifted through
   scan check: chain 15 (315 flops) 865 bits shifted through
   scan check: all 16 chains shift

The top was rebuilt from its global placement. Its flow figures moved as
below (routed, extracted, the flow's own timing).

.. list-table::
   :header-rows: 1

   * - Top, final
     - Before (1a7b37b)
     - After (061f62f)
   * - Setup WNS, SS
     - +84.1 ps
     - +98.5 ps
   * - Hold WNS, FF
     - +8.9 ps
     - +14.6 ps
   * - Instances with fill
     - 651,912
     - 651,991
   * - Router violations
     - 0
     - 0

A first ``signoff run --only slack,crossings,structure,clocks,electrical,constrained``
on the new top passed all six checks. The crossing check found no chain
that ends on a synchronizer's first stage, since each partition chain now
ends on a top core flop. Whole runs of the sign-off command on the
partitions' rebuilt layouts and then on the new top, at commit e91e500,
all passed, and the top's figures were recorded in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dtg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=132.76 setup_slack_ns=0.092537 hold_slack_ns=0.014349 die_area_um2=73824

Placed size
-----------

``make size`` counts each final layout's standard cells with the clock
tree, port, repair and hold buffers, and leaves taps, end caps and fill
out. The partitions are the signed-off layouts of commit b21f9c5 (rebuilt
byte for byte at e91e500), and the top is the rebuilt one above.

.. code-block:: text

   level          copies    cells registers  buffers clock_gates   taps
   dtg_slice           4    11391      2472     4520          12   2255
   dtg_frontend        1     7178      1089     3271           8    664
   dtg_top             1    12177      3190     7586          42   3320
   block placed cells 64919

The first synthesis gave 44,880 cells (8,520 a slice, 5,120 for the
front-end and 5,680 for the top). Buffers and inverters are 40 to 62% of the
placed cells. The requirements' estimate of about 107,000 cells is not
reached with every unit and macro at its specified size and ROWS at its
largest accepted value, so the plan now gives the measured size, and no
logic was added.
