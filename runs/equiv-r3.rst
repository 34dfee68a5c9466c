equiv-r3: the equiv items of releases 1.3 and 1.4 tried again
=============================================================

The pending items ``brm_slice_csr:equiv:registers`` and ``brm_slice_1232_csr:equiv:registers`` are faults of the
command, so both were tried again with the installed ``signoff`` (still 1.6d) on the build of run ``release-1.3``,
fast-forwarded to ``08e88fb`` (no file that the flows, the ECOs or the configurations' equiv item read changed), with
nothing built again. The two runs ran side by side:

::

    signoff run signoff/brm_slice_csr.toml --only equiv --out build/signoff/equiv_r3_csr -j 2
    signoff run signoff/brm_slice_1232_csr.toml --only equiv --out build/signoff/equiv_r3_1232_csr -j 2

Both ended ``SIGNOFF PARTIAL`` with ``equiv`` open after 647 s and 646 s: ports, outputs (72 of 72), clocks and
resets (8,986 of 8,986) and macro inputs (1,724 of 1,724) proved, and

::

    error registers: 209 of 8986 registers' next states are undecided: u_solver.lanes[0].lane_unit.s2_base[0],
    u_solver.lanes[0].lane_unit.s2_base[1], u_solver.lanes[0].lane_unit.s2_base[2], ... and 204 more

The result is that of run ``release-1.3``: the same 209 registers of the solver's multiplier stages are undecided in
each release (each ``equiv/points.txt`` equals that run's file byte for byte). ABC's last effort (``&fraig -x -C 50000; &sat -a -z -C 50000``) left an empty log and wrote no
counterexample, so no register was shown to differ. Both items stay open in ``signoff/pending`` with their reasons.
