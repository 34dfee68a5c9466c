Integration notes
=================

These notes are for the chip that places 16 slices. The ports and registers are in the interface note, and the
pipeline and clocking in the plan.

Clocks and budgets
------------------

- ``core_clk`` comes from the chip PLL at 1.12 GHz and ``hclk`` from the fabric at 250 MHz, with no phase relation.
  ``hclk`` must not be faster than half of ``core_clk``, because the link session assumes that a two-cycle pulse of
  ``hclk`` is seen in the core domain.
- The port budgets (580 ps on the ``rast_*`` ports, 1.8 ns on the ``ahb_*`` ports) count from the mean clock arrival
  at the block's registers, not from the ``core_clk`` pin. The chip's clock tree must deliver ``core_clk`` to the
  rasterizer and to the slice so that their registers are balanced, which means that it drives the slice's clock pin
  earlier by the slice's insertion delay (the figure is in the README).
- The blanker link is source synchronous. Each group's data change within 30 ps of its forwarded clock edge at the
  pins, at both corners, and the four clocks lie within 150 ps of one another. The driver board recenters each group
  with a fixed delay. The forwarded clocks stop when no word is sent, so the receiver must not use them as free-running
  clocks.

Resets
------

- ``core_rst_n`` and ``hresetn`` are asserted and released asynchronously, and each must stay low for at least three
  cycles of its clock, with the clock running.
- Reset the blanker receiver with ``core_rst_n``. A core reset in mid-shot leaves the receiver with a partial shot and
  may end with a falling edge of a forwarded clock.
- The rasterizer is not reset with the core. After a core reset the slice drops beats until it has seen a
  ``rast_last``.

Bring-up
--------

1. Release both resets and wait until ``STATUS[0]`` reads 1 (core link open).
2. Write the defect map, all 4,096 records, in rows of four records in order. The map RAM is not cleared by a reset.
3. Write ``FULL_SCALE`` and the weights, then ``CTRL.enable``.
4. Start the rasterizer.

A map or configuration written while shots run takes effect as the interface note says. Rewrite the map after power-up
and after any event that may have corrupted it; a record with bad parity is handled as a dead beam and counted.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are high, both clocks run at 100 MHz, and the 16 chains run from
``scan_in[k]`` to ``scan_out[k]``. ``test_mode`` bypasses both reset synchronizers and enables every clock gate.
The tester holds ``core_rst_n`` and ``hresetn`` high while it shifts: with ``test_mode`` high a reset pin reaches
the reset terms of the registers and ``ahb_hreadyout`` with no synchronizer, so a reset pulse during a shift is
not timed. The shift constraints hold both pins at 1 by case analysis; the functional constraints time them.
Each ``scan_in`` pin drives one buffer beside it, and each ``scan_out`` pin is driven by one.
