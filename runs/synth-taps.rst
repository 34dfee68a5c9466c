synth-taps: size against NEIGHBOR_TAPS
=====================================

The requirements plan about 50,000 instances and accept 2 to 4 solver taps, planned 3. We synthesized the whole
block at each value with the flow's synthesis (``make synth FLOW_VARIANT=tapsN VERILOG_TOP_PARAMS="NEIGHBOR_TAPS N"``)
and read ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``NEIGHBOR_TAPS``
     - Cells
     - Chip area (um2)
   * - 2
     - 54,220
     - 14,764.2
   * - 3
     - 57,623
     - 15,231.5
   * - 4
     - 60,874
     - 15,696.9

Each tap adds eight multipliers and their adders, about 3,300 cells. Value 2 is nearest 50,000 and is the one we
build. It is still 8% over, so the plan records about 54,000 cells as the corrected size. Nothing was cut or padded to
reach it.
