place-t3: first placement at full size
======================================

The first run of the whole RTL (``NEIGHBOR_TAPS`` 3) through detailed placement, on 8 threads in 28.5 minutes
(synthesis 3:25, floorplan 3:18, global placement 10:06, resizing 4:21, detailed placement 4:20).

Three faults of the flow showed up and were fixed before the next run:

- Rebuilding each flop as a scan flop dropped every constraint that named its pins. The SDC written after the swap
  held ``set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] 890.0000`` and
  ``set_false_path -hold -from [list [get_clocks {core_clk}] [get_clocks {hclk}]]``, so every core path was timed as a
  latency-free bound and no hold was checked. ``flow/floorplan.tcl`` now reads the SDC again after the swap.
- ``[ERROR ODB-0359] Attempt to change the origin of LOCKED instance``: ``place_macro`` locks a macro before it is
  moved onto the M4 tracks. ``flow/macros.tcl`` unlocks it first.
- 7,814 buffers had unconnected supply pins in the placed database, since the flow runs ``global_connect`` only in
  its final report. ``flow/connect.tcl`` runs it after detailed placement.

With the fixes, core_clk was at -114 ps after global placement, on paths from ``test_mode`` to the solver's clock gate
enables. The flow then left both scan controls free with an input delay on both clocks, so ``test_mode`` also met
the crossing bound on its way through the reset bypass to ``ahb_hreadyout`` (-3,312 ps against a bound it can never
meet). ``test_mode`` only selects the reset bypass and opens the clock gates, and the reset paths have no hold check,
so the flow now holds it by case analysis and leaves only ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after detailed placement
     - 62,227 (8,311.7 um2)
   * - Core, utilization
     - 243.54 x 121.77 um, 54.5%
   * - Trial global route on the first placement
     - 0 overflow (M2 32%, M3 29%, M4 18%, M5 10%, M6 12%, M7 2%)
   * - Hold before the tree (fast)
     - -12.6 ps
