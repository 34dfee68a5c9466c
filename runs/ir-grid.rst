ir-grid: static drop of the power grid at the specification's macro power
=========================================================================

Run ``signoff-t2-rest`` failed ir at 8.8% (VDD) and 11.0% (VSS), with the macros at 89.9 mW. To judge the grid
alone, OpenROAD's ``analyze_power_grid`` was run with sign-off's own script from that run (``ir/VDD.tcl``,
``ir/VSS.tcl``: the kit's sheet and via resistances, sign-off's power per instance, the feed points), changed only
in the macros' power, set to the specification's 3.0 mW per 256x128 and 2.0 mW per 128x64 macro, and in the
database. The grid variants were built on route-t2's routed database by ``pdngen -ripup`` and ``pdngen`` with the
changed ``flow/pdn.tcl``, and their feed points by ``scripts/bump_sources.tcl``. These are trials outside sign-off,
on the logic power of route-t2; the figure that counts is the ir check of the final run.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed points (VDD, VSS)
     - VDD drop
     - VSS drop
   * - M7 0.544 um at 10.8 um; M8, M9 1.6 um at 10.8 um (route-t2)
     - 12, 10
     - 22.0 mV, 3.14%
     - 26.9 mV, 3.85%
   * - M7 at 5.4 um; M8, M9 2.0 um at 6.0 um
     - 26, 20
     - 9.5 mV, 1.35%
     - 11.4 mV, 1.63%
   * - M7 at 5.4 um; M8, M9 1.8 um at 6.0 um (committed)
     - 26, 20
     - 9.8 mV, 1.39%
     - 12.0 mV, 1.72%

Reading of the first grid's current file (loss I^2 R by layer, vias taken as one cut): 44% of the VDD loss was in
M9 and 12% in M8, 12% in the M8 to M9 vias, since M7 to M9 have about 0.4 ohm a square and each bump fed one or two
1.6 um straps. The worst pins in every variant are the leaf clock buffers of the bank macros' write clocks.

Decision: the committed grid (commit ``fd1d089``). M8 and M9 carry no signal, and the deck allows straps up to
2.0 um with 1.0 um between wide straps, so 1.8 um at 6.0 um leaves 1.2 um between the rails. M7 carries 2% of the
signal wire (route-t2), so its straps could double. Run ``pdnchk`` (sign-off's drc on the new grid, signal wires
removed) checks the rules of the new straps and vias.

pdnchk: sign-off's drc on the new grid
--------------------------------------

The grid of commit ``fd1d089`` on route-t2's database, with every signal wire removed so that only the grid and
the cells are judged, streamed to GDS by the flow's ``do-gds`` and checked by ``signoff run --only drc``::

    PASS  drc          3 of 3 items passed, 658 s
            note: the deck ran on 65 of the die's 325 windows; --seed draws others
            note: 79614 markers lie in 8 rules that stock blocks break too, and are not judged

The wider M8 and M9 straps and the denser M7 straps with their via arrays add no rule beyond a stock block's on the
windows drawn.
