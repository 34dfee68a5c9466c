rounding-r1: convergent rounding as an ECO on release 1.0
==========================================================

Release 1.0's database was built again from a fresh clone of commit ``31993d1`` with an empty build folder
(``make eco`` at the 14 threads that ``flow/flow.mk`` now pins), and the rounding ECO then ran on that build with
the scripts of later commits. No input of the flow up to release 1.0's final database changed between those commits.
The rebuilt database repeats run ``closure-r1``: 1,687 nets of 16 loads or more at 78% of the slew limit before
detailed routing, 4,121 hold buffers after the clock tree, 20,453 markers after the first detailed-route pass and 0
after the last, and the same five threshold swaps in the ECO stage (``scan_in_buffer_1`` and ``_14``, ``place5661``,
the register ``u_rast_if.skid[0][11]`` and the leaf ``clkbuf_leaf_95_core_clk_regs``).

The patch
---------

``eco/convergent_rounding.patch`` changes ``rtl/brm_out.sv`` (10 lines), the reference model and the testbench in a
copy (``make eco-src``). In the output stage a tie leaves the low four bits of the offset sum at zero, and the
level's LSB is then cleared, for each lane's sum and for the rounded full scale.

``eco/cones.py registers`` compares the flow's canonicalized RTL of release 1.0 and of the patched copy, with every
register and macro output as a cut point (Yosys ``equiv_simple -seq 1``)::

    Found 9110 $equiv cells in equiv:
      Of those cells 9101 are proven and 9 are unproven.

The nine are ``u_out.word[0]``, ``[4]``, ``[8]`` up to ``[28]`` (the LSB of each lane's level) and
``u_out.slot_fs_level[0]``. The upper bits of the smaller of two levels do not depend on their LSBs, so no other bit
changes. Synthesis of release 1.0 had also dropped full scale's bits 2:0 after the solver's stage 5, which the old
rule never read, so the patched netlist has 12 registers more (``u_solver.s5_fs[2:0]``,
``u_xbar.held_slot[80:78]``, ``u_xbar.skid_slot[80:78]``, ``u_xbar.x7_fs[2:0]``). ``eco/cones.py patch`` then takes
the cones of these 21 registers from the patched RTL's netlist back to the first net that release 1.0's netlist
already has (same structure, buffers copied)::

    cones: 9 registers with a changed next state, 12 new
    cones: 57 gates of the old netlist feed only the changed registers
    cones: 9 endpoints changed, 781 cells in their cones (12 new registers), 781 new nets, 271 nets taken from release 1.0

The synthesized netlists themselves differ nearly everywhere: ABC maps the patched design afresh, and 4,214 of the
register inputs have another structure. They were not compared gate by gate, which is why the changed registers
come from the RTL.

The bench
---------

The patched model rounds half to even, and the ``config`` run ends with ten shots at full scales 255, 240, 104, 103,
105, 120, 119, 121, 232 and 248 whose doses cover every tie and its neighbours (low bits 0111, 1000, 1001), from
direct dose, pending dose at a spare, dose received from a neighbour, the full-scale clamp and 224 and above. The run
counts each kind and fails on a kind that it never checked. The bench keeps 12 runs, the most that sign-off's design
check allows, so the tie shots are part of ``config`` and not a run of their own.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Result
   * - patched
     - release 1.0's ``brm_out.sv``
     - fails, bench 0 of 12 runs: ``config``: ``shot 0 beat word (beat 0) at core edge 19232: expected 7b47cc09,
       seen 7b47dd09``; in the tie shots alone ``shot 5 beat 1: expected 11111110, seen 11111111``
   * - release 1.0
     - patched
     - fails, bench 0 of 12 runs: ``workload``: ``shot 0 beat word (beat 8) at core edge 18553: expected 5ff4aff5,
       seen 5ff4aef5`` (lane 2, a tie at 232 under FS 240)
   * - patched
     - patched
     - passes, design 14 of 14, bench 16 of 16 items, shot 514 cycles, latency 13

Tie counts of the tie shots on the patched RTL (even tie, odd tie, low 0111, low 1001): direct 1434, 1346, 2876,
2742; spare 144, 175, 328, 320; neighbour 501, 616, 1151, 1114; full scale 160, 160, 320, 320; 224 and up 742, 712,
125, 77. The tie checks were also seen to fail on four wrong rules (full scale rounded the old way, ties applied to
1001 or 0111, every tie rounded down) and on a bench without an odd full-scale tie (``bench: no odd tie checked from
full scale``). All 12 runs pass at ``NEIGHBOR_TAPS`` 3 and 4. These runs used ``signoff run --only design,bench``
in a working copy before the patch was committed.

Mutants and coverage of the patched copy (``signoff run signoff/brm_slice_rounding.toml --only mutants,coverage``)
passed with the same two survivors as release 1.0: the round-robin pointer mutant and the ``clear_all`` trailer-kind
mutant, which ``make mutant-proofs`` answers on release 1.0's RTL. The proofs were not run again on the patched
copy; ``brm_out``'s ``clear_all`` logic is not changed by the patch.

The ECO
-------

``eco/rounding.tcl`` runs in the flow variant ``rounding`` on a copy of release 1.0's final database. It adds the
patch's cells, moves the nine D inputs and the 12 new registers' chain positions (each new register is the scan twin
of its synthesized flop and enters the chain of the nearest bit of its bus just ahead of that bit, on that bit's clock
leaf and scan enable), removes the gates left dead, and places the new cells at the mean of the cells they connect to
before legalizing them with every release 1.0 cell locked. Fill is taken out only in the 3 um tiles around the new
cells. Only nets whose pins changed lose their wires. The other nets keep their wires and lose their guides, because
the router rips up every net that has guides and track assignment reads every guide; a copy of each kept wire is put
back after routing wherever the router left its geometry unchanged. These rules come from trials on ORFS's ``gcd``
and a 40-copy array of it, where only the changed nets were routed again and no clock net, start cell or fill outside
the ECO's tiles changed.

Three attempts were made, all at 14 threads (8 for the first).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Start database, rule
     - Result
   * - 1
     - release 1.0's database before its final ECO stage (``5_3_fillcell``), nets with changed pins only
     - ``eco: 0 start cells moved, 1118 nets to route``; the detailed route stalled at 120 markers (89 M2 shorts, 21
       end-of-line keep-outs) from the 8th pass on and was stopped. New cells sat under M2 wires of nets that the
       router may not move.
   * - 2
     - release 1.0's final database; also nets whose M1 or M2 wires or M1 vias cross a new cell, clock nets left out
     - ``eco: 0 start cells moved, 1773 nets to route, 655 of them for crossing a new cell``; 2,174 markers after the
       first pass, 209, 121, 11, then 5 to 11 until the 20th; ``eco: detailed route left 10 violations``: five M2 and
       M3 shorts and five end-of-line or spacing markers, all between x = 142 and 148 um and y = 78 and 87 um, where
       new registers (``u_solver.s5_fs[1]``, ``u_xbar.skid_slot[79]``) sit beside clock leaves of the solver lanes
       (``clknet_leaf_115_core_clk_regs``, the ``stage_clk`` trees) and the ``scan_en`` tree
   * - 3
     - as 2, with clock nets that cross a new cell routed again too (commit ``4b69893``)
     - ``eco: 0 start cells moved, 1814 nets to route, 696 of them for crossing a new cell``; 2,174, 166, then 2 and 0
       markers; ``eco: detailed route left 0 violations``, ``eco: 2 nets that kept their pins were changed by the
       router: _39354_ {u_xbar.in_slot\[6\]}``. The detailed route took 28 min 43 s of the session's 37 minutes.

After attempt 3, ``eco/timing.tcl`` read the parasitics that ``eco/extract.tcl`` wrote and found nothing to mend
(``eco: setup round 0, 0 endpoints under 2.0 ps``, ``eco: round 0, 0 hold endpoints under 2.0 ps``, worst slack
+5.67 ps setup and +3.11 ps hold over both corners with the flow's extraction), and the stock final report and GDS
steps followed.

.. image:: rounding-r1.png

Each attempt placed the same cells: 769 gates and 12 registers added, 52 dead gates removed (the netlist's count was
57, since the flow had taken out some of its buffers), 5,419 fill cells taken out, every new cell within 8 um of its
start point, and no release 1.0 cell moved. In attempt 2 the router also changed the wires of 150 nets that kept
their pins, with patches beside the new wires. Pin access and the first two passes cover the whole die whatever the
size of the change, so an attempt takes about 40 minutes with other jobs on the machine and needs 26 GB.

The targets of the ECO configuration (``signoff/brm_slice_rounding.toml``) were set from the patch before attempt 2:
at most 781 cells added (the patch, since threshold swaps add none), at most 70 removed (the old netlist's 57 with a
quarter more for buffers of the flow), no cell moved, and at most 2,236 nets routed again (1,118 with changed pins in
attempt 1, and as many neighbours again).

Sign-off of release 1.0 on the same build
-----------------------------------------

Before the ECO, ``make views``, then ``signoff run signoff/brm_slice.toml --out build/signoff/brm_slice -j 6 --record``
and ``make own-checks`` (the first half of ``make signoff``) ran at commit ``20f181f`` on the rebuilt database::

    SIGNOFF PASS brm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of run ``closure-r1``: setup +4.224 ps and hold +1.47 ps, 48.587 mW, IR drop 1.34% on VDD
and 1.72% on VSS, utilization 56.6% with 11.8% SLVT cells, clock insertion and skew 304.8 and 44.2 ps at SS, link
skew within limits at SS and FF, 16 chains shifted with no error, and the four-state reset check passing.
``runs/signoff.csv`` came out unchanged. ``make check-views`` then passed on these views: the Liberty models within
1.26 ps of the skew table at SS, and each of the four stand-alone SDC files with only SDC commands (2,716 calls in
``func``, 2,524 in ``shift``) and the worst setup and hold slacks of its mode's constraints to 0.0000 ps, for example
``+727.584 ps against +727.584 ps with constraints/shift.sdc at FF``. The same check failed on a copy of the SS
``func`` file that sources a missing file (``FAIL plain sdc ... invalid command name "source"``).

Sign-off of the ECO
-------------------

``make eco-views``, then ``signoff run signoff/brm_slice_rounding.toml --out build/signoff/brm_slice_rounding -j 10
--record`` at commit ``4b69893`` (the configuration and ``[frozen]`` table of ``93e5db6``)::

    ERROR equiv        5 of 6 items passed, 888 s
            error registers: 209 of 8978 registers' next states are undecided: u_solver.lanes[0].lane_unit.s2_base[0], ...
    PASS  frozen       7 of 7 items passed, 417 s
    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF FAIL brm_slice_rounding (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the patched bench on the RTL and on both netlists, routing, DRC and LVS included. The frozen
check found no change to ports, clock tree, pins, their order, outline or placement beyond the 52 removed gates and the
12 new registers of its table, and counted 781 cells added, 52 removed, 0 resized, 0 moved and 1,805 nets routed
again, inside the targets. ``equiv`` proved the nine changed registers and the 12 new ones equal to the patched RTL's
netlist and found no register that differs. The 209 undecided registers are the solver's multiplier stages
(``u_solver.lanes[*].lane_unit.s2_*`` and ``u_solver.s2_flags``), which the ECO did not touch: ABC mapped them
afresh in the patched RTL's netlist, and the check's effort is bounded (``-C 1000``, then ``-C 50000`` for 10
minutes, as run ``equiv-r1`` found; this record first named only the first). The same 208 lane
registers and ``s2_flags`` were undecided in a trial between release 1.0's synthesized netlist and the patched one.
The item stands in ``signoff/pending`` with a reason that starts with ``tool:``. The stand-in is ``eco/cones.py
registers``, which proves the next state of 9,101 of the 9,110 RTL registers unchanged between release 1.0 and the
patched copy, with release 1.0's own ``equiv`` on the same gates.

.. list-table:: Release 1.0 and the ECO on one build, from each configuration's sign-off
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Cells placed, logic cells
     - 58,187, 48,692
     - 58,916, 49,017
   * - Cell area, wire length
     - 8,211.2 um2, 390,818 um
     - 8,292.3 um2, 398,243 um
   * - ``func`` setup SS, TT, FF (ps)
     - +4.22, +13.65, +17.42
     - +4.75, +13.65, +17.42
   * - ``func`` hold SS, TT, FF (ps)
     - +10.23, +7.89, +1.47
     - +10.23, +9.85, +3.43
   * - ``shift`` setup SS, TT, FF (ps)
     - +552.82, +667.08, +727.58
     - +552.82, +667.08, +727.58
   * - ``shift`` hold SS, TT, FF (ps)
     - +11.32, +7.89, +1.47
     - +10.63, +9.85, +3.43
   * - Power at TT, leakage
     - 48.587 mW, 0.141 mW
     - 48.650 mW, 0.145 mW
   * - Worst IR drop (VSS)
     - 1.7236%, 12.065 mV
     - 1.7239%, 12.067 mV
   * - Port skew, clock skew
     - 22.5 ps, 43.4 ps
     - 22.4 ps, 44.1 ps

The own checks then ran on the ECO's database, parasitics and patched RTL (``make own-checks`` with the ECO's
variables, as ``make signoff`` gives them), and all passed: utilization 56.9% with 12.1% SLVT cells; ``core_clk``
insertion and skew 307.2 and 44.2 ps at SS, 229.5 and 33.3 ps at TT, 185.9 and 27.6 ps at FF; link skew within limits
at SS and FF; 16 chains shifted with no error, chains 8, 9 and 10 now 555, 557 and 559 flops long (553 each in release
1.0); the four-state reset check on the patched RTL; IR drop 1.33% on VDD and 1.72% on VSS. Against release 1.0's
figures on the same build, no wire's data-to-clock skew moved by more than 0.01 ps at SS or FF, and the group clocks
arrive up to 2.1 ps later at SS and 1.4 ps later at FF. ``make link-skew-table RUN_NAME=rounding-r1`` wrote the skew
table from the ECO's figures, equal to the old one but for its header, and ``make check-views`` on release 1.1's
views (``build/views_rounding``) passed against the old table with the same largest differences as release 1.0's
views (1.26 ps at SS, 0.68 ps at FF) and all four SDC files.

Not done yet
------------

- ``signoff run --release`` on both configurations from one build, and ``make signoff`` as one command: here its two
  halves ran as separate commands at the commits named above. With the ``equiv`` item open, the ECO configuration's
  release run cannot pass.
- ``make mutant-proofs`` on the patched copy.
