ci-r5: CI on the commit of the release records
==============================================

``.ci/run`` on a clean clone of commit ``e55c792`` with an empty ``HOME`` (``env -i``) and ``../shared`` beside it,
on an idle machine, after the release runs of ``release-1.1`` had ended. The commits after it change only the README
and the integration notes.

::

    step       result  seconds
    views      passed  0
    function   passed  267
    coverage   passed  59
    place-gp   passed  905
    legalize   passed  4
    early      passed  88
    floorplan  passed  7
    eco-bench  passed  46
    check: 8 passed, 0 failed in 1043 s; logs in build/check

The total was 17 min 23 s.
