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
     - as 2, with clock nets that cross a new cell routed again too
     - running when this record was written; see below

Each attempt placed the same cells: 769 gates and 12 registers added, 52 dead gates removed (the netlist's count was
57, since the flow had taken out some of its buffers), 5,419 fill cells taken out, every new cell within 8 um of its
start point, and no release 1.0 cell moved. In attempt 2 the router also changed the wires of 150 nets that kept
their pins, with patches beside the new wires. Pin access and the first two passes cover the whole die whatever the
size of the change, so an attempt takes about 40 minutes with other jobs on the machine and needs 26 GB.

The targets of the ECO configuration (``signoff/brm_slice_rounding.toml``) were set from the patch before attempt 2:
at most 781 cells added (the patch, since threshold swaps add none), at most 70 removed (the old netlist's 57 with a
quarter more for buffers of the flow), no cell moved, and at most 2,236 nets routed again (1,118 with changed pins in
attempt 1, and as many neighbours again). Attempt 2 would count 1,773 nets routed plus 150 patched, inside that bound.

Sign-off of release 1.0 on the same build
-----------------------------------------

Before the ECO, ``make views``, then ``signoff run signoff/brm_slice.toml --out build/signoff/brm_slice -j 6 --record``
and ``make own-checks`` (the first half of ``make signoff``) ran at commit ``20f181f`` on the rebuilt database::

    SIGNOFF PASS brm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of run ``closure-r1``: setup +4.224 ps and hold +1.47 ps, 48.587 mW, IR drop 1.34% on VDD
and 1.72% on VSS, utilization 56.6% with 11.8% SLVT cells, clock insertion and skew 304.8 and 44.2 ps at SS, link
skew within limits at SS and FF, 16 chains shifted with no error, and the four-state reset check passing.
``runs/signoff.csv`` came out unchanged. The hand-off SDC files written by the new views sessions gave, in
``sdc_check``, the worst slacks of the mode constraints to within 0.0000 ps at SS and FF in both modes.

Not done yet
------------

- Attempt 3 of the ECO, then its extraction, threshold-swap timing repair (``eco/timing.tcl``), final report and GDS.
- The ECO configuration's sign-off, release 1.1's views and skew table, and ``signoff run --release`` on both
  configurations.
- The ECO configuration's ``equiv`` compares the final netlist with the patched RTL's netlist, which ABC mapped afresh.
  A trial of that check between release 1.0's synthesized netlist and the patched one (``--only equiv``) found the
  nine changed registers and the 12 new ones, and left 208 registers of the solver lanes' multiplier stages
  undecided at its conflict limit, although their RTL is unchanged. The ECO keeps release 1.0's mapping of those
  stages, so the same points are expected to stay undecided there.
