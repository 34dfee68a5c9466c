proofs-r1: the two surviving mutants
====================================

``make mutant-proofs`` at the RTL of ``af1be63`` with the bench of this commit, on 2 cores for sby, 13.5 minutes in
all, exit status 0.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``make clear-all-proof``
     - ``tests/cases/clear_all_trailer_kind.patch`` (mutant 92 of ``signoff-r1``)
     - PDR passes without a bound (2 to 5 minutes), ``bmc3`` passes 32 steps
   * - ``make clear-all-proof CLEAR_ALL_PATCH=tests/cases/clear_all_padding_kind.patch``
     - a mutant that changes behaviour, as the bad input
     - ``bmc3`` finds a trace at step 31 (a cut shot whose trailer clears only in the original), PDR times out at 30
       minutes, exit status 2
   * - ``make bank-order``
     - the RTL
     - all 12 bench runs pass with the bank write order check
   * - ``RTL_DIR=... bash scripts/bank_order.sh``
     - a copy of the RTL with mutant 19 made by hand (bit 1 of bank 2's round-robin pointer inverted)
     - fails in ``test=conflict`` and ``test=stress``: ``beat 100, bank 2: rows written 75 76 77 74, round-robin
       order 74 75 76 77``

With the bank probes bound in sign-off's own bench, the mutants were caught 30 of 30, but sign-off's design check
failed (``bench/inside: ... bind fakeregfile_128x64``), so the probes stay out of that bench and sign-off still
counts mutant 19 as a survivor. ``signoff run --only lock,design,bench,mutants`` on this bench gave 29 of 30 and 19
of 20, with the same verdict for every mutant as ``signoff-r1``.
