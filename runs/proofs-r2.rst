proofs-r2: the two surviving mutants on release 1.1's patched copy
===============================================================

``make eco-mutant-proofs``: ``scripts/proofs.mk``'s two answers to the surviving mutants, pointed at the patched
copy of ``make eco-src`` (``build/eco/src``, ``build/eco/design.json``). It ran on the working copy of ``8bc0df8``
with the change that the next commit holds (``PROOF_RTL``, ``PROOF_SRC``, ``PROOF_DESIGN`` and ``BANK_DIR`` in
``scripts/proofs.mk``, ``SRC_DIR`` and ``DESIGN_JSON`` in ``scripts/bank_order.sh``, ``@RTL@`` in
``scripts/clear_all.sby``), on 2 cores for sby and 4 for Verilator, while the flow ran beside it: 11 minutes in all,
exit status 0.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``clear-all-proof``
     - the patched ``brm_out`` and ``tests/cases/clear_all_trailer_kind.patch`` applied to a copy of it
     - PDR passes without a bound (3 min 10 s), ``bmc3`` passes 32 steps (2 min 30 s)
   * - ``bank-order``
     - the patched RTL, model and bench
     - all 12 bench runs pass with the bank write order check; ``test=config`` judged 7,169 beats and printed the tie
       counts of the patched bench (direct 1434, 1346, 2876, 2742)

What was read to see that the patched copy was used: the generated ``build/proofs_rounding/clear_all.sby`` names
``build/eco/src/rtl``; the mutant copy differs from the patched ``brm_out`` only in the ``clear_all`` line; the
``test=config`` log holds the rounding lines that only the patched bench prints. The bad inputs of ``proofs-r1``
(the padding-kind mutant, mutant 19 made by hand) were not run again on the patched copy.
