ci-r3: CI with the rounding ECO's bench
=======================================

``.ci/run`` on a clean clone of commit ``93e5db6`` with an empty ``HOME`` (``env -i``), while the ECO's detailed route
ran on 14 threads beside it. The new step ``eco-bench`` applies the patch to a copy and runs the ECO configuration's
lock, design and bench checks on it.

::

    step       result  seconds
    views      passed  1
    function   passed  299
    coverage   passed  64
    place-gp   passed  1233
    legalize   passed  6
    early      passed  160
    floorplan  passed  13
    eco-bench  passed  80
    check: 8 passed, 0 failed in 1480 s; logs in build/check

The total was 24 min 39 s. Global placement took 1,233 s against 879 s on the idle machine of run ``ci-r2``, since
it shared the cores with the router, and the ECO's bench adds 80 s after the parallel steps. On an idle machine the
check would take about 17 and a half minutes (``ci-r2`` plus the new step). The clone had no ``../shared``, so the
lock check printed ``N/A``.
