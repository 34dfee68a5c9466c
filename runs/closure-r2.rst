closure-r2: fanout limit at placement (trial, not adopted)
==========================================================

A trial beside ``closure-r1`` on a clean clone of ``d3117c3``, stopped after global routing. It added a flow-only
``set_max_fanout 32`` ahead of the repair at placement (``PRE_RESIZE_TCL``), because on the database of ``full-r1``
strong buffers driving 40 to 105 pins read about twice their placement-estimated slew once sign-off had extracted
them (``net5791``, a ``BUFx10`` to 72 pins: 139 ps estimated, 278 ps extracted; ``net8006``: 120 and 273 ps), while
weak drivers read within 20% of the estimate.

::

    [INFO RSZ-0035] Found 346 fanout violations.
    [INFO RSZ-0038] Inserted 544 buffers in 354 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure-r1``
     - ``closure-r2``
   * - Setup worst slack after the tree, before repair
     - +22.3 ps
     - -237.9 ps
   * - Setup worst slack after the tree's repair
     - +22.3 ps
     - -0.48 ps
   * - Hold buffers at the tree
     - 4,121
     - 4,142
   * - High-fanout nets listed at global route (16 loads or more)
     - 1,687
     - 1,824
   * - Worst slew of those at global route
     - 78% of 320 ps (``BUFx6f`` to 105 pins)
     - 80% of 320 ps (``BUFx2`` to 32 pins)

The split put an extra buffer level into select nets on critical paths and replaced strong drivers of wide nets by
``BUFx2`` drivers of 32 pins, so it gained nothing at global route and cost setup. The change was reverted before
the detailed route, and the flow's own final report of ``closure-r1`` then showed the largest slew at 289 ps, below
the limit without it.
