grade-p3: rasterizer input registers beside their pins (not kept)
=================================================================

Run ``grade-p2`` left the ``rast_*`` inputs at +10.5 ps after the tree, the worst class that follows the period.
Their flops lay in a band of the west strip up to 20 um from their pins, behind input buffers that drove the wire.
This run placed each input's buffer, any single gate and its flop in the row beside the pin before the tree (a
section of ``grade1232/cts.tcl`` since taken out again), and went on from ``grade-p2``'s placement through the tree
and global routing in a variant of its own (``grade1232_p3``), at 8 threads.

.. list-table::
   :header-rows: 1

   * - ``rast_*`` inputs, ``grade1232/paths.tcl``
     - ``grade-p2``
     - ``grade-p3``
   * - Setup at SS after the tree
     - +10.5 ps, 74 endpoints below +40
     - +31.7 ps, 51 endpoints below +40
   * - Setup at SS after global routing
     - +10.7 ps
     - +31.7 ps
   * - Hold at FF after the tree
     - +9.3 ps (worst of the block)
     - -5.5 ps, 70 endpoints
   * - Hold at FF after global routing
     - +9.3 ps
     - -7.4 ps, 70 endpoints

Setup gained 21 ps, but with the flops at their pins the input paths are so short that they miss hold at FF by up to
7.4 ps. The flow's hold repair, which sees both corners in one session, read -12.4 ps there and stopped with
``[WARNING RSZ-0064] Unable to repair all hold checks within margin``, since each delay it could add would take the
setup slack of those paths below the 20 ps margin in its own view. The hold margin would have to come from hold
buffers on 70 inputs, which give back most of the setup gained. The flow's other figures were alike (+20.0 ps at
global route, no overflow). ``grade-p2``'s placement of the inputs, with +10.5 ps of setup and +9.3 ps of hold,
stays, and the section was taken out of ``grade1232/cts.tcl``.
