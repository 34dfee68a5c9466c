equiv-r1: the ECO's equiv item tried again on the build of rounding-r1
=======================================================================

``signoff`` 1.6d, the version that ``rounding-r1`` ran, gives ABC two efforts in its ``equiv`` check, ``-C 1000``
and then ``-C 50000``, each with a 10-minute time-out that ``patience`` multiplies. The pending row of
``rounding-r1`` named only the first effort; it is corrected here. These runs read the build of run
``rounding-r1`` (release 1.0 rebuilt from ``31993d1``, the ECO at ``4b69893``) with the configurations of
``8bc0df8``; nothing was built again.

Release 1.0's configuration
---------------------------

``signoff run signoff/brm_slice.toml --out .../probe/base16 -j 6``, beside the flow of another build:

::

    PASS  equiv        6 of 6 items passed, 714 s
    PASS  drc          3 of 3 items passed, 1947 s
    PASS  mutants      2 of 2 items passed, 2011 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal ``rounding-r1``'s (setup +4.224 ps, hold +1.47 ps, 48.587 mW). ``record`` compared the figures
with ``runs/signoff.csv`` and passed, which makes 29 checks passed; in ``rounding-r1`` the same check wrote that file
(``--record``) and was not applicable.

The ECO's ``equiv``
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Result
   * - ``signoff run signoff/brm_slice_rounding.toml --only equiv``
     - the configuration as committed (``patience`` 1)
     - 209 of 8,978 registers undecided after 704 s; the ``-C 50000`` effort ran out of its 10 minutes
   * - the same with ``patience = 4``, from a scratch configuration that includes the committed one and is not
       committed
     - 40 minutes for each effort
     - 93 of 8,978 registers undecided after 1,962 s; ABC ended the ``-C 50000`` effort after 31 minutes, so the
       conflict limit binds, not the time

The 93 are in lanes 0 to 5 and 7 (``s2_base``, ``s2_excess_primary``, ``s2_excess_redundant``, ``s2_class``) and
``u_solver.s2_flags``. No register was found to differ in either run. The item stays in ``signoff/pending`` as a
fault of the command, with these figures, and the committed configuration keeps ``patience`` at 1: a longer time
leaves the item open and adds half an hour to each sign-off run of the ECO.
