place-t2: placement at NEIGHBOR_TAPS 2
=====================================

The RTL of commit ``72ba996`` (``NEIGHBOR_TAPS`` 2) through detailed placement, on 8 threads. The outline comes from
this run: 7,666.9 um2 of cells after the scan swap and 7,865.1 um2 of macros give 444 rows, a core of 239.76 x 119.88
um and 54.04%.

.. image:: place-t2.png

The worst path of the run is not a functional one::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_lookup.port_data[47]$_DFFE_PP_
      446.00  446.00 v input external delay
     ...
     12   28.26   97.71   54.46  817.40 v place8633/Y (BUFx3_ASAP7_75t_L)
                 162.43   47.16  864.56 v u_lookup.port_data[47]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                                -69.85   slack (VIOLATED)

The flow leaves ``scan_en`` free so that shift paths get hold repair, and gave it half a core period as its input
delay. Its tree to 8,970 SE pins does not fit in the other half. ``scan_en`` changes only between shift and capture,
at the 100 MHz shift clock, and sign-off holds it by case analysis in ``func``, so the flow now gives it the whole
period. Register to register the worst path is the bank's write mask, +35.7 ps::

    Startpoint: u_xbar.wr_row[22]$_DFF_P_
    Endpoint: g_bank[3].u_bank.u_ram.u_macro
      ...
      4.55  782.21 ^ g_bank[3].u_bank.u_ram.u_macro/wmask_in[32] (fakeregfile_128x64)
                     35.65   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, taps, macros
     - 51,868 (7,570.2 um2), 6,601, 12
   * - Utilization (cells, taps and macros over the core)
     - 54.4%
   * - WNS, TNS (slow)
     - -69.85 ps, -1,814 ps, all on ``scan_en``
   * - Worst register-to-register slack (slow)
     - +35.65 ps
   * - Hold before the tree (fast)
     - -12.80 ps, lookup macro write data
   * - Link groups (slow)
     - +86 to +89 ps
   * - Floorplan and scan check
     - every item passed, 8,969 registers in 16 chains
   * - ``signoff run --early``
     - PARTIAL, lock, placement, constrained, exceptions and sdc pass

The figures rest on the platform's abstract SRAM views, which have one timing view for every corner, so every
figure that involves a macro is an estimate.
