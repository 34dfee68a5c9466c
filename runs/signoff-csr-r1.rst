signoff-csr-r1: one make signoff of releases 1.3 and 1.4 from a fresh clone
===========================================================================

A fresh clone of ``08e88fb`` with an empty build folder (a link to a new folder under ``/var/cache``) and the lock
copied in. ``make signoff SIGNOFF_ARGS=--record`` ran as one command at the thread counts that the flows pin (14 for
release 1.0's flow and release 1.3's ECO, 12 for the grade's flow and release 1.4's ECO). It started at 15:28:36 and
ended at 19:08:20 with exit status 0: 3 h 39 min 44 s of wall time, and 29.5 GB of peak memory in one step (release
1.3's ECO route). The machine ran the two ``equiv`` trials of run ``equiv-r3`` during the first 12 minutes, and
nothing else.

The steps, by the time each result was written:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Result
   * - release 1.0's and the grade's flows to global route, side by side
     - 15:55
     -
   * - release 1.0's detailed route, fill, final report and GDS
     - 16:28
     - detailed route 28 min 8 s, 27.3 GB, 0 violations
   * - the grade's detailed route and final report, beside release 1.0's ECO stage
     - 16:35 (ECO stage)
     - grade's detailed route 30 min 12 s, 27.6 GB, 0 violations
   * - release 1.3: mended copy, synthesis, cones and patch, ``eco/rounding.tcl`` with its route, ``eco/timing.tcl``,
       views
     - 17:21 (route), 17:30 (views)
     - route 9 min 45 s at 14 threads, peak 28.8 GB, 0 violations at the first try
   * - the grade's ECO stage
     - 17:37
     -
   * - release 1.4: the same on the grade's database
     - 18:03 (route), 18:17 (views)
     - route 15 min 30 s at 12 threads, peak 28.2 GB, 0 violations at the first try
   * - ``signoff run`` of release 1.3 with ``--record``, its own checks
     - 18:36, 18:43
     - ``SIGNOFF OPEN brm_slice_csr (not signed off): 28 passed; open: equiv``; every own check passes
   * - ``signoff run`` of release 1.4 with ``--record``, its own checks
     - 19:01, 19:08
     - ``SIGNOFF OPEN brm_slice_1232_csr (not signed off): 28 passed; open: equiv``; every own check passes

Release 1.4's ``goals`` passed 18 of 18 items with the targets of ``420891d``, among them ``cells_added`` 193 (at
most 196), ``cells_removed`` 377 (at most 519), ``cells_moved`` 0 and ``nets_rerouted`` 1,391 (at most 2,414).
``equiv`` is the only open item of either configuration: the same 209 registers of the solver's multiplier stages
are undecided as in runs ``release-1.3`` and ``equiv-r3`` (``signoff/pending``).

Against run ``release-1.3``
---------------------------

Run ``release-1.3`` made these steps one by one on another build, with the failed attempts that it records. Of the
101 figures in each configuration's ``report.json``, all but ``rtl_simulation_s`` (the seconds of the RTL
simulation) are equal to that run's, and ``signoff run --record`` left ``runs/signoff.csv`` unchanged. Of the 11 files
of each release's views, the Liberty, LEF, netlist and SDC files are equal byte for byte; the two SPEF files differ
only in their ``*DATE`` line, and the GDS files only in the time stamps of their library and cell header records
(``BGNLIB``, ``BGNSTR``), record by record; KLayout's layout comparison (``LayoutDiff``) finds their layouts
identical (221 and 223 cells). After the run, ``make csr-check-views`` and ``make
grade-csr-check-views`` passed on the new views. The figures in the README and the integration notes stand as
written.

Own checks (``release-1.3``'s figures again):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
   * - utilization, SLVT
     - 56.8%, 12.1% of cells
     - 57.2%, 13.5% of cells
   * - ``core_clk`` insertion and skew at SS / FF / TT (ps)
     - 307.3 and 43.3 / 186.1 and 27.4 / 228.9 and 32.0
     - 293.9 and 76.4 / 190.2 and 56.4 / 226.5 and 62.7
   * - link skew
     - passes at SS and FF
     - passes at SS and FF, every wire within -6.1 to +8.7 ps at SS, group clocks within 5.2 ps
   * - scan shift, reset runs, IR
     - 16 chains, 0 errors (227 s); both reset runs pass; worst rail 1.72%
     - 16 chains, 0 errors (240 s); both reset runs pass; worst rail 1.92%

Not run: the release runs (``--release``) of both configurations, which cannot pass while the ``equiv`` item stands.
