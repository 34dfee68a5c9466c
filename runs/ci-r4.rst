ci-r4: CI after the mutant proofs of the patched copy
=====================================================

``.ci/run`` on a clean clone of commit ``b171986`` with an empty ``HOME`` (``env -i``), while the release build of
run ``release-1.1`` ran its release 1.0 ECO stage and the patched RTL's synthesis beside it. The clone had
``../shared`` beside it, so the lock check compared the locked files and passed (2 of 2).

::

    step       result  seconds
    views      passed  1
    function   passed  300
    coverage   passed  80
    place-gp   passed  1009
    legalize   passed  4
    early      passed  102
    floorplan  passed  8
    eco-bench  passed  64
    check: 8 passed, 0 failed in 1180 s; logs in build/check

The total was 19 min 40 s.
