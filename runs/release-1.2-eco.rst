release-1.2-eco: the grade's spare flop leaves in SL, its sign-off, own checks and views again, and the release runs
=====================================================================================================================

The build of run ``release-1.2`` (a fresh clone's ``make signoff-1232``), fast-forwarded to each commit named below.
Only the grade's ECO stage and everything after it ran again; no flow stage before it, and no stage of release 1.0's
or release 1.1's flow or ECO, had a changed input. Thread counts as pinned: the grade's ECO at 12, sign-off at ``-j
8``.

Cause of the skew miss
----------------------

In run ``release-1.2`` the own check ``clock_tree`` read 81.1 ps of ``core_clk`` skew at SS: from the lookup read
pointer at 217.5 ps, clocked a branch level early on purpose, to four spare flops in column 14 of the spare grid at
294.4 to 298.6 ps. A probe on that run's final database and sign-off's SS parasitics (OpenROAD sessions outside the
repository, not committed) traced the four to two leaf buffers, ``clkbuf_leaf_251_core_clk_regs`` and
``clkbuf_leaf_156_core_clk_regs``. Each drives two spare flops and one dummy load (``clkload405``, a
``CKINVDCx5p33``, and ``clkload398``, an ``INVx8``, whose outputs drive nothing). Both hang at the far end of
``clknet_5_31_0_core_clk_regs``, the net that also feeds the four link group leaves and the clocks of bank 7's macro,
and their inputs arrive at 249.9 and 253.4 ps. The tree builder had balanced these leaves to the latest registers,
the link launch flops at 293.7 ps, and the dummy loads and the wire to the end of the net took them past those.

The probe tried the smallest changes that leave that net's wires alone. Swapping the two leaf buffers and a third
such leaf (``clkbuf_leaf_163_core_clk_regs``, one spare flop) from ``BUFx12_ASAP7_75t_L`` to ``BUFx12_ASAP7_75t_SL``,
the cell of the same footprint and pins, took the four flops to 285.7 to 289.7 ps at SS. The input of
``clkleaf_link_group0`` moved by 0.1 ps. A ``BUFx12f`` would have needed a new placement and more load on the net.

Change
------

``dbd602c``: ``grade1232/eco.tcl`` swaps to SL every clock leaf buffer whose loads are spare flops alone, apart
from dummy loads, after its setup swaps. A threshold swap keeps placement and wires as routed, as the setup swaps
do, so the stage writes only the GDS again. The rule found five such leaves:

::

    eco: round 1, 104 endpoints under 10 ps, 146 cells to SL, worst setup 11.60 ps
    eco: 146 cells swapped to SL
    eco: spare leaf clkbuf_leaf_447_core_clk_regs to BUFx12_ASAP7_75t_SL, spare_c00_r02_flop, spare_c00_r01_flop, spare_c00_r00_flop from 295.7 295.0 295.6 to 287.9 287.2 287.8 ps
    eco: spare leaf clkbuf_leaf_252_core_clk_regs to BUFx12_ASAP7_75t_SL, spare_c14_r01_flop, spare_c12_r02_flop, spare_c13_r02_flop from 293.3 294.5 293.7 to 285.4 286.5 285.7 ps
    eco: spare leaf clkbuf_leaf_251_core_clk_regs to BUFx12_ASAP7_75t_SL, spare_c14_r02_flop, spare_c14_r03_flop from 309.9 309.1 to 300.8 299.9 ps
    eco: spare leaf clkbuf_leaf_163_core_clk_regs to BUFx12_ASAP7_75t_SL, spare_c14_r04_flop from 306.8 to 298.5 ps
    eco: spare leaf clkbuf_leaf_156_core_clk_regs to BUFx12_ASAP7_75t_SL, spare_c14_r06_flop, spare_c14_r07_flop from 313.6 313.4 to 304.2 304.0 ps
    eco: 5 spare flop leaves swapped to SL

The ECO session's arrivals are at SS with the flow's parasitics and the constraints' derates, so they stand above
the own check's nominal ones. The setup swaps are those of run ``release-1.2``, cell for cell.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step (commit)
     - Time
     - Result
   * - ``make grade-views`` (``dbd602c``): the grade's ECO, final report, GDS and views
     - 00:19 to 00:33
     - as above; the ECO stage took 8 min to its GDS
   * - ``make signoff-runs-1232 SIGNOFF_ARGS=--record`` (``dbd602c``): sign-off and, with ``make -k``, the own checks
     - 00:33 to 01:09
     - ``SIGNOFF PASS`` (29 passed) in 24 min 33 s; every own check passes (below)
   * - ``make -j3 views eco-views grade-views`` (``e7f9c70``), the views of all three releases with the mode SDC
       sessions of ``aeba35a``
     - 01:15 to 01:23
     - 
   * - ``make check-views`` on the views of release 1.0, release 1.1 (``VIEWS_DIR=build/views_rounding``) and the
       grade (``make grade-check-views``)
     - 01:23 to 01:47
     - every item passes for each release
   * - ``make grade-paths``, ``make grade-link-skew-table RUN_NAME=release-1.2-eco``
     - 01:51, 01:55
     - ``runs/release-1.2-eco-paths.txt``; ``doc/link_skew_1232.rst`` (committed as ``4a4b210``)
   * - ``signoff run signoff/brm_slice_1232.toml --release`` (``-j 8``) and ``signoff run signoff/brm_slice.toml
       --release`` (``-j 6``), side by side (``4a4b210``)
     - 02:00 to 02:45, 02:00 to 02:50
     - the grade: ``SIGNOFF PASS`` (31 passed, the planted link arc fault and the 19 recorded figures included), 45
       min 20 s; release 1.0: ``SIGNOFF PASS`` (30 passed), every figure equal to its recorded one, 50 min 32 s

Release 1.1 had no release run here: its configuration stays ``SIGNOFF OPEN`` on the ``equiv`` item that
``signoff/pending`` lists (run ``release-1.2``), and its views pass ``make check-views``.

The grade's sign-off
--------------------

``signoff run signoff/brm_slice_1232.toml --out build/signoff/brm_slice_1232 -j 8 --record``:

::

    PASS  equiv        6 of 6 items passed, 179 s
    PASS  frozen       4 of 4 items passed, 273 s
    PASS  slack        36 of 36 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  routing      6 of 6 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1467 s
    N/A   faults       1 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_shot_cycles=514 bench_latency_cycles=13 synth_cells=54063 die_area_um2=30851 core_area_um2=28742 cell_area_um2=8405.3 wire_length_um=3.979e+05 power_mw=53.783 period_ns=0.81169 setup_slack_ns=0.003849 hold_slack_ns=0.002881 timed_endpoints=39543 exceptions=25 excepted_endpoints=996 max_delays_ns=0.81 multicycles=-1 die_aspect=2
    SIGNOFF PASS brm_slice_1232: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against run ``release-1.2``, item by item (the report of that run was copied before this one replaced it):

- Setup in ``func``: +3.849, +12.978 and +17.158 ps at SS, TT and FF (+3.847, +12.979, +17.157 before), all at
  ``blk_d2[4]``. The worst register input at SS, ``rast_dose[50]``, went from +11.28 to +10.14 ps.
- Hold in ``func``: +6.617, +9.421 and +2.881 ps, unchanged. In ``shift`` at SS the worst hold is now
  ``scan_in[14]`` into ``g_bank[2].u_bank.occupied[101]`` at +15.87 ps (+16.53 ps before at another register). The
  ``scan_in`` budgets count from the register nearest the mean clock arrival, and the swap made a different
  register the nearest.
- Port skew of ``core_clk``: 22.65 ps at SS, limit 40.58 ps (22.47 before). The link launch flops' leaf is 0.2 ps
  later.
- Power 53.78 mW at TT (53.76 before); IR drop 1.4589% on VDD and 1.9154% on VSS (1.4581% and 1.9117% before).
- Every other item has the same text as in run ``release-1.2``, apart from the DRC marker list: ``equiv`` 8,978 of
  8,978 registers; ``frozen`` 0 changes; 0 router violations and 0 opens; 0 pins over their slew or load limits.

Own checks of the grade
-----------------------

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Utilization, SLVT
     - ``utilization: PASS (57.3% utilization, SLVT 13.5% of cells, limit 32%)``
   * - ``core_clk`` insertion and skew
     - ``clock_tree: PASS at SS (insertion 293.9 ps, limit 350; skew 76.4 ps, limit 80)``, from 217.5 ps (the
       lookup read pointer) to 293.9 ps (``u_link.g_group[0].data_q[0]``) over 8,416 registers;
       ``PASS at TT (insertion 226.5 ps ...; skew 62.7 ps ...)``; ``PASS at FF (insertion 190.2 ps ...; skew 56.4
       ps ...)``, whose latest register is still a spare flop, ``spare_c14_r06_flop``
   * - Link skew
     - ``link_skew: PASS`` at SS and FF; group clocks within 5.2 ps at SS and 3.5 ps at FF (limit 150 ps)
   * - Scan shift through every chain
     - ``SCAN_SHIFT PASS``: 16 chains of 554 to 640 flops, 704 cycles each, 0 errors on the final netlist (247 s)
   * - Four-state reset
     - ``reset_x: PASS`` on the patched RTL
   * - IR drop per rail
     - sign-off's ``ir`` check passes; worst rail 1.92% of the supply

The release runs ended:

::

    PASS  faults       1 of 1 items passed, 1127 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brm_slice_1232: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       1 of 1 items passed, 1070 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The skew at SS keeps 3.6 ps of margin. Its two ends are the lookup read pointer, clocked early on purpose (plan,
Speed grade 1232), and the link launch flops, whose leaves are matched to the forwarded clocks. Neither end was moved.

Shift timing of the gated registers
-----------------------------------

Tracing why ``grade1232/paths.tcl`` read shift hold at SS as +23.1 ps where sign-off read +16.53 ps (run
``release-1.2``) found the cause in the platform's SEQ libraries. The clock gate's ``CLK`` to ``GCLK`` arcs carry
the condition ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 OpenSTA passes no clock through the gate, so
every register behind a clock gate dropped out of shift timing. Sign-off reads copies without that condition.
``aeba35a`` adds ``scripts/seq_liberty.tcl``, which reads a SEQ library the same way, to ``grade1232/paths.tcl``,
``scripts/sdc_check.tcl`` and the mode SDC sessions of ``flow/views.tcl``. On run ``release-1.2``'s database and
parasitics, ``paths.tcl`` then read +16.5 ps at the same register as sign-off. On this run's, it equals sign-off's
worst slack at every mode, check and corner to the 0.1 ps that it prints (``runs/release-1.2-eco-paths.txt``).
With the missing library condition planted (libraries whose copies hold none), ``paths.tcl`` fails: ``paths: FAIL
(no clock gate condition found in ...)``.

The same cause touched the hand-off shift SDCs. Their session took the mean clock arrival without the gated
registers, so the register that the budgets count from was not sign-off's. With the new ``sdc_check``, release
1.0's views as written in run ``release-1.2`` failed at SS: ``FAIL  hold slack  +10.727 ps against +11.323 ps with
constraints/shift.sdc at SS, 0.5967 ps apart (tolerance 0.01)``. A shift SDC written again from the new session
names ``u_lookup.read_pair`` where the old one named ``u_lookup.port_data[30]``, and passes (+11.323 ps both). The
views of all three releases were then written again, and ``make check-views`` passes on each of them. Release 1.0's
views were compared file by file with copies taken before: both Liberty models and the ``func`` SDC at SS are equal,
the SPEF differs in its date line, the ``func`` SDC at FF in the order of two ``set_timing_derate`` lines of the
256x128 macro (the libraries are read in another order), and the shift SDCs in their reference pins. The views of
release 1.1 and of the grade were not compared with earlier copies.
