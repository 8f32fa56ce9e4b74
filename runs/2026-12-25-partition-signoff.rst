Partitions to GDS and sign-off
==============================

The slice and the front-end were resized to the specified 52% starting utilization (slice 116.64 x 105.84
um, front-end 50.922 x 45.36 um), their scan chains were stitched after the first global placement, and
both were taken through the clock tree, routing, fill, extraction and GDS (``make final-dtg_slice
final-dtg_frontend``). The sign-off command then ran every check on each (``signoff run
signoff/<level>.toml --record``) at commit b21f9c5.

First runs
----------

The first whole runs failed two checks at each level:

.. code-block:: text

   FAIL  structure  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  structure  fail constant_output: 32 constant outputs not listed ...: cfg_sts[114], cfg_sts[115], ... (front-end)
   ERROR record     error run: runs/signoff.csv has no row for dtg_slice: run once with --record, and commit it

``test_mode`` is a port of every partition, as the top's other test controls are, but only the top's reset
synchronizers use it. The front-end's status bus keeps the bit positions of the ring's status word, whose
bits 121 to 114 are filled in at the top and bits 87 to 64 are zero. Both are listed under ``[[allow]]``
with these reasons. The record was written with ``--record``.

Result
------

.. code-block:: text

   SIGNOFF PASS dtg_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dtg_frontend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - dtg_slice
     - dtg_frontend
   * - setup slack, worst corner (ps)
     - +68.0
     - +44.4
   * - hold slack, worst corner (ps)
     - +8.8
     - +13.9
   * - clock slew at typical (ps)
     - 26.0
     - 31.8
   * - port skew (ps)
     - 11.6
     - 6.7
   * - router violations
     - 0
     - 0
   * - cell area (um2)
     - 1,806
     - 1,019
   * - power, workload at typical (mW)
     - 31.2
     - 5.9
   * - static IR drop (limit 1.0%)
     - 0.57%
     - 0.44%
   * - mutants caught, all draw
     - 96.7%
     - 96.7%
   * - line and branch coverage
     - 100%
     - 100%

The SRAM macros have typical-only Liberty, so every path through them, their power and the IR drop are
estimates, as the sign-off notes say. IR drop is static, fed over each partition's 60 M6 pin shapes as
ideal supplies, so it covers the partition's share of the 3% budget only. The DRC deck ran on 36 of the
slice's 132 windows. The antenna check does not apply, because the kit has no antenna rules.
