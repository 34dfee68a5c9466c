release-1.0: release run on the build of closure-r1
===================================================

``signoff run signoff/brm_slice.toml --release --out build/signoff/release -j 14`` at commit ``d087328`` on the build
of ``closure-r1``, after that run's ``make signoff`` had ended with exit status 0, ``doc/link_skew.rst`` and
``runs/signoff.csv`` had been committed from it, and ``make check-views`` had passed on its views. The release bars
apply, an open item would fail, and the faults marked for a release are planted.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The two checks that the ordinary run of ``closure-r1`` left not applicable now pass:

- ``faults``: the fault ``dropped_link_arc`` takes the timing arc of ``blk_d2[5]`` out of the slow Liberty model in a
  copy of the project and its build, and ``make check-views`` then fails with ``blk_d2[5] has no core_clk arc``.
- ``record``: the main figures of the run lie within 2% of ``runs/signoff.csv``, which ``closure-r1`` recorded.

Every other figure equals that of ``closure-r1`` (setup +4.2 ps, hold +1.5 ps, 48.6 mW, IR 1.72%, 58,187 placed
cells, 56.6%, DRC 0, mutants 29 of 30). The views of release 1.0 are those in ``build/views`` of that build, written
by ``make views`` within ``make signoff``.

Not part of this run: the own checks, which ``make signoff`` of ``closure-r1`` ran on the same database, and
``make mutant-proofs`` (run ``proofs-r1``).
