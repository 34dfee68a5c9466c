signoff-t2: first sign-off checks on the routed database
========================================================

Two groups of ``signoff run`` on the routed database of ``route-t2`` (``-D variant=back2``), each with its own
``--out``: layout (placement, macros, grid, routing, antenna) and timing (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions). Function, logic, power, IR, DRC and LVS were not run, so this is not a
whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, routing, macros
     - pass
   * - antenna
     - N/A (the kit has no antenna rules)
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - fail in ``shift`` only: ``-1.2139 ns (at least 0), hresetn to ahb_hreadyout; 2 of 88 endpoints miss``.
       ``func`` passes at every corner, with hold at +0.09 ps at the fast corner
   * - electrical
     - fail: ``slew/func/SS: 8 pins over; worst ...s3_high[7]$_DFF_P_/SE 0.3285 ns (at most 0.32)`` (23 pins at FF),
       and ``port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]``

Figures: die 30,851 um2, core 28,742 um2, cells 8,167.8 um2, signal wire 390,240 um, worst setup slack -1.2139 ns
(shift), worst hold slack +0.091 ps.

Causes and next steps:

- In ``shift`` mode ``test_mode`` takes ``hresetn`` straight to ``brm_csr``, and ``ahb_hreadyout`` depends on the
  reset through the held address phase. The shift constraints bound the reset pins to 890 ps and keep the AHB output
  budget of 1.8 ns, so the path cannot meet. Either the output budget in ``shift`` or the combinational dependence
  of ``ahb_hreadyout`` on the reset must change.
- The ``scan_en`` tree meets its delay but not the 0.32 ns slew limit at a few SE pins. The flow needs a slew margin
  on that net.
- Chain 15's ``scan_in`` goes straight to its first register, with no input buffer.
- The fast-corner hold of the bank write data has 0.09 ps left, so a hold margin of more than 10 ps is needed on the
  paths into the banks.
