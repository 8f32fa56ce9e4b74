Trial netlist and first placement
=================================

Every level was synthesized at the slow corner with LVT, RVT and SLVT cells, registers kept and scan flops
left for the floorplan stage, then floorplanned, scan-swapped, globally and detailed placed (``make
place-dtg_slice place-dtg_frontend place-dtg_top`` at commit 1b1fb3c). The top was placed on the
partitions' placed abstracts and slow timing views, so its figures are estimates.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - SLVT share
     - Planned cells
   * - dtg_slice (each of four)
     - 8,520
     - 2,472
     - 0.9%
     - 20,000
   * - dtg_frontend
     - 5,120
     - 1,089
     - 15.6%
     - 18,000
   * - dtg_top (own logic)
     - 5,680
     - 3,190
     - 0.0%
     - 9,000
   * - block
     - 44,880
     -
     -
     - 107,000

ROWS sets the size. Each 32 rows take two count macros and a 256-bit slice of the update datapath, so the
count store and its adders, compares and pipeline registers scale with it. ROWS was kept at 64, the
largest value the requirements accept, because it comes nearest to the planned 107,000 cells. At ROWS =
32 a slice would lose about half of its update datapath and the block would move further from the plan.
The block is 42% of the planned cell count. The estimate assumed about 20,000 cells a slice. The slice
came out at 8,520 because the update datapath is 64 parallel 8-bit adders and compares with their
pipeline registers, and the stores are in macros. Hold buffers at the macro inputs, the clock tree and
repair will add to these counts, but they will not close the gap. No logic was added to reach the size.

Placement
---------

All three levels meet the placed target of WNS no worse than -50 ps at the slow corner with scan flops,
clock gates, 5% derates and 30 ps uncertainty.

.. code-block:: text

   dtg_slice     wns_ps 51.27  tns_ps 0.00  utilization_pct 36.52
   dtg_frontend  wns_ps 18.64  tns_ps 0.00  utilization_pct 21.65
   dtg_top       wns_ps 96.93  tns_ps 0.00  utilization_pct 9.70

The worst paths were the slice's ``rst_n`` port into the readout beat counter (650 ps port budget), the
front-end's scale multiply (``u_mapper.sub_diff`` to ``u_mapper.mul_over``), and at the top
``m_axis_dens_tready`` into the density FIFO's count.

What this run decided and left open
-----------------------------------

The floorplans followed the plan's sizes, which rest on the cell estimate, so the slice and front-end
started at 35% and 21% utilization against the specified 52%. The partitions are resized in the next
floorplan run. The density FIFO (2,129 cells) did not fit at the east end of the 8.5 um horizontal
channel and was placed beside the front-end. Scan chains were not stitched, there was no clock tree and
no hold repair, and nothing was routed.
