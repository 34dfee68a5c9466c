ci-r2: CI on a clean clone of the release
=========================================

``.ci/run`` on a clean clone of commit ``b429156`` with an empty ``HOME`` (``env -i``), on an otherwise idle
machine, with the ``scan_en`` tree and the bench of release 1.0.

::

    step       result  seconds
    views      passed  0
    function   passed  290
    coverage   passed  67
    place-gp   passed  879
    legalize   passed  4
    early      passed  89
    floorplan  passed  8
    check: 7 passed, 0 failed in 972 s; logs in build/check

The flow through global placement sets the total of 16 min 12 s. The floorplan check read 54.5% utilization and
8,966 registers in 16 chains on the legalized placement.
