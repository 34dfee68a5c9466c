ci-r7: CI at the grade's first routed database
==============================================

``.ci/run`` on a fresh clone of ``d4b620b`` with an empty HOME, beside the grade's ``signoff run`` (8 jobs) and its
views. The steps are those of run ``ci-r6``; since then ``grade1232/check_spares.tcl`` takes its item lines from
``scripts/check_items.tcl``, and the make rules of ``make signoff`` changed.

::

    step             result  seconds
    views            passed  0
    function         passed  321
    coverage         passed  74
    place-gp         passed  1194
    legalize         passed  6
    early            passed  135
    floorplan        passed  18
    eco-bench        passed  59
    grade-sdc        passed  1
    grade-place-gp   passed  1164
    grade-legalize   passed  6
    grade-early      passed  144
    grade-floorplan  passed  16
    grade-bench      passed  76
    check: 14 passed, 0 failed in 1412 s; logs in build/check

The wall time was 23 min 33 s with the sign-off run beside it; CI alone with the grade's steps was not timed.
