ci-r8: CI after run signoff-csr-r1
==================================

``.ci/run`` on a fresh clone of ``313f27d`` with an empty HOME, with no other job on the machine. The steps are those
of run ``release-1.3``'s CI; no file that CI reads changed since then, only the documents and run records.

::

    step             result  seconds
    views            passed  1
    function         passed  201
    coverage         passed  48
    place-gp         passed  553
    legalize         passed  2
    early            passed  69
    floorplan        passed  7
    grade-sdc        passed  0
    grade-place-gp   passed  537
    grade-legalize   passed  4
    grade-early      passed  62
    grade-floorplan  passed  10
    grade-csr-bench  passed  43
    csr-saturation   passed  333
    csr-reset-x      passed  6
    check: 15 passed, 0 failed in 958 s; logs in build/check

``.ci/run`` exited 0 after 958 s (16 min).
