Own checks seen to fail
=======================

Each of the project's own checks was run once on a bad input, to show that it fails there.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.tcl``
     - the placed database of ``place-t2b`` with one bank macro unfixed and moved by one database unit, and one
       cell's VDD pin disconnected
     - ``FAIL macro_legal 1 faults, first: g_bank\[0\].u_bank.u_ram.u_macro is PLACED``,
       ``FAIL supplies 1 supply pins unconnected, first: _50143_/VDD``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - a placed database with ``rast_valid`` moved to the east edge
     - ``pin_sides`` and ``link_groups`` fail, exit 1
   * - ``scripts/check_floorplan.tcl``
     - a missing database
     - the ``design`` item fails, exit 1
   * - ``scripts/utilization.tcl``
     - a copy of a placed database with every RVT cell swapped to SLVT
     - ``FAIL (SLVT 74.6% of cells, limit 32%)``
   * - ``scripts/clock_tree.tcl``
     - a placed database with no clock tree
     - ``FAIL (_100967_/CLK is clocked straight from the core_clk port, so there is no clock tree)``
   * - ``scripts/link_skew.tcl``
     - a database with no parasitics loaded for the link nets
     - ``FAIL (the net of output184/Y has no parasitics in the SPEF)``
   * - ``scripts/scan_shift.sh``
     - a copy of a placed netlist with one register's SE moved to ``rast_valid``
     - chain 9 had 692 of 720 bits wrong, ``SCAN_SHIFT FAIL: 1 chains``
   * - ``scripts/scan_shift.sh``
     - the placed netlist before the scan stitch fix, which left a tie cell on each ``scan_out`` net
     - ``net scan_out[0] is not on port scan_out[0] but takes its name in the netlist``
   * - ``scripts/reset_x.sh``
     - a copy of the RTL in which the reset of the link's divider flop is replaced by a hold
     - ``blk_clk`` goes X from 42.8 ns, exit 1
   * - ``scripts/ir_report.py``
     - the sign-off run ``signoff-t2-rest``, whose ir check used the feed points of the grid before ``ir-grid``
     - ``ir_report: FAIL: the run fed VDD at 12 points, the configuration lists 26``, exit 1
   * - ``scripts/ir_report.py``
     - a sign-off run without the ir check (``signoff-t2-rest``'s logic group)
     - ``ir_report: FAIL: .../report.json has no ir check with items``, exit 1
   * - ``scripts/bench_taps.sh``
     - a copy of the project whose ``design.json`` lists one run, ``+test=no_such_test``
     - ``taps 3 +test=no_such_test: FAIL (BENCH FAIL no_such_test: 1 errors)``
