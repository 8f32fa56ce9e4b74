Runs
====

Each row is one run of the flow at the commit named. Setup and hold are at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the memories and 30 ps (setup) and 8 ps (hold) uncertainty, in functional
mode. Before the clock tree, clocks are ideal and hold is not repaired, so the hold column is for
information only. Area is standard-cell area with taps, macros excluded. Overflow and DRC are empty where
the run did not route.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - trial-placement
     - 1b1fb3c
     - dtg_slice
     - detailed placement
     - +51.3
     - 0
     - +8.0
     -
     -
     - 1,642
     - 36.5%
   * - trial-placement
     - 1b1fb3c
     - dtg_frontend
     - detailed placement
     - +18.6
     - 0
     - -5.8
     -
     -
     - 895
     - 21.7%
   * - trial-placement
     - 1b1fb3c
     - dtg_top
     - detailed placement
     - +96.9
     - 0
     - +41.0
     -
     -
     - 1,690
     - 9.7%

Records
-------

``2026-12-25-trial-netlist.rst``
  First synthesis of every level, the cell counts, the choice of ROWS and the first placement.
