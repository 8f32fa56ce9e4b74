Top level to GDS, sign-off and the project's own checks
=======================================================

The top was built on the routed partitions' abstracts and per-corner timing views, taken through its clock
tree, routing, fill, extraction and a GDS with the partitions merged (``make final-dtg_top``), and the sign-off
command ran every check on it at commit 1aa3dbf.

Crossings
---------

A first ``--only structure,crossings`` run found 469 crossings with no entry:

.. code-block:: text

   FAIL  crossings  fail unlisted/func: 469 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
         u_ring_reset.settled_n (ring_clk), rst_n (asynchronous) to u_slice3.rst_n (clk), u_cmd_port.ack (clk)
         to u_ring.u_ack_sync.meta (ring_clk) and 7 more

They are the ring's request and acknowledge synchronizers, the two reset synchronizers, the command and status
hold registers sampled under the handshake, and the test-mode bypass of the reset synchronizers. Each got an
entry in ``signoff/dtg_top.toml`` with its reason. The bypass is listed as "other", which the command takes on
its reason and prints as not verified, because in functional operation ``test_mode`` is 0.

Result
------

.. code-block:: text

   SIGNOFF PASS dtg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.079821 hold_slack_ns=0.010934 power_mw=132.59 die_area_um2=73824

The levels check found the partitions' own passing runs on the same GDS and RTL. The top's static drop of 0.93%
(VDD) and 0.88% (VSS) was fed over all of its top straps, which the command does by default, so it does not yet
show the drop from the supply bumps.

Own checks
----------

.. code-block:: text

   flat timing func slow: setup wns 43.95 ps tns 0.00 ps, hold wns 12.72 ps tns 0.00 ps, pass
   flat timing func fast: setup wns 270.97 ps tns 0.00 ps, hold wns 8.93 ps tns 0.00 ps, pass
   flat timing shift slow: setup wns 798.93 ps tns 0.00 ps, hold wns 12.72 ps tns 0.00 ps, pass
   flat timing shift fast: setup wns 907.06 ps tns 0.00 ps, hold wns 8.93 ps tns 0.00 ps, pass
   pass  ir_drop_sum        dtg_slice     VSS 0.566% in the partition and 0.883% at the top, 1.448% of at most 3.0%
   check_targets: every target met

The scan shift simulation passed on all 3, 2 and 16 chains of the final netlists.

The four-state reset simulation (``make xcheck``) first showed a fault of the specification. With both
resets applied together from an unknown start at their minimum lengths, the core left reset at about 36 ns,
while the ring cleared its request at its fourth edge (35.3 ns) and the core's request synchronizer held a known
value only at about 37 ns. The core then captured an unknown command in its first cycle, and the mask stores
became unknown. The core reset's minimum was raised from three to five ``ring_clk`` periods (50 ``clk`` cycles
at the functional clocks), with the testbench and the reset simulation changed to match, and no RTL change.
The run then passed. The same run showed the scan outputs unknown after reset, because with ``scan_en`` low
each shows the last flop of its chain, a data register. The specification now says so, and the check reports
them without judging them.

.. code-block:: text

   xcheck: trig_pulse known in all 9101 cycles
   xcheck: m_axis_dens_tvalid known in all 9101 cycles
   xcheck: m_axis_dens_tlast known in all 9101 cycles
   xcheck: ring_sdo known in all 907 cycles
   xcheck: no control output unknown after the resets

Clean rebuild
-------------

``make signoff`` was then run in a fresh clone at commit ca20448, which rebuilt every level from the RTL to
GDS, ran the sign-off command on each level and then the project's own checks. A first attempt stopped at the
top's floorplan, because the top waited only for the partitions' abstracts and not for their fast views. The
Makefile now builds both views first.

.. code-block:: text

   SIGNOFF PASS dtg_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_frontend: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan check: all 16 chains shift
   xcheck: no control output unknown after the resets
   check_targets: every target met
   signoff: every level and every check passed

The record check compared every level's figures with ``runs/signoff.csv`` and found them within 2%. The lock
check did not apply in that clone, which has no locked limits beside it.

Supply bumps
------------

The top's first drop of 0.93% (VDD) and 0.88% (VSS) was fed over all of its M9 straps, which shows little.
The bumps are now the sources: 48 in 8 columns by 6 rows at a 38.4 um pitch, 24 for each net, alternating,
each a 20 um pad fed at five points along its own net's M9 strap (``scripts/bump_sources.tcl``, ``make
bump-sources``). A single point a bump failed, because the drop solver leaves each point's current one way
along its strap to the nearest M8 crossing.

.. list-table::
   :header-rows: 1

   * - Sources (``--only power,ir``, 132.6 mW at TT)
     - VDD
     - VSS
   * - every M9 strap, full length
     - 0.93%
     - 0.88%
   * - 40 um grid, one point a bump
     - 3.10%
     - 2.65%
   * - 38.4 um array, one point a bump
     - 2.55%
     - 1.85%
   * - 38.4 um array, 20 um pads (committed)
     - 1.84%
     - 1.73%

Both rails are worst over slice 2. With the slice's own drop the sums are 2.15% (VDD) and 2.30% (VSS) against
3%. The margin on the top's 2.0% share is 0.16 points on VDD.

The top was then signed off whole again on the bump sources, in the same fresh clone's build at commit
1a7b37b:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 760 s
   SIGNOFF PASS dtg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   pass  ir_drop_sum        dtg_slice     VSS 0.566% in the partition and 1.730% at the top, 2.296% of at most 3.0%
   check_targets: every target met
   bump-sources: the feed points in signoff/dtg_top.toml match the final layout

CI (``bash .ci/run`` with an empty HOME) passed in a fresh clone of the same commit.
