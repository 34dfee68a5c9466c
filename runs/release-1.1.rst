release-1.1: one make signoff from a fresh clone, and the release runs of both configurations
=============================================================================================

A fresh clone of ``8bc0df8`` with an empty build folder (a link to a new folder under ``/var/cache``) and
``../shared`` beside it. ``make signoff`` ran as one command at the thread count that ``flow/flow.mk`` pins (14),
started at 19:08 and ended at 23:56 with exit status 0 (4 h 48 min; the machine also ran the trials of ``equiv-r1``,
``proofs-r2`` and the CI of ``ci-r4`` during the flow). During the clock tree stage the clone was fast-forwarded to
``b171986``, which changes no file that the flow, the ECO or the views read (``eco/eco.mk`` gains the
``eco-mutant-proofs`` target only), and before the release runs to ``f4bf8bd``, which adds ``needs`` to the faults
of both configurations (below).

The steps, by the time each result was written:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Result
   * - release 1.0 flow to GDS (variant ``base``)
     - 21:14
     - detailed route 0 violations
   * - release 1.0 ECO stage (variant ``eco``), views
     - 21:25, 21:41
     -
   * - patched copy, synthesis, ``eco/cones.py registers`` and ``patch``
     -
     - 9 changed registers, 12 new, 781 cells; the same patch as ``rounding-r1``
   * - ``eco/rounding.tcl``, extraction, ``eco/timing.tcl``, report and GDS (variant ``rounding``)
     - 22:37
     - detailed route of the ECO's nets 27 min 9 s at 14 threads, 0 violations; 2 kept nets changed by the router
       and patched; 0 cells swapped for setup or hold; the flow's extracted slack +5.67 ps setup, +3.11 ps hold
   * - release 1.1 views
     - 22:44
     -
   * - ``signoff run signoff/brm_slice.toml`` and the own checks
     - 23:09, 23:20
     - ``SIGNOFF PASS`` (29 passed); every own check passes
   * - ``signoff run signoff/brm_slice_rounding.toml`` and the own checks with the ECO's variables
     - 23:47, 23:56
     - ``SIGNOFF OPEN`` (29 passed, ``equiv`` open); every own check passes

Every figure of both configurations' ``report.json`` equals that of run ``rounding-r1`` but the bench's simulation
time: 96 figures for release 1.0 and the same set for the ECO, compared by script. ``record`` passed in both ordinary
runs, since neither wrote ``runs/signoff.csv``; that makes 29 checks passed where ``rounding-r1``, which wrote it,
counted 28.

::

    SIGNOFF PASS brm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  equiv        5 of 6 items passed, 879 s
            error registers: 209 of 8978 registers' next states are undecided: u_solver.lanes[0].lane_unit.s2_base[0], ...
    SIGNOFF OPEN brm_slice_rounding (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Own checks of the ECO's database (``make own-checks`` with the ECO's variables, as ``make signoff`` gives them):
utilization 56.9% with 12.1% SLVT cells; ``core_clk`` insertion and skew 307.2 and 44.2 ps at SS, 229.5 and 33.3 ps
at TT, 185.9 and 27.6 ps at FF; link skew within limits at SS and FF, group clocks within 2.7 ps; 16 chains shifted
with no error (chains 8, 9 and 10 are 555, 557 and 559 flops long); the four-state reset check on the patched RTL; IR
drop 1.33% on VDD and 1.72% on VSS. Release 1.0's own checks gave the figures of ``closure-r1``.

The skew table and the views
----------------------------

``doc/link_skew.rst`` was written again by ``scripts/link_skew.tcl`` from this build's ``build/link_skew_rounding``
(the figures that ``make link-skew-table`` reads, with ``RUN_NAME=release-1.1`` and ``RUN_COMMIT=b171986``). Its wire
tables equal the old ones. Its group clock table now holds the ECO's arrivals, 2.1 ps later at SS and 1.4 ps later at
FF than before: the table committed with ``rounding-r1`` held release 1.0's arrivals, though its header named the ECO
run.

``make check-views`` then read this build's views against the new table, from the project's root with ``VIEWS_DIR``
set to each views folder:

.. list-table::
   :header-rows: 1

   * - Views
     - Link arcs against the table
     - Hand-off SDC
     - Exit status
   * - ``build/views`` (release 1.0)
     - largest difference +1.26 ps at SS, +0.68 ps at FF (tolerance 2 ps)
     - all four files plain SDC, and each mode's worst slacks as the mode SDC gives them
     - 0
   * - ``build/views_rounding`` (release 1.1)
     - largest difference +1.26 ps at SS, +0.68 ps at FF
     - all four files plain SDC, and each mode's worst slacks as the mode SDC gives them
     - 0

The release runs
----------------

``signoff run signoff/brm_slice.toml --release --out build/signoff/release_base -j 6`` and
``signoff run signoff/brm_slice_rounding.toml --release --out build/signoff/release_rounding -j 6``, side by side at
commit ``f4bf8bd`` on this build, after ``make signoff`` had ended. The release bars apply, an open item fails, and the
faults marked for a release are planted in a copy of the project and its build.

A first release run of release 1.0's configuration, at ``7604eed``, failed on ``faults``: ``dropped_link_arc: the
command fails without the fault``. The copy of the project that the check makes leaves out built files over 1 MB
(``the project is over 3 GB, so its copies lack 116 built files of over 1 MB``), and ``make check-views`` needs the
hand-off netlist and SPEF, which it has read since the stand-alone SDC check came in. ``f4bf8bd`` names those three
files under each fault's ``needs``, and both runs were started again.

Release 1.0's configuration, started at 23:57 and ended at 00:50:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1081 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``faults`` planted ``dropped_link_arc`` in the copy, and ``make check-views`` failed there as the fault says, after it
had passed in the copy without the fault. ``record`` found the run's main figures within 2% of ``runs/signoff.csv``.
Every other check passed as in the ordinary run. Release 1.0 is signed off again on this build.

The ECO's configuration, started at 23:57 and ended at 00:52:

::

    ERROR equiv        5 of 6 items passed, 1464 s
            error registers: 209 of 8978 registers' next states are undecided: u_solver.lanes[0].lane_unit.s2_base[0], ... and 204 more [open: tool: ...]
    PASS  faults       2 of 2 items passed, 1109 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL brm_slice_rounding (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, levels

``faults`` planted ``dropped_link_arc`` in the copy of release 1.1's views, where ``make check-views`` failed with
``blk_d2[5] has no core_clk arc``, and ``handoff_sdc_sources_a_file``, where it failed with ``invalid command name
"source"``; each passed in the copy without its fault. ``record`` found the main figures within 2% of the ECO's rows
of ``runs/signoff.csv``. ``equiv`` left the same 209 registers undecided as the ordinary run, and a release admits no
open item, so the verdict is ``SIGNOFF FAIL``. Release 1.1 is not signed off by the command; its one miss is
``brm_slice_rounding:equiv:registers`` in ``signoff/pending``, with its figure (209 of 8,978 registers undecided,
none differs) and cause (the check's ABC efforts on the solver's multiplier stages, which ABC mapped afresh in the
patched RTL's netlist; run ``equiv-r1``).

Not part of this build
----------------------

- ``make mutant-proofs`` and ``make eco-mutant-proofs`` (runs ``proofs-r1`` and ``proofs-r2``), ``make model``, and
  ``make taps``.
- The ECO's records of ``rounding-r1`` (the patch, its size, the bench that fails on each other RTL, the three routing
  attempts, and the before-and-after table) hold for this build, whose figures equal that run's.
