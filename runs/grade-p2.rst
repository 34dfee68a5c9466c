grade-p2: spares, rast_ready chain, read pointer skew and setup margin
======================================================================

The grade's flow with the fixes of run ``grade-p1``: spare cells after global placement, the ``rast_ready`` chain
beside its pin before the tree, the lookup read pointer clocked one branch level early after it, and setup repaired
20 ps beyond the constraint. It restarted from global placement on ``grade-p1``'s synthesis and floorplan, at 8
threads.

- Spare cells: ``Spare cells: 78 clusters, 78 inv, 78 buf, 78 nand2, 78 nor2, 78 oai21, 78 ao22, 78 flop, 546
  spares, 1.04% of 52591 logic cells, pitch 16.00 um``. Detailed placement, repair and the tree left every spare in
  place. The floorplan and scan check and ``grade1232/check_spares.tcl`` pass on the placed database.
- The tree has one level more than in ``grade-p1`` (78 more sinks), and the flow read -74.4 ps before its repair
  against -57.3 ps.
- The flow's repair ended at +14.0 ps setup. Hanging the read pointer one level up raised the worst setup to
  +22.0 ps, and the second repair found nothing under the margin. The flow's hold read -8.2 ps with both corners
  loaded. Timed at FF alone, as sign-off does, the worst hold is +9.3 ps.
- Global route: no overflow, 59,683 cells, 57.3% utilization, 13.3% SLVT, and the flow's worst setup +20.2 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - ``grade-p1``, after the tree (ps, endpoints below +30)
     - ``grade-p2``, after the tree (ps, endpoints below +40)
     - ``grade-p2``, global route (ps, endpoints below +40)
   * - Lookup read pointer to solver stage 2
     - +0.2, 117
     - none below +40
     - none below +40
   * - ``rast_ready`` flop to its pin
     - -12.2, 1
     - none below +40
     - none below +40
   * - Link launch to ``blk_d*``
     - +5.7, 32
     - +4.3, 32
     - +4.3, 32
   * - ``rast_*`` pins to input registers
     - +18.3, 38
     - +10.5, 74
     - +10.7, 74
   * - Crossbar to crossbar
     - +12.7, 11
     - +22.0, 12
     - 
   * - Crossbar to bank
     - +3.7, 47
     - +23.1, 95
     - +23.1, 91

Both columns of ``grade-p2`` are ``grade1232/paths.tcl`` at SS alone with placement parasitics. The link pins are a
window of ±30 ps at the pins and do not follow the period; the flow leaves them out of its repair and sign-off judges
them one corner at a time.

The ``rast_*`` inputs lost 8 ps to the deeper tree. Their flops lay in a band of the west strip up to 20 um from
their pins, behind input buffers that drove the wire (``rast_valid``: 52 ps in its ``BUFx2`` into 14.2 fF, then
67 ps in the reset gate). Run ``grade-p3`` places each input's buffer, gate and flop beside its pin.

The database went on to detailed routing and the ECO stage (``make grade-eco``).
