equiv-r2: the ECO's equiv item tried once more
==============================================

The pending item ``brm_slice_rounding:equiv:registers`` is a fault of the command, so it was tried again with the
installed ``signoff`` (still 1.6d) on the build of run ``release-1.1`` (the clone at ``f4bf8bd``), with that clone's
configuration and nothing built again:

::

    signoff run signoff/brm_slice_rounding.toml --only equiv --out build/signoff/equiv_retry -j 2
    OPEN  equiv        5 of 6 items passed, 680 s
            error registers: 209 of 8978 registers' next states are undecided: u_solver.lanes[0].lane_unit.s2_base[0], ...

The result is ``release-1.1``'s: the same 209 registers of the solver's multiplier stages are undecided, and none
differs. The item stays open with its reason.

Speed grade 1232 is synthesized from the same patched RTL and mapped afresh in its own flow, so its ``equiv``
compares its final netlist with its own synthesis and does not meet this item.
