route-t2: clock tree, global and detailed route
===============================================

The placement of ``place-t2`` (RTL of ``72ba996``, ``NEIGHBOR_TAPS`` 2) taken on through the clock tree and global
routing in a flow variant of its own, on 8 threads, with ``flow/cts.tcl`` and ``flow/cts_post.tcl``. Detailed
routing converged to no marker in its fifth iteration, and the flow's fill and final report followed.

.. image:: route-t2.png

Clock tree
----------

- Clock wires are estimated as M5 (19 ohm/um) in place of the platform's 51 ohm/um.
- The 20 macro clock pins leave ``core_clk`` before the tree is built and are hung on the register tree after it,
  each on a copy of the nearest leaf buffer. A bank's copy is driven from that leaf's input net, and a lookup macro's
  from two branch levels higher, which clocks it earlier. The SRAMs are therefore clocked with the registers and not
  on a tree of their own.
- Each link group's nine launch chains (flop, inverter, output buffer) stand beside their pins, and each group has a
  leaf of its own, all four from one branch.
- The step's own repair is skipped. ``cts_post.tcl`` sets ``::clock_tree_built``, reads ``constraints/func.sdc`` again,
  so that the port budgets follow the built tree, and repairs setup and hold with 10 ps of hold margin.

The repair after the tree found 9 setup endpoints and 2,372 hold endpoints, and inserted 1 buffer and 3,915 hold
buffers in 165 seconds::

    [INFO RSZ-0046] Found 2372 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3915 hold buffers.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Overflow
     - 0 on every layer (M2 33%, M3 30%, M4 18%, M5 9%, M6 13%, M7 2%)
   * - Wire length
     - 492,588 um, 57,904 nets
   * - Setup, slow corner, global-route parasitics
     - WNS 0, worst slack +1.1 ps
   * - Hold, fast corner
     - 0 violations, worst slack +10.0 ps
   * - Detailed route
     - markers 14,116, 2,695, 136, then 0 after the fifth iteration; 637,015 vias; antenna check 0 net and 0 pin
       violations; 1 h 42 min on 8 threads, 23.3 GB peak

The clock tree's figures (insertion, skew, link group spread) were not yet measured with ``scripts/clock_tree.tcl``
and ``scripts/link_skew.tcl``, which read sign-off's extracted parasitics of a routed database. The stock report
of the global-route stage gives a core_clk latency of 342 ps at the reset synchronizer's flop and 165 ps at a solver
clock gate at the slow corner. This run also predates two fixes in the placement (``scan_en`` given the whole period,
and no tie cell left on ``scan_out`` nets, see ``place-t2b``), so the next routing run starts from ``place-t2b``.

Final report
------------

The flow's final report reads the extracted parasitics again for each corner (``flow/final_post.tcl``). These are the
flow's own figures, not sign-off's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - slow
     - +7.59 ps, 0
     - +22.54 ps, 0
   * - fast
     - +177.08 ps, 0
     - +0.09 ps, 0

Design area after fill is 16,225 um2 (56% of the core, macros included).

