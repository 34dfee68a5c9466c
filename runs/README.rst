Runs
====

One row per run that decided something. Slack is setup at the slow corner with placement parasitics unless the row
says otherwise, and hold at the fast corner with ideal clocks before the tree. Area is standard cells without taps.
The record of each run is the file of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
   * - ``ci-r8``
     - ``313f27d``
     - CI on a fresh clone: 958 s, ``check: 15 passed, 0 failed``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-csr-r1``
     - ``08e88fb``, fresh clone, empty build folder
     - one ``make signoff`` of releases 1.3 and 1.4, 3 h 39 min 44 s, exit 0: both ``SIGNOFF OPEN`` (28 passed,
       ``equiv`` open), every own check and view check passes; every figure equal to ``release-1.3``'s
     - +4.75 / +3.85 (SS, sign-off)
     - 0
     - +3.12 / +2.41 (FF, sign-off)
     - 0 router markers
     - 0 on 65 of 325 windows; lvs pass
     - 58,763 / 59,695 placed
   * - ``equiv-r3``
     - ``08e88fb`` (build of ``release-1.3``)
     - ``equiv`` of releases 1.3 and 1.4 again: 209 of 8,986 registers undecided in each, as before
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release-1.3``
     - ``a662e0b``
     - control block mend: ECOs of releases 1.3 and 1.4 on release 1.0's and the grade's databases, sign-off, own
       checks, views
     - +4.75 / +3.85 (SS, sign-off)
     - 0
     - +3.12 / +2.41 (FF, sign-off)
     - 0 router markers
     - 0 on 65 of 325 windows; lvs pass
     - 58,763 / 59,695 placed
   * - ``synth-taps``
     - ``af1be63``
     - synthesis at ``NEIGHBOR_TAPS`` 2, 3, 4
     - 
     - 
     - 
     - 
     - 
     - 54,220 / 57,623 / 60,874 cells
   * - ``place-t3``
     - ``a901cf6``
     - detailed placement, ``NEIGHBOR_TAPS`` 3
     - -114
     - 
     - -12.6
     - 0 (trial global route)
     - 
     - 62,227, 8,311.7
   * - ``place-t2``
     - ``72ba996``
     - detailed placement, ``NEIGHBOR_TAPS`` 2
     - -69.9 (all), +35.7 (register to register)
     - -1,814
     - -12.8
     - 
     - 
     - 51,868, 7,570.2
   * - ``place-t2b``
     - ``630e0bb``
     - detailed placement, ``NEIGHBOR_TAPS`` 2
     - 0 (worst slack +15.1)
     - 0
     - -12.9
     - 
     - 
     - 51,740, 7,554.1
   * - ``route-t2``
     - ``72ba996`` (placement of ``place-t2``)
     - detailed route and final report (sign-off not yet)
     - +7.6 (slow, extracted, flow's report)
     - 0
     - +0.1 (fast, extracted, flow's report)
     - 0
     - 0 router markers
     - 3,915 hold buffers added
   * - ``signoff-t2``
     - database of ``route-t2``
     - sign-off layout and timing groups
     - -1,214 (``shift``, reset to ``ahb_hreadyout``); ``func`` met
     - 
     - +0.09
     - 
     - 0 router markers (routing check passes)
     - 8,167.8
   * - ``signoff-t2-rest``
     - database of ``route-t2``
     - sign-off function, logic, power, IR, DRC and LVS groups
     - 
     - 
     - 
     - 
     - drc passes (65 of 325 windows); rtl, structure and ir fail
     - 
   * - ``rtlchk``
     - ``fd1d089``
     - synthesis; sign-off rtl and equiv on it
     - 
     - 
     - 
     - 
     - 
     - rtl passes (149 of 28,734 points on random cycles)
   * - ``ir-grid``
     - database of ``route-t2``, grid of ``fd1d089``
     - static IR trials of three grids
     - 
     - 
     - 
     - 
     - 
     - drop 1.39% VDD, 1.72% VSS on the chosen grid
   * - ``full-r1``
     - ``c48c108`` (flow), ``a805081`` (sign-off configuration and bench)
     - clean build to GDS, views and a whole sign-off run
     - +4.9 (SS, sign-off); ``shift`` +554.7
     - 0
     - +9.4 (SS), +9.5 (FF)
     - 0
     - 0 router markers; drc 0
     - 64,727 cells, 8,668.9; 11,238 hold buffers
   * - ``eco-r1``
     - ``f77ee00`` to ``41955f2``
     - ECO on ``full-r1``'s database
     - 
     - 
     - 
     - 
     - 
     - 2 cells swapped to SLVT; slew pins 76 to 75
   * - ``signoff-r1``
     - ``0ce4d76``, database of ``full-r1`` after ``eco-r1``
     - whole sign-off run and own checks: ``SIGNOFF OPEN``
     - +4.9 (SS); ``shift`` +554.7
     - 0
     - +9.4 (SS), +9.5 (FF)
     - 0
     - 0 router markers; drc 0; lvs pass
     - 64,727 cells, 8,668.9; slew open at 69 to 75 pins
   * - ``ci-r1``
     - ``a59e1b1`` with the new ``scripts/check.sh`` (landed as ``0e81a06``)
     - CI on a clean clone: flow through global placement, early and floorplan checks, mutants and coverage beside it,
       18 min 48 s, ``check: 7 passed, 0 failed``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``proofs-r1``
     - RTL of ``af1be63``
     - ``make mutant-proofs``: clear_all mutant proved equal, bank write order check catches the round-robin mutant
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``closure-r2``
     - ``d3117c3`` (reverted)
     - global route; trial of a fanout limit of 32 at placement, not adopted
     - -0.5 (after the tree's repair)
     - -2.0
     - +9.8 (after the tree's repair)
     - 0
     - 
     - 544 more buffers at placement
   * - ``closure-r1``
     - flow ``6ee9bc8``, ECO to sign-off ``66bec46``
     - clean ``make signoff``: ``SIGNOFF PASS`` (28 passed), every own check passes
     - +4.2 (SS, extracted); ``shift`` +552.8
     - 0
     - +10.2 (SS), +1.5 (FF)
     - 0
     - 0 router markers; drc 0; lvs pass
     - 58,187 cells, 8,211.2; 4,332 hold buffers
   * - ``release-1.0``
     - ``d087328``, build of ``closure-r1``
     - ``signoff run --release``: ``SIGNOFF PASS`` (30 passed, faults and record included)
     - +4.2 (SS); ``shift`` +552.8
     - 0
     - +10.2 (SS), +1.5 (FF)
     - 0
     - 0 router markers; drc 0; lvs pass
     - 58,187 cells, 8,211.2
   * - ``ci-r2``
     - ``b429156``
     - CI on a clean clone with an empty ``HOME``: 16 min 12 s, ``check: 7 passed, 0 failed``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``rounding-r1``
     - ``31993d1`` (release 1.0 rebuilt), ``20f181f`` (its sign-off), ``67f64fe`` to ``4b69893`` (ECO)
     - release 1.0: ``SIGNOFF PASS`` (28 passed), own checks pass; rounding ECO: 28 passed, ``equiv`` failed (209
       registers undecided, pending as a fault of the command)
     - ECO +4.75 (SS)
     - 0
     - ECO +10.2 (SS), +3.4 (FF)
     - 0
     - ECO: 0 router markers; drc 0; lvs pass
     - ECO 58,916 cells (+781, -52), 8,292.3
   * - ``ci-r3``
     - ``93e5db6``
     - CI with the ECO's bench, beside the ECO's route: 24 min 39 s, ``check: 8 passed, 0 failed``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``proofs-r2``
     - patched copy of ``8bc0df8``
     - ``make eco-mutant-proofs``: clear_all mutant proved equal and the bank write order check passes on release
       1.1's patched RTL and bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``equiv-r1``
     - build of ``rounding-r1``, configurations of ``8bc0df8``
     - release 1.0: ``SIGNOFF PASS`` (29 passed); the ECO's ``equiv`` alone: 209 registers undecided, 93 with
       ``patience = 4`` (conflict limit reached)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ci-r4``
     - ``b171986``
     - CI beside the release build: 19 min 40 s, ``check: 8 passed, 0 failed``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release-1.1``
     - fresh clone of ``8bc0df8``, ECO at ``b171986``, release runs at ``f4bf8bd``
     - one ``make signoff``: release 1.0 ``SIGNOFF PASS`` (29 passed), ECO ``SIGNOFF OPEN`` (29 passed, ``equiv``
       open); release runs: release 1.0 ``SIGNOFF PASS`` (30 passed), ECO ``SIGNOFF FAIL`` (30 passed, ``equiv``
       failed)
     - ECO +4.75 (SS)
     - 0
     - ECO +10.2 (SS), +3.4 (FF)
     - 0
     - ECO: 0 router markers; drc 0; lvs pass
     - ECO 58,916 cells (+781, -52), 8,292.3
   * - ``ci-r5``
     - ``e55c792``
     - CI on an idle machine: 17 min 23 s, ``check: 8 passed, 0 failed``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``grade-p1``
     - work tree after ``dfa506d`` (grade 1232, release 1.0's settings)
     - global route of speed grade 1232 at 811.688 ps, 8 threads
     - +0.3 (flow, global route); -12.2 (``paths.tcl``, ``rast_ready``)
     - 0
     - -1.1 (flow, after the tree)
     - 0
     - 
     - 59,073, 8,310.2
   * - ``grade-abc1``
     - as ``grade-p1``, ``ABC_AREA = 1``
     - tree step of grade 1232, stopped in hold repair
     - -0.3 (flow, after the tree)
     - 
     - -53.9 (flow, stopped)
     - 
     - 
     - 58,904 at synthesis, 8,082.0 at the floorplan
   * - ``grade-p3``
     - work tree after ``96d8cdb`` (``grade-p2`` with the ``rast_*`` inputs at their pins)
     - global route of grade 1232, variant ``grade1232_p3``; not kept
     - +20.0 (flow, global route); ``rast_*`` inputs +31.7 (``paths.tcl``)
     - 0
     - -7.4 (``paths.tcl`` at FF, 70 ``rast_*`` inputs)
     - 0
     - 
     - 
   * - ``equiv-r2``
     - ``f4bf8bd`` (build of ``release-1.1``)
     - ``equiv`` of the ECO configuration again: 209 of 8,978 registers undecided, as before
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ci-r6``
     - ``dacc36e``
     - CI with the grade's steps, beside a detailed route: 21 min 16 s, ``check: 14 passed, 0 failed``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``grade-p2``
     - work tree of ``96d8cdb`` (spares, ``rast_ready`` chain, read pointer skew, 20 ps margin)
     - global route of grade 1232, 8 threads
     - +20.2 (flow, global route); +4.3 (``paths.tcl``, link window), +10.7 (``rast_*`` inputs)
     - 0
     - +9.3 (``paths.tcl`` at FF)
     - 0
     - 
     - 59,683 at global route, 57.3%
   * - ``ci-r7``
     - ``d4b620b``
     - CI beside the grade's sign-off run: 23 min 33 s, ``check: 14 passed, 0 failed``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``grade-r1``
     - flow ``96d8cdb``, ECO ``d4b620b``
     - detailed route, ECO (55 cells to SL), views; sign-off ``SIGNOFF FAIL`` (27 passed; ``slack``, ``electrical``,
       ``record`` failed), record ``grade-r1-signoff``
     - -26.2 (SS, sign-off, before the ECO); +3.3 (SS, sign-off, after)
     - 0 after the ECO
     - -2.9 (FF, sign-off, ``scan_in[1]``)
     - 0
     - 0 router markers; drc 0; lvs pass
     - 59,683, 8,401.4
   * - ``grade-r2``
     - ``22a6155`` (flow), ``4f9640d`` (make)
     - detailed route at 12 threads (59 min, 0 violations), ECO (146 cells to SL); sign-off of the timing groups only
     - +20.2 (flow, global route); +3.85 (SS, sign-off timing groups, after the ECO)
     - 0
     - +2.88 (FF, sign-off timing groups)
     - 0
     - 0 router markers
     - 66,480 at global route, 57%
   * - ``release-1.2``
     - ``9b38769`` (flow, fresh clone), ``633fa42`` (the grade's sign-off step)
     - ``make signoff-1232`` from an empty build; the grade's ``SIGNOFF PASS`` (29 passed) and release run
       ``SIGNOFF PASS`` (31 passed, at ``20eea90``); release 1.0's release run ``SIGNOFF PASS`` (30 passed); own check ``clock_tree`` of the grade fails
       at SS (81.1 ps of 80)
     - +3.85 (SS, sign-off)
     - 0
     - +2.88 (FF, sign-off, inside ``brm_out``)
     - 0
     - 0 router markers; drc 0; lvs pass
     - 59,879, 8,405.3
   * - ``release-1.2-eco``
     - ``dbd602c`` (the grade's ECO), ``aeba35a`` (views), ``4a4b210`` (release runs), on the build of
       ``release-1.2``
     - the grade's ECO with its spare flop leaves in SL, its sign-off with ``--record`` (``SIGNOFF PASS``, 29 passed)
       and own checks (all pass, skew 76.4 ps at SS); the views of all three releases written again and checked; the
       release runs of the grade (``SIGNOFF PASS``, 31 passed) and of release 1.0 (``SIGNOFF PASS``, 30 passed)
     - +3.85 (SS, sign-off)
     - 0
     - +2.88 (FF, sign-off, inside ``brm_out``)
     - 0
     - 0 router markers; drc 0; lvs pass
     - 59,879, 8,405.3
