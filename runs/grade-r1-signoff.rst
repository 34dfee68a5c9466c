grade-r1-signoff: sign-off and own checks of the grade's first routed database
===============================================================================

``signoff run signoff/brm_slice_1232.toml -D variant=grade1232_eco2 --out build/signoff/brm_slice_1232 -j 8`` on the
database of run ``grade-r1`` (the second ECO), with the configuration of ``d4b620b``:

::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/FF: 26 pins over; worst _57309_/B 0.3445 ns (at most 0.32), _57312_/B 0.3443 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed
            fail hold/func/SS: -0.00225 ns (at least 0), scan_in[13] to g_bank[1].u_bank.occupied[102]$_SDFFE_PP0P_/SI; 2 of 19670 endpoints miss
            fail hold/func/FF: -0.002945 ns (at least 0), scan_in[1] to u_rast_if.s1_tag[4]$_DFFE_PP_/SI; 2 of 19670 endpoints miss
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL brm_slice_1232 (not signed off): 27 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

Setup passes at every corner in both modes (+3.33 ps at SS, +12.62 at TT, +16.91 at FF in ``func``; +440.61 ps at
SS in ``shift``). The ECO's own session had read +15.83 ps at SS on the flow's SPEF, so sign-off's fresh extraction
is 12.5 ps harder there. ``record`` fails because ``runs/signoff.csv`` has no rows of the grade yet; they are written
by a run with ``--record``, which was not used on a database that fails. The mutant draw left 29 of 30 and 19 of 20
caught, with the two survivors of release 1.1 (the round-robin pointer and the ``clear_all`` trailer kind), which
``make eco-mutant-proofs`` answers on the same patched RTL. The first sign-off run, on the first ECO's database, was
stopped once its ``slack`` check had shown the link's output hold miss (run ``grade-r1``).

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Utilization, SLVT
     - 57.3%, 13.4% of 59,683 cells (limit 32%)
   * - ``core_clk`` insertion and skew
     - SS 305.5 and 69.9 ps, TT 232.6 and 55.4 ps, FF 191.9 and 47.2 ps (limits 350 and 80)
   * - Link skew
     - every wire within ±30 ps at SS and FF, group clocks within 5.4 ps at SS and 3.1 ps at FF (``doc/link_skew_1232.rst``)
   * - Scan shift through every chain
     - 16 chains, 8,978 flops, 0 errors on the final netlist (433 s)
   * - Four-state reset at 0.811688 ns
     - pass
   * - IR drop per rail
     - VDD 1.49% (10.5 mV), VSS 1.91% (13.3 mV), at sign-off's feed points

``make grade-check-views`` passed on the grade's views in ``build/views_1232/``: the Liberty models lie within
1.27 ps at SS and 0.62 ps at FF of ``doc/link_skew_1232.rst``, and each hand-off SDC gives the mode SDC's worst setup
and hold at its corner to 0.01 ps. Power is 54.10 mW at TT (30.80 mW of macros), and the ``ir`` check passed at
1.91% (13.3 mV) on the worst rail.

The two misses have causes found in ``grade-r1``: the flow's hold repair reads the ``scan_in`` paths with both
corners loaded and left them a few ps short, and one ``BUFx24`` drives 114 loads of the write masks across both bank
rows. Both need a new placement and route, which did not fit in this run.
