ci-r6: CI with the speed grade's steps
======================================

``.ci/run`` on a fresh clone of ``dacc36e`` with an empty HOME, while the grade's detailed route ran beside it on 8
threads. CI now also runs the grade's SDC check, its lock, design and bench checks, and its flow through global
placement (4 threads) with ``signoff run --early`` and the floorplan, scan and spare cell checks on a legalized copy,
side by side with release 1.0's.

::

    step             result  seconds
    views            passed  1
    function         passed  303
    coverage         passed  80
    place-gp         passed  1091
    legalize         passed  4
    early            passed  117
    floorplan        passed  11
    eco-bench        passed  50
    grade-sdc        passed  0
    grade-place-gp   passed  1056
    grade-legalize   passed  5
    grade-early      passed  125
    grade-floorplan  passed  17
    grade-bench      passed  63
    check: 14 passed, 0 failed in 1276 s; logs in build/check

The grade's bench gave 514 cycles a shot and 13 of latency at 0.811688 ns. Its spare cell check read
``546 spares in 78 clusters, 1.04% of 52591 logic cells`` on the legalized global placement. The wall time with the
route beside it was 21 min 16 s; CI alone on an idle machine was not timed with these steps.
