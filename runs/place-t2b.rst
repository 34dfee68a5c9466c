place-t2b: placement with scan_en given the whole period
=======================================================

The run of ``place-t2`` again, with ``scan_en`` given the whole core period in the flow (``constraints/func.sdc``,
free-scan section) and the scan stitch fixed so that no tie cell is left on a ``scan_out`` net. RTL and floorplan are
those of ``place-t2`` (444 rows, core 239.76 x 119.88 um). It took 35 minutes on 8 threads, 13:20 of them in global
placement.

.. image:: place-t2b.png

Every path meets setup at the slow corner with placement parasitics, 5% derates on cells and nets, 10% on the SRAM
macros (one timing view), 25 ps of uncertainty and ideal clocks. The worst register-to-register path is the solver's
stage 2, from the shot configuration through the excess subtraction::

    Startpoint: _94838_ (SDFHx1_ASAP7_75t_L)
    Endpoint: u_solver.lanes[2].lane_unit.s2_base[3]$_DFF_P_
      ...
     24.76  797.56 v _68342_/Y (AO21x1_ASAP7_75t_SL)
                    47.01   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-t2
     - place-t2b
   * - WNS, TNS (slow)
     - -69.85 ps, -1,814 ps
     - 0, 0 (worst slack +15.1 ps, on ``scan_en`` to an hclk register)
   * - Worst register-to-register slack (slow)
     - +35.7 ps
     - +47.0 ps
   * - core_clk minimum period
     - 962.7 ps
     - 845.9 ps
   * - Hold before the tree (fast)
     - -12.8 ps
     - -12.9 ps, lookup macro write data
   * - Cells, taps, macros
     - 51,868, 6,601, 12
     - 51,740 (7,554.1 um2), 6,601, 12
   * - Utilization, SLVT share
     - 54.4%
     - 54.3%, 13.0% of cells
   * - Scan
     - 16 chains
     - 16 chains, 553 to 640 registers

Hold is left to the tree step, which repairs it with the clocks propagated. The figures rest on the platform's
abstract SRAM views, with one timing view for every corner, so every figure that involves a macro is an estimate.
