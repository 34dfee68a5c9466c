grade-p1: speed grade 1232, first placement
===========================================

Release 1.1's RTL (``make eco-src``) at 811.688 ps, with release 1.0's synthesis settings, floorplan and flow, run
through global placement, the tree and global routing (``make grade-place-gp``, ``grade-cts``, ``grade-grt``) at 8
threads. The grade's own hooks (spare cells, ``grade1232/cts.tcl`` and ``cts_post.tcl``, the setup margin) were not
yet in. The path classes come from ``grade1232/paths.tcl``, one SS session with scan flops, clock gates, the SDC's 5%
derates and 25 ps of setup uncertainty.

Synthesis gives the same netlist as release 1.1's (54,075 cells, 14,760 um2 with macros), since the speed script of
ABC does not follow the clock period. The floorplan is release 1.0's, at 54.2% utilization.

Release 1.0 at the grade's period
---------------------------------

For reference, release 1.0's routed database (run ``release-1.1``'s build, with sign-off's SS parasitics) timed
against the grade's SDC misses by 76.9 ps at 612 endpoints (TNS -13.0 ns).

.. list-table::
   :header-rows: 1

   * - Class (start unit to end unit)
     - Worst (ps)
     - Endpoints
   * - Lookup read pointer to solver stage 2
     - -76.9
     - 183
   * - Crossbar to bank (occupancy clock gate enables)
     - -50.3
     - 304
   * - Crossbar to crossbar (write data, pending)
     - -50.0
     - 100
   * - ``rast_ready`` flop to its pin
     - -10.8
     - 1
   * - ``rast_*`` pins to input registers
     - -9.0
     - 22
   * - Solver stage 2 to 3 (multiplier)
     - -1.3
     - 1

The lookup paths run from ``read_pointer[0]`` through two buffers (fanouts 21 and 47) into the prefetch FIFO's read
mux, then through the excess logic. Their capture flops sit behind the lanes' clock gates, 38 ps earlier than the
pointer flop. The clock gate enables of the banks see their gate's clock 115 ps before the crossbar's launch flops.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Global placement (ps, endpoints below +60)
     - After the tree and the flow's repair (ps, endpoints below +30)
     - Global route (ps, endpoints below +30)
   * - Lookup read pointer to solver stage 2
     - -26.1, 209
     - +0.2, 117
     - +17.5, 36
   * - ``rast_ready`` flop to its pin
     - -1.9, 1
     - -12.2, 1
     - -12.2, 1
   * - Crossbar to bank
     - +11.7, 264
     - +3.7, 47
     - +21.8, 40
   * - Link launch to ``blk_d*``
     - +24.9, 3
     - +5.7, 32
     - +5.7, 32
   * - Crossbar to crossbar
     - +48.7, 7
     - +12.7, 11
     - 
   * - ``rast_*`` pins to input registers
     - +59.9, 1
     - +18.3, 38
     - +18.6, 32

The last two columns are timed on the repaired databases with placement parasitics. The flow's own report, with both
corners loaded, reads +0.21 ps setup and -1.13 ps hold after the tree (from -57.3 ps before its repair) and
+0.31 ps setup after global routing, with no overflow and 59,073 cells. Its report misses ``rast_ready``, because
the port budget's mean clock arrival comes out differently with two corners in one session. Sign-off times one corner
at a time, as ``paths.tcl`` does.

All 117 endpoints of the lookup class within 30 ps after the tree start at ``read_pointer[1]`` (101) or
``read_pointer[0]`` (16), while every path into the three pointer flops has 243 to 256 ps to spare.

ABC's area script (run ``grade-abc1``)
--------------------------------------

``ABC_AREA = 1`` maps for delay with the period as target. It gave 58,904 cells (+9%, 8,082 um2 of cells, 55.5%
at the floorplan) and the better global placement (+4.4 ps, 247 endpoints below +60). After the tree, before repair,
it read -86.1 ps against -57.3, and its setup repair ended at -0.3 ps against +0.2. Its hold repair on the
``rast_*`` input registers had not passed -53.9 ps after 3,070 buffers (the default script ended at -1.1 ps), and the
run was stopped there. The default script stays.

Fixes for the next run
----------------------

- ``rast_ready``: the flop's output also feeds the input logic, and the placed chain (flop, ``INVx1`` with three
  loads, output buffer away from the pin) took 203 ps of the 206.7 ps. ``grade1232/cts.tcl`` gives it the link's
  treatment before the tree: the other loads move behind buffers of their own, the inverter becomes ``INVx3``, and
  the chain stands beside the pin.
- Lookup read pointer: the three pointer flops get a leaf of their own one branch level up the tree
  (``grade1232/cts_post.tcl``), which moves their launch about one buffer delay earlier, and timing is repaired again.
- Setup is repaired 20 ps beyond the constraint, the loss of release 1.0 between the flow's estimate after the tree
  (+22.3 ps) and sign-off (+4.2 ps at SS in run ``release-1.1``).
- The spare cells join after global placement (``grade1232/spares.tcl``).
