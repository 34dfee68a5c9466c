release-1.2: a fresh clone's make signoff-1232, and the release runs of the grade and of release 1.0
=====================================================================================================

A fresh clone of ``9b38769`` with an empty build folder (a link to a new folder under ``/var/cache``) and the lock
copied in. ``make signoff-1232`` ran as one command at the pinned thread counts (14 for release 1.0's flow, 12 for
the grade's), started at 18:09 and reached its last step, the grade's sign-off run and own checks
(``make signoff-runs-1232``), at 21:47 (3 h 38 min). The whole ``make signoff`` of three releases was not run
(below).

That last step was stopped at its start and run again by hand as ``make signoff-runs-1232 SIGNOFF_ARGS=--record``,
because ``runs/signoff.csv`` held no figures of the grade, so an ordinary run could only fail its ``record`` check.
The first attempt errored in every check but ``lock``: ``build/grade1232/design.json`` did not exist, since no rule
of ``make signoff-1232`` built it (earlier runs had it from ``make grade-design``). Commit ``633fa42`` gives
``signoff-runs-1232`` that file as a prerequisite; the clone was fast-forwarded to it, which changes no file that the
flow, the ECOs or the views read, and the step ran from 21:55.

Beside the make, on the same build: release 1.0's views (``make views``), its release run and its own checks, once
release 1.0's ECO stage had written its database; and release 1.1's ECO and views (``make eco-views``, at the lowest
scheduling priority) once the grade's detailed route had ended.

The steps, by the time each result was written:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Result
   * - synthesis of release 1.0 (variant ``base``) and of the grade (variant ``grade1232``), side by side
     - 18:13
     - 
   * - both flows to global routing, side by side
     - 18:52, 18:56
     - the grade: 8 write row trees, 546 spares (1.04% of 52,632 logic cells), port hold margin on 16 registers behind
       ``scan_in`` and 74 behind ``rast_*``, no overflow, the flow's setup +20.19 ps; each figure that of run
       ``grade-r2``
   * - release 1.0's detailed route (14 threads) and final report
     - 19:55, 20:02
     - 59 min 56 s, peak 27.2 GB, 0 violations
   * - release 1.0's ECO stage (variant ``eco``)
     - 20:13
     - 
   * - the grade's detailed route (12 threads), alone among detailed routes, beside release 1.0's views and release run
     - 21:17
     - 1 h 14 min 51 s, peak 27.1 GB, 0 violations (20,735, 3,764, 3,025, 103, 2, 0 by iteration, as in
       ``grade-r2``)
   * - the grade's final report, ECO (variant ``grade1232_eco``) and views
     - 21:27, 21:39, 21:47
     - the flow's setup +22.26 ps; ``eco: round 1, 104 endpoints under 10 ps, 146 cells to SL, worst setup
       11.60 ps``, as in ``grade-r2``
   * - release 1.0's views, ``signoff run signoff/brm_slice.toml --release`` (``-j 4``) and ``make own-checks``
     - 20:21, 21:27, 21:39
     - ``SIGNOFF PASS`` (30 passed); every own check passes
   * - release 1.1's ECO and views (``make eco-views``: cones, ``eco/rounding.tcl`` with its detailed route at 14
       threads, extraction, ``eco/timing.tcl``, report, GDS and views; the patched RTL's synthesis, ``make
       eco-synth``, had run during release 1.0's detailed route)
     - 22:23
     - (see Release 1.1 below)
   * - the grade's sign-off run with ``--record`` and, with ``make -k``, its own checks
     - 22:20, 22:36
     - ``SIGNOFF PASS`` (29 passed); the own check ``clock_tree`` fails at SS (below)
   * - ``make grade-check-views`` on the grade's views, with ``doc/link_skew_1232.rst`` written again from this
       run's link skew figures; ``make grade-paths``
     - 22:55, 22:43
     - every item passes (the Liberty model against the table within 1.29 ps at SS, tolerance 2.0 ps; each
       hand-off SDC's worst slacks equal sign-off's); path classes in ``release-1.2-paths.txt``
   * - ``signoff run signoff/brm_slice_1232.toml --release`` (``-j 8``, ``--out build/signoff/brm_slice_1232_release``)
       at ``6ebe2bd``
     - 23:00
     - ``SIGNOFF FAIL`` (30 passed; ``faults`` failed): the planted link arc fault's clean copy failed
       ``make grade-check-views``, because the committed ``doc/link_skew_1232.rst`` was still ``grade-r1``'s (47
       figures at SS more than 2 ps from this database's model)
   * - the same release run (``-j 12``) at ``20eea90``, which commits the table written from this run
     - 23:38
     - ``SIGNOFF PASS`` (31 passed, the planted link arc fault and the recorded figures included), 35 min 24 s

Had the rule built the design file, ``make signoff-1232`` would have ended at about 22:26 from these step times (the
sign-off run took 26 min 42 s and the own checks about 13 min), 4 h 17 min after its start; with release 1.0's views,
release run and own checks beside it, both configurations were judged on one build in that time. Release 1.0 and
release 1.1 alone took 4 h 48 min in run ``release-1.1``. ``make signoff`` of all three, whose detailed routes run one
at a time, is estimated from these times at over six hours on this machine; it was not run, and ``make
signoff-base`` and ``make signoff-1232`` stand for one release each.

Release 1.0 beside the grade
----------------------------

Release 1.0's flow ran beside the grade's to global routing at its pinned 14 threads, and its detailed route alone.
Its release run gave every figure that ``runs/signoff.csv`` holds for it, to the last digit: setup +4.224 ps and hold
+1.47 ps, 53,776 synthesized cells, 390,818 um of wire and 48.587 mW; its ``record`` check passed on all 19 items.

::

    PASS  faults       1 of 1 items passed, 1136 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its own checks: ``utilization: PASS (56.6% utilization, SLVT 11.8% of cells, limit 32%)``; insertion and skew 304.8
and 44.2 ps at SS, 226.9 and 32.7 ps at TT, 185.2 and 28.8 ps at FF; link skew within its limits at SS and FF; scan
shift through every chain; the four-state reset; IR drop 1.72% on the worst rail. These are the figures of run
``closure-r1``.

Release 1.1 beside the grade
----------------------------

Release 1.1's ECO (``make eco-views``) ran from 21:18 to 22:23 at the lowest scheduling priority beside the grade's
final steps and sign-off, its detailed route of the ECO's nets at 14 threads (34 min 30 s, peak 27.7 GB, 0
violations). ``signoff run signoff/brm_slice_rounding.toml --out build/signoff/brm_slice_rounding -j 6`` then gave
every figure that ``runs/signoff.csv`` holds for it (``record`` 19 of 19: setup +4.75 ps, hold +3.431 ps, 8,292.3 um2
of cells, 398,243 um of wire, 48.65 mW) and the same verdict as run ``release-1.1``:

::

    OPEN  equiv        5 of 6 items passed, 1910 s
            error registers: 209 of 8978 registers' next states are undecided: u_solver.lanes[0].lane_unit.s2_base[0], ...
    SIGNOFF OPEN brm_slice_rounding (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

This was the ``tool:`` row's try again at signoff 1.6d: the same 209 registers are undecided.
Its own checks (``make own-checks`` with the ECO's variables, as ``make signoff-runs-base`` gives them, 13 min) all
pass with the figures of run ``release-1.1``: 56.9% utilization with 12.1% SLVT cells; insertion and skew 307.2 and
44.2 ps at SS, 229.5 and 33.3 ps at TT, 185.9 and 27.6 ps at FF; link skew within limits at SS and FF; scan shift
through every chain; the four-state reset; IR drop 1.72% on the worst rail.

The grade
---------

``signoff run signoff/brm_slice_1232.toml --out build/signoff/brm_slice_1232 -j 8 --record``, 26 min 42 s:

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   faults       1 faults are planted only with --release
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_shot_cycles=514 bench_latency_cycles=13 synth_cells=54063 die_area_um2=30851 core_area_um2=28742 cell_area_um2=8405.3 wire_length_um=3.979e+05 power_mw=53.757 period_ns=0.81169 setup_slack_ns=0.003847 hold_slack_ns=0.002881 timed_endpoints=39543 exceptions=25 excepted_endpoints=996 max_delays_ns=0.81 multicycles=-1 die_aspect=2
    SIGNOFF PASS brm_slice_1232: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check of the configuration passed. The release run at ``20eea90`` (35 min 24 s, ``-j 12``) ended:

::

    PASS  faults       1 of 1 items passed, 988 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brm_slice_1232: 31 passed; not applicable: antenna, rebuilt, levels

The timing figures equal those of run ``grade-r2``: setup in ``func``
+3.85, +12.98 and +17.16 ps at SS, TT and FF, hold +6.62, +9.42 and +2.88 ps; ``shift`` setup +452.20, +572.61 and
+638.03 ps, hold +16.53 ps at SS and as in ``func`` at TT and FF. The worst hold at FF, +2.88 ps, is a register to
register path inside ``brm_out`` (``u_out.slot_direct[3][2]`` to ``u_out.sum_direct[3][2]``), not a scan input
path. The worst hold of a ``scan_in`` path at FF is +6.3 ps (into ``g_bank[1].u_bank.occupied[102]``,
``make grade-paths`` on this database), against release 1.1's +3.43 ps: the flow's hold margin on those registers
put delay cells there. The worst slew is 0.2948 ns at SS (limit 0.32), the worst load 15.1 fF at FF (limit 23.04). ``equiv``
proved all 8,978 registers against the grade's own synthesis; ``frozen`` found 0 changes of ports, pins, pin order
and outline against release 1.0's final database of this build. Static IR drop 1.46% on VDD and 1.91% on VSS
(13.4 mV), 53.76 mW at TT of which 30.80 mW are the macros. 59,879 placed cells, 49,017 of them logic cells. The
mutant draw caught 29 of 30 and 19 of 20, the same two survivors as release 1.1, which ``make eco-mutant-proofs``
answers on the patched RTL (run ``proofs-r2``). DRC: 0 violations of the 258 rules run on 65 of the 325 windows (91,690 markers in 17 rule classes that stock blocks break too, not judged); LVS: 0 shorts, 0 of 59,785
nets open.

Own checks of the grade (the make's rule stopped at the first failure, so they ran again with ``make -k`` and the
same variables):

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Utilization, SLVT
     - ``utilization: PASS (57.3% utilization, SLVT 13.5% of cells, limit 32%)``, of 59,879 cells
   * - ``core_clk`` insertion and skew
     - ``clock_tree: FAIL (skew 81.1 ps over 80 at SS)``: insertion 217.5 to 298.6 ps over 8,416 registers; TT 230.7
       and 66.9 ps, FF 193.9 and 60.0 ps pass
   * - Link skew
     - ``link_skew: PASS`` at SS and FF: every wire from -6.1 to +8.7 ps at SS and -2.4 to +3.5 ps at FF (limit
       ±30 ps), group clocks within 5.2 ps at SS and 3.5 ps at FF (limit 150 ps); ``doc/link_skew_1232.rst`` is
       written from these figures
   * - Scan shift through every chain
     - ``SCAN_SHIFT PASS``: 16 chains of 554 to 640 flops, 704 cycles each, 0 errors on the final netlist (331 s)
   * - Four-state reset
     - ``reset_x: PASS`` on the patched RTL
   * - IR drop per rail
     - sign-off's ``ir`` check passes; worst rail 1.91% of the supply

``make grade-check-views``, ``make grade-paths`` and the table step of ``make grade-link-skew-table`` (``tclsh
scripts/link_skew.tcl`` on the link skew figures that the own checks had just written) ran from a second checkout of
the project at ``152e4aa`` with ``BUILD`` and ``FLOW_WORK`` naming this build, since the release run was reading the
clone at the time. ``grade1232/paths.tcl`` gives sign-off's worst slack in ``func`` at every corner and in ``shift``
setup, but reads ``shift`` hold +23.1 ps at SS and +11.4 ps at TT where sign-off reads +16.53 and +9.42 ps; the
difference was not traced, and sign-off's figures are the ones given everywhere else.

The skew miss at SS
-------------------

The latest register at SS is a spare flop, ``spare_c14_r06_flop`` at 298.6 ps, and the earliest are the three
registers of the lookup read pointer, ``u_lookup.read_pointer[0..2]`` at 217.5 ps, 21 ps before any other. A probe
(``scripts/clock_tree.tcl`` copied outside the repository with a list of arrivals added, not committed) read the 78
spare flops from 246.0 to 298.6 ps; four of them, in column 14 of the spare grid (rows 2, 3, 6 and 7), arrive after
the latest logic register, ``u_link.g_group[0].data_q[0]`` at 293.7 ps. Without the spare flops the spread is 76.2 ps.
The own check counts every scan-type flop on ``core_clk``, and the spare flops are ``SDFHx1`` cells on ordinary leaves
(plan, Spare cells), so they count; the check was not changed. ``grade-r1`` had 69.9 ps at SS with the same spares;
this run's write row trees and hold margin moved the placement and the tree. Sign-off's own skew figure
(``clock_skew_ns``, 77.3 ps) is measured otherwise and passes. The same probe read where the four sit: all at x = 236.7 um, the east end of the spare
grid's last column beside the east edge of the core, two on the leaf ``clkbuf_leaf_251_core_clk_regs`` (rows 2 and 3,
y = 38.1 and 54.0 um) and two on ``clkbuf_leaf_156_core_clk_regs`` (rows 6 and 7, y = 102.1 and 118.0 um), each leaf
net with three clock pins, two of them these spare flops 16 um apart. The miss stays open: a fix needs the four spare flops
on earlier leaves (or the read pointer's leaf later), a routed ECO and the sign-off again, which this session had no
time for.
