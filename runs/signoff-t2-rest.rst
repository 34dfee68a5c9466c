signoff-t2-rest: the other sign-off groups on route-t2's database
=================================================================

The groups that run ``signoff-t2`` left out, on the same routed database (``-D variant=back2``, RTL of ``72ba996``,
which equals the frozen RTL), each with its own ``--out`` and ``-j 4``: logic with gate-level simulation
(``gatesim,size,equiv,rtl,structure,crossings``), ``power,ir`` and ``drc,lvs``. Together with ``signoff-t2`` every
check of a whole run has now been run once on this database, but not in one run. The database predates the fixes
of commit ``fd1d089``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - pass: 24 of 24 runs of the bench on the synthesized and the final netlist
   * - size
     - pass: 48,751 logic cells (the limit's note: of 100,000 planned; see signoff/pending)
   * - equiv
     - pass: 8,969 registers, 72 outputs and 1,724 macro inputs proved equal to the synthesized netlist
   * - crossings
     - pass: 8 of 8 items (both reset schemes, synchronizers, qualified FIFO and held data)
   * - structure
     - fail: ``16 nets with drivers that can fight ... scan_out[0], scan_out[10], ...``
   * - rtl
     - fail: ``1215 of 8655 registers' next states differ from the RTL: u_out.slot_direct[1][0], ...``;
       ``350 registers of the RTL have no partner: u_xbar.pointer[4][6], ...``
   * - power
     - pass: 110.6 mW at TT on ``test=workload``, 89.9 mW of it in the macros
   * - ir
     - fail: ``drop/VDD: 8.8289 % (at most 3), 61.8 mV at g_bank[6]...``, ``drop/VSS: 10.989 % (at most 3), 76.9 mV
       at g_bank[3]...``
   * - drc
     - pass, on 65 of the die's 325 windows: ``45742 markers lie in 16 rules that stock blocks break too, and are not
       judged``; 1,251 s
   * - lvs
     - pass: 7 of 7 items (the kit has no LVS deck: wires and vias traced to the cells' pins)

Diagnosis and fixes (commit ``fd1d089``):

- structure: in this database each ``scan_out`` net still had the RTL's tie cell beside the port buffer. The scan
  stitch fix of ``place-t2b`` removes it; the placed database of ``place-t2b`` has one driver on each.
- rtl: Yosys's ``opt_mem_widen`` packed the small register arrays four words to one before mapping them to flops,
  and the flops took the packed word's name (``mem.json`` of the synthesis: ``u_xbar.pending`` 2 words of 32 bits for
  the RTL's 8 of 8). Sign-off pairs registers by name, so ``u_xbar.pending[1][0]`` (the RTL's ``pending[4][0]``) was
  paired with the RTL's ``pending[1][0]``, and every register that reads such an array could not be proved.
  ``flow/synth_memories.tcl`` now maps each array to flops word by word right after the RTL is read. Run ``rtlchk``
  shows the result.
- power and ir: 61.9 mW of the macros' 89.9 mW came from the platform's stand-in Liberty (1.345 pJ a clock edge),
  on top of the 3.0 and 2.0 mW that the limits add for each macro as the specification states. Sign-off now reads a
  copy of the SRAM Liberty without its power groups (``scripts/macro_liberty.py``), so the macros draw the
  specification's power. The grid was also too weak for that power: see ``ir-grid``.

rtlchk: sign-off's rtl check on the new synthesis
-------------------------------------------------

``signoff run --only rtl,equiv,structure`` on the synthesized netlist of commit ``fd1d089`` (the flow's
``1_synth.odb`` standing as the final database, before scan), 352 s for rtl::

    PASS  rtl          7 of 7 items passed, 352 s
            note: not a full proof: 149 of 28734 compare points rest on 20000 random cycles
            (u_solver.lanes[0].lane_unit.s2_base[0], ...)

structure failed there only because scan is not yet in that netlist (unread ``scan_in``, constant ``scan_out``).
