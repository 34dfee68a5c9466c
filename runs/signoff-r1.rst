signoff-r1: whole sign-off run on the ECO database
==================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the clone of ``full-r1``, at commit ``0ce4d76``: the ECO stage
on ``full-r1``'s database (``eco-r1``, two drivers swapped to SLVT), the final report and GDS of the ``eco`` variant,
the hand-off views, a whole ``signoff run`` in both modes at SS, TT and FF with extracted parasitics, and the own
checks. Sign-off took 27 minutes on ``-j 8``. The layout is that of ``full-r1`` (picture there).

Verdict ``SIGNOFF OPEN``: 27 checks passed, electrical is open on its pending row, 6 are not applicable (frozen,
antenna, rebuilt, levels, faults, and record, which this run wrote to ``runs/signoff.csv``). The block is not signed
off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass: 514 cycles a shot, latency 13; 99.5% of lines, 99.3% of branches; mutants 29 of 30 and 19 of 20; 24
       runs on the two netlists
   * - size, structure, equiv, rtl, crossings
     - pass: 48,692 logic cells, 8,966 registers, 527 crossings
   * - placement, macros, grid, routing
     - pass: 64,727 cells, 58.2% utilization, 394,303 um of signal wire, 0 router violations
   * - drc, lvs
     - pass: 0 violations on 65 of 325 windows (91,922 markers in 17 rules that stock blocks break too); lvs 7 of 7
   * - power, ir
     - pass: 48.7 mW at TT (28.0 mW of macros); ``drop/VDD: 1.341 %``, 9.39 mV; ``drop/VSS: 1.8101 %``, 12.7 mV
   * - corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - pass: core_clk insertion 274 ps, skew 44 ps, port skew 28 ps, clock slew 32 ps at SS
   * - electrical
     - open (signoff/pending): ``slew/func/SS: 75 pins over; worst u_csr.u_core.counts[104]$_SDFFE_PN0P_/SE
       0.4943 ns (at most 0.32)``; 69 pins at TT and 74 at FF (worst 0.5128 ns), the same in ``shift``
   * - goals
     - pass: cycles, latency, die and core sides

Slack by mode and corner (ns, setup / hold): ``func`` SS +0.0049 / +0.0094, TT +0.0137 / +0.0168, FF +0.0174 /
+0.0095; ``shift`` SS +0.5547 / +0.0204, TT +0.6679 / +0.0211, FF +0.7291 / +0.0095.

Own checks
----------

On the final database, with sign-off's parasitics of this run (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``utilization``
     - pass: cells 30.2%, taps 0.7%, macros 27.4% of the core, 58.2% in all; SLVT 10.7% of cells (limit 32%)
   * - ``clock_tree``
     - pass: core_clk insertion 307.4 ps and skew 44.7 ps at SS, 234.8 and 39.1 ps at TT, 193.9 and 35.6 ps at FF
       (limits 350 and 80 ps), over 8,326 registers and macro pins
   * - ``link_skew``
     - pass: every data wire within -3.4 to +7.9 ps of its group's clock at SS and -1.1 to +3.3 ps at FF (limit
       30 ps); group clocks within 3.0 ps at SS and 1.9 ps at FF (limit 150 ps)
   * - ``scan_shift``
     - pass: all 16 chains flushed on the final netlist (lengths 553 to 640, 704 bits checked in each), no error;
       288 s in Icarus
   * - ``reset_x``
     - pass: no control output unknown after reset (Icarus, four-state), 11 s
   * - ``ir_report``
     - VDD 1.34% at ``clkleaf_g_bank4_u_bank_u_ram_u_macro_wclk`` (0.6906 V), fed at 26 points on M9; VSS 1.81% at
       ``clkleaf_g_bank0_u_bank_u_ram_u_macro_wclk`` (12.7 mV), fed at 20 points on M9. The points are the M9
       straps under each 16 um bump, on bump grids of 50 um per rail, VSS offset half a pitch from VDD

The hand-off views were written in sessions of one corner each: GDS, LEF, Liberty and SPEF at the slow and fast
corners, the netlist and the SDC of both modes (``build/views/``).
