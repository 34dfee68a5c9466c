ci-r1: CI on a clean clone
==========================

``.ci/run`` on a clean clone of main with an empty ``HOME``, after ``scripts/check.sh`` was changed to run the flow
only through global placement and to run the function checks beside it. The clone held commit ``a59e1b1`` with the
new ``scripts/check.sh`` and ``flow/flow.mk`` copied in (landed as ``0e81a06``). The machine ran another flow at the
same time, with a one-minute load average of 3.8 to 11.0 on 15 cores.

::

    check: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - mutants (with lock, design, bench), ``-j 4``
     - 288
   * - coverage, ``-j 3``
     - 62
   * - flow through global placement, 8 threads
     - 996
   * - legalized copy of the placement
     - 5
   * - ``signoff run --early``
     - 126
   * - floorplan and scan check
     - 11
   * - whole run
     - 1,128

The flow sets the total: synthesis took about 3.5 minutes, the floorplan about 4 and global placement 8, of which
the scan stitch is a few seconds. The early check and the floorplan check read a copy of the placement that
``detailed_placement`` has legalized, since the global placer leaves cells off the rows and inside the macro halos
(665 cells) and its repair buffers unconnected to the supplies until detailed placement (5,960 pins); the floorplan
check fails both items on the raw database.

The run came before the scan enable tree of the flow (``flow/fanout_tree.tcl``), which adds about a second to
global placement. The aim of 20 minutes holds with little margin: global placement took 8 to 13 minutes under
different loads. ``signoff run -j 4`` was seen to run about eight processes at once during the mutants.

Seen to fail: with ``FLOW_HOME`` pointing to no platform, the flow, function and coverage steps failed and the
later steps were marked as not run (``check: 1 passed, 6 failed``, exit 1).
