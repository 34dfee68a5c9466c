eco-r1: slew repair on the routed database
==========================================

The ECO stage (``flow/eco.tcl``, ``make eco``) starts from a copy of ``full-r1``'s final database in a flow variant
of its own, reads the parasitics that it extracts at both corners, and repairs there. Three ways were tried on the
76 ``SE`` pins of ``full-r1``'s electrical failure, all on 8 threads.

.. list-table::
   :header-rows: 1

   * - Try
     - What it did
     - Result
   * - Buffering, incremental global route
     - ``repair_design -slew_margin 20`` inserted 7 buffers in 7 nets (0 pins over the limit afterwards on the
       estimates), 53 nets lost their wires, ``global_route -start_incremental`` and ``-end_incremental``, then
       ``detailed_route``
     - stopped: the detailed route read 609,954 guides, assigned tracks to every net and reported ``Completing 30%
       with 772689 violations`` in its first pass, against 22,039 for the whole first pass of ``full-r1``
   * - Buffering, full global route first
     - the same, with ``pin_access`` and a full ``global_route`` ahead of the repair (609,848 guides)
     - stopped: detailed routing again began a track assignment of every net, that is a detailed route of the whole
       block (73 minutes on 14 threads in ``full-r1``), which did not fit the time left
   * - Threshold swap (committed)
     - the two drivers of the failing net (``BUFx10`` and the ``BUFx2`` ahead of it) to their SLVT flavour, whose
       footprint and pins are the same, so every wire stays
     - ``eco: 76 pins over their slew limit before the swap``, ``75 pins ... after swapping 2 cells``

The slew on that net comes from its wire, not from its driver: a ``BUFx10`` drives 101 ``SE`` pins spread over the
``brm_csr`` registers, and the far pins see 0.5 ns with extracted parasitics. The fix is to split the net before
routing, which the flow's repair after global routing did not do at a 20% margin. The next run from placement needs
that net buffered with a fanout limit on the ``scan_en`` tree, or a buffering ECO followed by a whole detailed
route.

The first database of the threshold swap failed sign-off's lvs (``gds/wires: 14 wires, vias or pins of the database
are missing from the GDS: on M2 at 122.556 26.577 um, ...``), since the ECO session extracted parasitics before it
wrote the database, and extraction drops the router's patches. The ECO now reads the SPEF that the final report
wrote for the start database, which stays valid because no wire changes. Its electrical result, from the same run
(75 pins at SS, 69 at TT, 74 at FF, worst 0.513 ns at FF), is that of the committed stage.
