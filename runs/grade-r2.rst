grade-r2: write row fanout trees and the flow's port hold margin
================================================================

The grade's flow from an empty build folder with the inputs of ``22a6155`` (``4f9640d`` changes only how make calls
the flow), in the variant ``grade1232`` at the grade's new pinned count of 12 threads, started as
``make -j2 grade-final macro-views`` so that the flow's Makefile ran under a parallel parent make. Then the grade's
ECO (``make grade-eco``) and ``signoff run`` of the timing groups alone on the ECO's database. The changes against
run ``grade-r1``:

- ``grade1232/write_row_tree.tcl``: after global placement each crossbar write row register with more than 64
  loads gets a fanout tree by location (``grade-r1``'s slew miss at FF and its write mask setup class at SS).
- ``grade1232/cts_post.tcl``: after the tree, the flow's hold uncertainty on the clock pins of the registers behind
  ``scan_in`` is 25 ps and behind the ``rast_*`` inputs 15 ps, against 10 ps in the constraints (``grade-r1``'s
  three hold misses from input ports). Sign-off reads the constraints unchanged.

A fresh clone of ``22a6155`` first ran ``make signoff-1232`` and stopped after 4 s: the flow's Makefile, called
under the parent's ``-j2``, took the job server and asked for ``2_1_floorplan.sdc`` before the floorplan step had
written it. Since ``4f9640d`` every call of the flow's Makefile has ``-j1``; this run's fresh build passed that point.

Flow
----

- Global placement: ``Write row trees: 8``. Bits 1, 8, 15, 22, 29 and 36 (119 to 120 loads) got one level of 8
  BUFx4f leaves, bits 42 and 49 (141 and 138 loads) 9 leaves under 2 upper buffers. ``Spare cells: 78 clusters ...
  546 spares, 1.04% of 52632 logic cells, pitch 16.00 um``.
- Tree: ``Port hold margin: 16 registers behind scan_in, 74 behind rast_*``. The flow's repair after the tree
  inserted 4,462 hold buffers and then 63, and ended at +21.9 ps setup.
- Global route: no overflow (19.05% of the tracks), 503,572 um of wire, 66,480 standard cells, 57% utilization. The
  repair fixed 2 slew nets, 177 setup endpoints and inserted 177 hold buffers. The flow's report: worst setup
  +20.19 ps, worst hold +2.80 ps at FF on ``rast_dose[3]`` with the flow's 15 ps (+7.80 ps against the constraints;
  ``grade-r1`` read -1.32 ps on ``rast_dose`` at this stage), worst slew 278.1 ps of 320 on a lookup scan input;
  1,745 nets of 16 loads or more, the worst at 78% of the slew limit.
- Detailed route: 59 min 23 s at 12 threads, peak 27.2 GB (as the flow logs it), 0 violations (20,735 after the
  first pass, then 3,764, 3,025, 103, 2 and 0). ``grade-r1`` took 1 h 45 min at 8 threads.
- The flow's final report (both corners in one session, flow's uncertainties): setup +22.26 ps, TNS 0; worst hold
  -6.86 ps at FF from ``scan_in[13]`` to ``g_bank[1].u_bank.occupied[102]``, which is +8.14 ps against the
  constraints' 10 ps (``grade-r1``'s final report: -3.58 ps on ``scan_in[1]`` against the constraints); worst slew
  slack +25.2 ps (``grade-r1``: -0.3 ps on the write row net, 318.8 ps at the flow's margin).
- ECO (``grade1232/eco.tcl``, sign-off's session, slow corner alone): ``worst slack max 0.00`` before it,
  ``eco: round 1, 104 endpoints under 10 ps, 146 cells to SL, worst setup 11.60 ps``.

Sign-off
--------

``signoff run signoff/brm_slice_1232.toml -D variant=grade1232_eco --only corners,parasitics,slack,clocks,electrical
--out build/signoff/grade_r2_timing -j 8``, 9 min 13 s:

::

    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   13 of 13 items passed, 252 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  corners      11 of 11 items passed, 254 s
    PASS  clocks       16 of 16 items passed, 552 s
    figures: period_ns=0.81169 setup_slack_ns=0.003847 hold_slack_ns=0.002881
    SIGNOFF PARTIAL brm_slice_1232 (not signed off): 5 passed; not run: lock, design, bench, ... record

Setup in ``func`` +3.85, +12.98 and +17.16 ps at SS, TT and FF; hold +6.62, +9.42 and +2.88 ps; ``shift`` setup
+452.2 ps at SS and hold as in ``func`` at TT and FF (+16.53 ps at SS). Both of ``grade-r1``'s open items, hold from
the input ports (-2.95 ps at FF) and the write row slew (0.3445 ns at FF), pass here. The worst hold at FF, +2.88 ps,
is below release 1.1's +3.43 ps; its path was not read in this session.

What was not run
----------------

The whole sign-off, the views and the own checks of this database were not run: release 1.0's final database, which
the grade's ``[frozen]`` table reads, was not built in this build folder, and the session ended first. The layout
picture of this run was not drawn. The next run of the grade is the release run, a fresh clone's ``make signoff``.
