closure-r1: clean make signoff, SIGNOFF PASS
============================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh clone of main with an empty build folder. The flow
ran at commit ``6ee9bc8`` through detailed routing and the final report. Later commits changed the ECO stage
(``flow/eco.tcl``, ``flow/eco_hold.tcl``), the views, the testbench, scripts and documents, and ``make signoff`` was
run again on the same build at ``66bec46``. It redid the ECO, its report and GDS, the views, the whole ``signoff
run`` and the own checks. No input of the flow up to its final report differs between the two commits.

.. image:: closure-r1.png

::

    SIGNOFF PASS brm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tool's lines of the two classes that failed in ``signoff-r1`` and in this run's first sign-off:

::

    PASS  electrical   13 of 13 items passed
          slew/func/FF: 0 pins over; worst _94027_/C 0.3086 ns (at most 0.32)
          capacitance/func/FF: 0 pins over; worst _59261_/Y 19.01 fF (at most 23.04)
    PASS  slack        36 of 36 items passed

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (14 threads)
   * - Synthesis
     - 53,776 cells (48,692 logic cells)
     - 3 min
   * - Global placement
     - the scan stitch, then the ``scan_en`` tree: ``8967 loads, 254 buffers removed, 643 added`` in four levels
       (561, 71, 9 and 2 buffers)
     - 10 min
   * - Clock tree
     - 2,407 hold endpoints, 4,121 hold buffers; setup +22.3 ps, hold +9.4 ps after repair
     - 9 min
   * - Global route
     - 0 overflow (M2 33%, M3 29%, M4 18%), 494,638 um; 211 more hold buffers
     - 14 min
   * - Detailed route
     - 20,453 violations after the first pass, 0 after the seventh; 390,818 um, 639,385 vias; 27.0 GB
     - 1 h 41 min
   * - Final report (flow's own extraction)
     - setup +4.22 ps slow, hold -4.31 ps slow and -6.60 ps fast; 0 slew violations, worst slew 289 ps
     - 10 min

Detailed routing took longer than the 73 minutes of ``full-r1`` because the trial ``closure-r2`` and a CI
measurement shared the machine during its first iterations.

Electrical: the scan enable tree
--------------------------------

The failing net of ``signoff-r1`` was a ``BUFx10`` driving 101 ``SE`` pins spread over ``brm_csr``, built by the
placer's own buffering. ``flow/fanout_tree.tcl`` now takes every load of ``scan_en`` below its port buffer after
global placement, removes the placer's buffers and cuts the loads in halves along the longer side until each group
has at most 16 pins, with a ``BUFx4f`` at the centre of each group and ``BUFx6f`` buffers for the levels above
(at most 8 loads each). ``test_mode`` has six loads and the two resets reach their registers through logic, so
neither needed a tree of its own.

``flow/fanout_report.tcl`` lists every net of 16 loads or more on the global-route parasitics before detailed
routing (``5_1_fanout_nets.rpt``, 1,687 nets) and would stop the flow at 90% of the slew limit:

::

    fanout_report: 1687 nets with 16 loads or more, worst slew at 78% of 320.0 ps
    loads  slew_ps   cap_fF    share  driver                 net
    105    249.2     72.55     0.78   BUFx6f_ASAP7_75t_L     net6748
    91     248.7     83.73     0.78   BUFx10_ASAP7_75t_L     net7658
    16     92.8      26.74     0.29   BUFx4f_ASAP7_75t_L     scan_en_tree_0_7_net

Of the 1,687 nets, 14 stand at 70% of the limit or more and 143 at 60% or more. The worst ``scan_en`` net reads 29%.
Sign-off then found no pin over its slew or capacitance limit at any corner in either mode, with no help from the
ECO (its slew step found 0 pins).

A wide net still reads more slew once extracted than on the estimate. On ``full-r1``'s database, strong buffers to
40 to 105 pins read about twice their placement estimate (``net5791``: 139 ps estimated, 278 ps extracted), while
weak drivers read within 20%. A fanout limit of 32 at placement was tried for it in ``closure-r2`` and not adopted.

Hold: margin where the gap was seen
-----------------------------------

The flat 20 ps hold margin of ``full-r1`` put a buffer on nearly every scan path. We compared the flow's estimate
with sign-off's extracted figure on ``full-r1``'s final database at FF, endpoint by endpoint (placement parasitics
against sign-off's SPEF, 28,082 endpoints). The gap is not confined to the bank inputs: its 1% tail is 7 to 9 ps on
``D``, ``SI`` and ``SE`` pins alike, and up to 20 ps on the lookup macros' write data, whose slack is large. The
clock tree's estimate differs from its extraction by about that much at single leaves. With a 10 ps margin,
``signoff-t2`` had kept every endpoint above +0.09 ps, the least at the bank write data. The flow therefore repairs
hold 10 ps beyond the constraint, and 20 ps at the 20 SRAM clock pins (a flow-only hold uncertainty in
``flow/cts_post.tcl``).

After extraction two scan input paths missed (``scan_in[1]`` and ``scan_in[14]`` to the first register of their
chains, -7.1 and -2.8 ps at FF in the ECO's view): the port budget counts from the mean clock arrival, and the first
register of chain 1 sits on a leaf 27 ps later. The ECO stage mends such misses without new wires
(``flow/eco_hold.tcl``): a slower flavour of the same footprint for the cells on the path, then for the capturing
register, then for its clock leaf, each kept only with 25 ps of setup left and no hold made worse. Its lines:

::

    eco: hold, scan_in_buffer_1 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (setup slack 291.284180 ps)
    eco: hold, scan_in_buffer_14 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (setup slack 277.486206 ps)
    eco: hold, place5661 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_R (setup slack 94.024231 ps)
    eco: hold, register u_rast_if.skid[0][11]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, endpoint from -3.17 to 0.08 ps
    eco: hold, clock leaf clkbuf_leaf_95_core_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, endpoint from 0.08 to 2.19 ps, leaf setup 112.08 ps
    eco: 5 cells swapped for hold

The ECO reads the constraints again after the parasitics, as sign-off does, since the constraints that the flow had
written put the same endpoint 3.6 ps better. The first sign-off of this build ran before the clock leaf step
existed and missed by 0.05 ps at that endpoint (``hold/func/FF: -4.6e-05 ns ... scan_in[1] to
u_rast_if.skid[0][11]$_DFFE_PP_/SI``, in both modes). With the leaf step the endpoint passed at +1.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-r1`` / ``signoff-r1``
     - ``closure-r1``
   * - Hold buffers in the final database
     - 11,238
     - 4,332
   * - Hold buffers at the clock tree, at global route
     - 11,011, 227
     - 4,121, 211
   * - Placed cells (no taps, no fill)
     - 64,727
     - 58,187
   * - Utilization of the core, placed
     - 58.2%
     - 56.6%
   * - SLVT share of cells
     - 10.7%
     - 11.8%
   * - Power at TT, workload
     - 48.7 mW
     - 48.6 mW
   * - Hold, worst of both modes, FF
     - +9.5 ps
     - +1.5 ps

The scan enable tree adds 643 buffers to the cell count.

Timing
------

Worst path of each mode and corner, from sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +4.2 ps, ``u_lookup.read_pointer[0]`` to ``u_solver.lanes[4].lane_unit.s2_excess_redundant[0]``
     - +10.2 ps, ``u_link.g_group[0].data_q[1]`` to ``blk_d0[1]``
   * - ``func`` TT
     - +13.6 ps, ``u_link.g_group[1].data_q[3]`` to ``blk_d1[3]``
     - +7.9 ps, ``scan_in[1]`` to ``u_rast_if.skid[0][11]``
   * - ``func`` FF
     - +17.4 ps, ``u_link.g_group[1].data_q[3]`` to ``blk_d1[3]``
     - +1.5 ps, ``scan_in[1]`` to ``u_rast_if.skid[0][11]``
   * - ``shift`` SS
     - +552.8 ps, ``u_csr.u_fifo.storage[249]`` to ``u_csr.u_core.entry[29]``
     - +11.3 ps, ``scan_in[14]`` to ``g_bank[2].u_bank.occupied[5]``
   * - ``shift`` TT
     - +667.1 ps, ``u_csr.u_fifo.storage[249]`` to ``u_csr.u_core.entry[29]``
     - +7.9 ps, ``scan_in[1]`` to ``u_rast_if.skid[0][11]``
   * - ``shift`` FF
     - +727.6 ps, ``u_csr.u_fifo.storage[18]`` to ``u_csr.u_core.entry[18]``
     - +1.5 ps, ``scan_in[1]`` to ``u_rast_if.skid[0][11]``

Other figures of the run: core_clk mean arrival 274 ps at SS, clock skew 43 ps, port skew 23 ps, clock slew 39 ps;
IR drop VDD 1.34% (9.4 mV), VSS 1.72% (12.1 mV); DRC 0 violations (91,938 markers of the stock classes); LVS pass;
router 0 violations; coverage 99.5% of lines and 99.3% of branches; mutants 29 of 30 and 19 of 20; bench 514 cycles
per shot and latency 13.

Own checks
----------

``make own-checks`` in the same run, on the final database and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization, SLVT share
     - ``utilization: PASS (56.6% utilization, SLVT 11.8% of cells, limit 32%)``; cells 28.6%, taps 0.7%, macros 27.4%
       of the core
   * - Clock insertion and skew (8,326 core_clk registers)
     - ``PASS at SS (insertion 304.8 ps, limit 350; skew 44.2 ps, limit 80)``, TT 226.9 / 32.7 ps, FF 185.2 / 28.8 ps
   * - Link skew
     - ``PASS at SS`` and ``at FF``: wires -2.8 to +7.9 ps at SS and -1.1 to +3.2 ps at FF, group clocks within
       2.7 ps; ``doc/link_skew.rst`` generated from this run
   * - Scan shift
     - ``scan_shift: PASS`` in 272 s, 16 chains of 553 to 640 registers, 704 bits checked each, 0 errors
   * - Four-state reset
     - ``reset_x: PASS in 11 s``
   * - IR report
     - ``ir_report: worst rail 1.72 % of the supply``, VDD fed at 26 points and VSS at 20 on M9
   * - Views (``make check-views``, after the run)
     - ``liberty_check: PASS`` at SS and FF; model against the table within 1.26 ps at SS and 0.68 ps at FF (tolerance 2.0 ps)

``make signoff`` ended with exit status 0.

What stays weak
---------------

- The worst hold, +1.5 ps at FF on ``scan_in[1]``, rests on three threshold swaps of the ECO. A new route would give
  the scan input paths their own margin, or place each chain's first register near its pin.
- The worst slew, 0.309 ns at FF against 0.32 ns, is on a pin of an ``OR`` gate's input net, not on a wide net.
- Detailed routing ran once, at 14 threads, from this placement. Its time depends on the load of the machine.
