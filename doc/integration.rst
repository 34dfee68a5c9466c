Integration notes
=================

``brm_slice`` is handed to chip integration as one hard block, and each data-path ASIC places 16 of them. These notes
give what the chip needs to place, clock, power and test a slice. The ports and registers are in the interface note,
and the pipeline, floorplan and derivations in the plan.

The releases for the chip are 1.3 and 1.4, whose section gives what they change. Releases 1.0 to 1.2 have three
faults of the control block and are the bases that the two are made from. These notes describe release 1.0, and the
sections Release 1.1 and Speed grade 1232 give what those releases change for the chip. The
figures come from run ``closure-r1``, a clean ``make signoff`` on a fresh clone (flow at commit ``6ee9bc8``, ECO to
sign-off at ``66bec46``), unless a row names another run. Its verdict is ``SIGNOFF PASS`` with 28 checks passed, and
every own check passes, so the block is signed off. Run ``release-1.1`` rebuilt the same database from a fresh clone
with the same figures and ``SIGNOFF PASS`` (29 passed, the record check included). The slew at the ``scan_en`` pins of ``brm_csr``, the open item of run
``signoff-r1``, is closed by the flow's ``scan_en`` tree (see Test).

Releases 1.3 and 1.4
--------------------

Releases 1.3 and 1.4 are the releases for the chip. Each is release 1.1 or release 1.2 with the control block mend,
made as an ECO on the database that the earlier release was built from, so its ports, pins, outline, placement and
clock tree are those of that database (the [frozen] checks of ``signoff/brm_slice_csr.frozen.toml`` and
``signoff/brm_slice_1232_csr.frozen.toml``). What changes for the chip:

- After a core reset the core keeps its default configuration until the link reopens and the registers send the
  current set, so ``rast_ready`` stays low after the reset while ``CTRL.enable`` reads 0.
- ``IRQ_STATUS`` reports each flag that a trailer carried since the last counter update, also once the flag's counter
  reads 0xFFFF.
- ``ahb_hreadyout`` is high during an AHB reset from any power-up state, and a slice may be the only slave of its
  bus with ``ahb_hready`` taken from its own ``ahb_hreadyout``.
- Views: release 1.3's are in ``build/views_csr/`` (``make csr-views``) and release 1.4's in ``build/views_1232_csr/``
  (``make grade-csr-views``), with the same files as below.

Figures from run ``release-1.3``, given again by one ``make signoff`` from an empty build folder in run
``signoff-csr-r1``, each on the ECO's database with sign-off's parasitics:

- Release 1.3: setup +4.75 / +13.65 / +17.42 ps and hold +10.23 / +9.59 / +3.12 ps at SS / TT / FF, ``core_clk``
  insertion 307.3 ps and skew 43.3 ps at SS, 48.66 mW at TT, IR drop 1.72%.
- Release 1.4: setup +3.85 / +12.98 / +17.16 ps and hold +6.62 / +9.35 / +2.41 ps, ``core_clk`` insertion 293.9 ps
  and skew 76.4 ps at SS, 53.80 mW at TT, IR drop 1.92%.
- The link models hold to the skew tables (``doc/link_skew.rst`` and ``doc/link_skew_1232.rst``) within 1.3 ps.
- Neither release is signed off by the command: its ``equiv`` check leaves the solver's multiplier stages undecided,
  as for release 1.1 (README, Releases 1.3 and 1.4).

Release 1.1
-----------

Release 1.1 changes only the rounding of the dose levels (interface note, Dose processing), made as an ECO on release
1.0's database. Its sign-off has one open item, the ``equiv`` check's 209 undecided registers in the solver's
multiplier stages, which the ECO did not touch; the command found none that differs (README, Release 1.1). Run
``release-1.1`` gives these differences for the chip, each against release 1.0 on the same build:

- Pins: none. The frozen check found the ports, pin shapes, pin order and outline unchanged, and no cell of release
  1.0 moved.
- Cells: 781 added (12 of them registers) and 52 removed, so 58,916 cells are placed. The 12 registers join scan
  chains, each just ahead of the bit of its own bus, so the chains hold 8,978 flops (chains 8, 9 and 10 grow from 553
  to 555, 557 and 559).
- Timing arcs: from sign-off's parasitics, no wire's data-to-clock skew moved by more than 0.01 ps at either corner, and
  the skew table (``doc/link_skew.rst``) is generated from release 1.1's figures. The group clocks arrive 2.1 ps later
  at SS and 1.4 ps later at FF, and the ``core_clk`` insertion delay grew from 304.8 to 307.2 ps at SS, from 226.9 to
  229.5 ps at TT and from 185.2 to 185.9 ps at FF, because the clock leaves that feed the new registers, and clock
  wires over new cells, were routed again. ``make check-views`` holds release 1.1's Liberty models within
  1.26 ps at SS and 0.68 ps at FF of the table.
- Slack: worst ``func`` setup +4.75 ps at SS (+4.22 in release 1.0) and worst hold +3.43 ps at FF (+1.47);
  ``shift`` setup is unchanged (+552.82 ps at SS).
- Power: 48.650 mW at TT against 48.587 mW, leakage 0.145 mW against 0.141 mW, and the worst static drop
  1.7239% on VSS against 1.7236%.
- Views: release 1.1's views are in ``build/views_rounding/`` (``make eco-views``), with the same files as below. Each
  SDC stands alone: it holds plain SDC commands with the block's figures and pins, and sources no file.

Speed grade 1232
----------------

Speed grade 1232 runs release 1.1's function at 1.232 GHz for the chip's faster bin (plan, Speed grade 1232). Its
figures come from run ``release-1.2-eco``, the grade's ECO made again on the build of run ``release-1.2`` (a fresh
clone's ``make signoff-1232``), whose sign-off gave ``SIGNOFF PASS`` and whose own checks all pass, unless a figure
names another run.

- Outline and pins: those of release 1.0, held by the grade's ``[frozen]`` check (ports, pin shapes, pin order and
  outline equal release 1.0's final database, run ``release-1.2-eco``). The chip can place either grade in the same
  slot.
- Clocks: ``core_clk`` 1.232 GHz (811.688 ps), the forwarded clocks 616 MHz with an 811.688 ps bit time, ``hclk``
  up to 250 MHz as before. ``hclk`` must still not be faster than half of ``core_clk``.
- Port budgets: ``rast_*`` keep 580 ps outside the block, since the chip's repeated routes do not get faster with
  the bin, so the block keeps 206.7 ps inside. AHB-Lite keeps 1.8 ns, and the scan ports keep release 1.1's budgets
  (446 ps in ``func``). The link window stays ±30 ps at the pins, and the board's recentring delay becomes half a
  bit, 405.8 ps.
- Clock insertion: the own check ``clock_tree`` measured 293.9 ps of insertion and 76.4 ps of skew at SS (limit 80
  ps), 226.5 and 62.7 ps at TT, and 190.2 and 56.4 ps at FF, against release 1.1's 307.2 and 44.2 ps at SS. The
  earliest registers are the lookup read pointer, which is clocked a branch level early, and the latest at SS the
  link launch flops. Leaf buffers that clock spare flops alone are SL cells, so that those flops stay inside that
  spread (run ``release-1.2`` had them up to 298.6 ps and 81.1 ps of skew). Sign-off's mean ``core_clk`` arrival at
  the registers is 265.1 ps at SS, 200.1 ps at TT and 164.1 ps at FF (release 1.0: 274.3, 204.7 and 165.7 ps), so
  the chip's balance of the rasterizer's clock moves by 9.2 ps at SS at most. The mean ``hclk`` arrival is 113.9,
  84.5 and 67.8 ps.
- Power and drop: 53.78 mW at TT, of which 30.80 mW are the macros at the specification's 3.3 and 2.2 mW, and a static
  drop of 1.46% on VDD and 1.92% (13.4 mV) on VSS, against 3%.
- Hold margin: the grade's worst hold is +2.88 ps at FF, a register path inside ``brm_out``
  (``u_out.slot_direct[3][2]`` to ``u_out.sum_direct[3][2]``), and its worst ``scan_in`` hold at FF is +6.6 ps. The
  sign-off command's notes on closing (ASAP7 at 20,000 cells and more) report hold inside a block 4 to 6 ps worse in
  flat timing at a top than alone. The block was not timed flat at a top, so the chip's flat timing must read these
  paths.
- Link: the grade's skew table is ``doc/link_skew_1232.rst``, generated from run ``release-1.2-eco``.
- Spare cells: 546 spares in 78 clusters on a 16 um grid over the logic region (1.04% of the 52,632 logic cells
  at global placement, run ``release-1.2``). Each cluster has an ``INVx2``, a ``BUFx4``, a ``NAND2x1``, a
  ``NOR2x1``, an ``OAI21x1``, an ``AO22x1`` (a mux with the inverter on its select) and an ``SDFHx1`` flop, with every input tied low by its own ``TIELOx1``
  and every output open. The spare flops are clocked from leaves of the ``core_clk`` tree and belong to no scan
  chain. The names are ``spare_cCC_rRR_KIND`` (``KIND`` is ``inv``, ``buf``, ``nand2``, ``nor2``, ``oai21``,
  ``ao22``, ``flop`` or ``tie``). A metal-only ECO reaches them as the plan describes (Spare cells).
- Views: ``make grade-views`` writes the grade's views to ``build/views_1232/`` with the same files as release
  1.0's, and ``make grade-check-views`` holds them to the grade's skew table.

To take the grade, the chip must run ``core_clk`` at 1.232 GHz with its own uncertainty budget, balance the
rasterizer's clock against the grade's mean ``core_clk`` arrival given above, set the board's recentring delay to
405.8 ps, budget the grade's power and drop, and read the grade's views in place of release 1.1's.

Views
-----

``make views`` writes the hand-off views to ``build/views/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``brm_slice.gds``
     - Layout of the final database. The 12 SRAM macros are empty cells, because the platform has no layout for
       them, so the chip must merge the SRAM layouts
   * - Abstract
     - ``brm_slice.lef``
     - Outline, pins and obstructions over every layer that the block uses, supply pins on M9
   * - Liberty
     - ``brm_slice_slow.lib``, ``brm_slice_fast.lib``
     - Timing model at SS (0.63 V, 100 C) and at FF (0.77 V), in functional mode with ``scan_en`` low
   * - Netlist
     - ``brm_slice.v``
     - Final netlist with the scan chains
   * - SPEF
     - ``brm_slice_slow.spef``, ``brm_slice_fast.spef``
     - Parasitics extracted from the final database
   * - SDC
     - ``brm_slice_func_slow.sdc``, ``brm_slice_func_fast.sdc``, ``brm_slice_shift_slow.sdc``,
       ``brm_slice_shift_fast.sdc``
     - The block's constraints of modes ``func`` and ``shift`` at SS and FF, as plain SDC commands

``make views`` first needs the ECO database (``make eco``), and from a clean checkout that is the whole flow. Run
``closure-r1`` took 2 h 41 min to GDS at 14 threads, with other jobs sharing the machine during detailed routing.
``flow/views.tcl`` then runs once for each corner, in a session of its own, because with both corners loaded every
Liberty view would get the slow corner's clock-to-output. Each session extracts the parasitics and writes that
corner's SPEF, reads the functional constraints without their driving cells, removes the forwarded clocks, sets the
source latency to zero so that the clock's insertion delay is carried in the arcs, and writes the timing model and
the abstract. One more session for each mode and corner loads the final database and that corner's SPEF, reads the
mode's constraints as sign-off reads them and writes them back with ``write_sdc``. The netlist and GDS are then
copied from the ECO variant.

Points to note:

- The two SPEF files of run ``closure-r1`` differ only in their date line, because the platform has one set of
  extraction rules.
- The SDC files stand alone. The constraints in ``constraints/`` count each port budget from the register nearest
  the mean clock arrival (see Port budgets), which a procedure of the sign-off installation finds, and the written
  files name that register's clock pin with ``-reference_pin``. The register differs by corner and mode, so each
  corner has its own file. ``make check-views`` loads every file in a clean ``sta`` session with the block's netlist,
  rejects any command that is not SDC, and requires the worst setup and hold slack of the mode's own constraints
  within 0.01 ps. The files describe the block alone, and the chip's constraints must restate the budgets against the
  chip's clocks.
- The mode SDC sessions and ``make check-views`` read the platform's SEQ libraries as sign-off does, without the
  condition on the clock gate's ``CLK`` to ``GCLK`` arcs (``scripts/seq_liberty.tcl``). With it, a gate whose
  ``SE`` is held at 1 passes no clock in OpenSTA, so in ``shift`` every register behind a clock gate lost its clock
  and the mean arrival was taken without them. The shift SDCs of all three releases were written again in run
  ``release-1.2-eco``: release 1.0's at SS now counts from ``u_lookup.read_pair`` instead of
  ``u_lookup.port_data[30]``, and its worst shift hold with the hand-off file went from +10.727 to +11.323 ps, the
  mode SDC's figure. A chip that read the earlier files should take these.
- In the Liberty models of run ``closure-r1`` every ``blk_dg`` and every ``blk_clkg`` pin has arcs from
  ``core_clk``, because ``flow/views.tcl`` removes the forwarded clocks from the model session. The models carry no
  forwarded clock, so the top must create ``fclk0`` to ``fclk3`` on the instance's ``blk_clkg`` pins, as the block's
  SDC does on its ports. The data-to-clock relation at the pins is given by the skew table below. ``make check-views``
  on the models of run ``closure-r1`` finds them within 1.26 ps of the table at SS and 0.68 ps at FF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Direction
     - Clock
   * - ``core_clk``
     - south, near the middle
     - in
     - 1.12 GHz from the chip PLL
   * - ``hclk``
     - north, in the middle of the AHB group
     - in
     - from the fabric, asynchronous to ``core_clk``
   * - ``blk_clk0`` to ``blk_clk3``
     - east, in the middle of each lane group
     - out
     - forwarded clock, ``core_clk`` divided by two, stopped while no word is sent

``hclk`` may run at any frequency up to 250 MHz and half of ``core_clk``. The second limit comes from the link
session, which assumes that a two-cycle pulse of ``hclk`` is seen in the core domain.

The chip balances its ``core_clk`` tree against the slice's insertion delay. The own check ``clock_tree`` measured it
over the 8,326 ``core_clk`` registers with sign-off's extracted parasitics and nominal delays. The SRAM clock pins are
not among them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Longest insertion delay (ps)
     - Skew (ps)
     - Run
   * - SS
     - 304.8
     - 44.2
     - ``closure-r1``
   * - TT
     - 226.9
     - 32.7
     - ``closure-r1``
   * - FF
     - 185.2
     - 28.8
     - ``closure-r1``

The port budgets count from the mean clock arrival at the block's registers, not from the ``core_clk`` pin.
Sign-off's clocks check gives that mean as 274.3 ps at SS, 204.7 ps at TT and 165.7 ps at FF, and the mean
``hclk`` arrival as 113.7, 84.1 and 67.3 ps (run ``closure-r1``). The chip's tree must therefore reach the slice's
``core_clk`` pin earlier than it reaches the rasterizer's registers, by the slice's mean arrival at each corner. The
Liberty models carry the insertion delay in their arcs, including minimum and maximum clock tree path arcs on
``core_clk`` and ``hclk``.

Port budgets
------------

The budgets are set in ``constraints/func.sdc`` and ``constraints/shift.sdc``. Each counts from the clock arrival at
the block's register nearest the mean arrival of its clock, at every corner (the SDC names that register as the
reference pin). Delays are in ps, as maximum and minimum.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``rast_valid``, ``rast_dose``, ``rast_tag``, ``rast_last``
     - west
     - ``core_clk``
     - 580, 0
     - 
   * - ``rast_ready``
     - west
     - ``core_clk``
     - 
     - 580, 0
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
       ``ahb_hwdata``, ``ahb_hready``
     - north
     - ``hclk``
     - 1800, 0
     - 
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``ahb_irq``
     - north
     - ``hclk``
     - 
     - 1800, 0
   * - ``blk_dg[7:0]``
     - east
     - ``fclkg`` at the ``blk_clkg`` pin, both edges
     - 
     - -30, +30
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - ``core_clk``
     - 446, 0 in ``func``; 2000, 0 in ``shift``
     - 446, 0 in ``func``; 2000, 0 in ``shift``
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - ``hclk``
     - 2000, 0
     - 2000, 0

- Clock uncertainty is 25 ps for setup and 10 ps for hold on ``core_clk``, 100 ps and 10 ps on ``hclk``, and 1 ps on
  the forwarded clocks.
- ``core_rst_n`` and ``hresetn`` are bounded to 890 ps without clock latency and have no hold check.
- The constraints drive every input with ``BUFx4_ASAP7_75t_L`` and load ``rast_ready``, the AHB outputs and
  ``scan_out`` with 4 fF and the ``blk_*`` pins with 10 fF.
- In ``shift`` the functional ports keep their budgets, and the ``blk_*`` pins are plain ``core_clk`` outputs with
  2000 ps.

Blanker link
------------

The blanker link is source synchronous. Each group's data change within 30 ps of its forwarded clock edge at the
pins, at SS and at FF, and the four clocks lie within 150 ps of one another. The driver board recenters each group
with a fixed delay. Group 0 is the northmost, and each group's nine pins stand together with the clock in the middle.

The receiver must take a word at both edges of ``blk_clkg``. The forwarded clocks stop while no word is sent, so the
receiver must not use them as free-running clocks. Every shot has an even number of words, so the clocks are low
between shots.

The data-to-clock skew of each group at SS and FF, from sign-off's extracted parasitics, is given in the table below.

.. include:: link_skew.rst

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
2. Write the defect map, all 4,096 records, in rows of four records in order, as the interface note describes, and
   wait until ``STATUS[2]`` reads 0. The map RAM is not cleared by a reset.
3. Write ``FULL_SCALE`` and the weights, then ``CTRL.enable``.
4. Start the rasterizer.
5. After every core reset, wait until ``STATUS[0]`` reads 1 and write the whole map again as in step 2.

A map or configuration written while shots run takes effect as the interface note says. Rewrite the map after
power-up and after any event that may have corrupted it. A record with bad parity is handled as a dead beam and
counted.

Test
----

The block has full scan with 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the ``core_clk``
registers in strips from west to east, and chain 15 holds the ``hclk`` registers. The lengths below are from the own
check ``scan_shift`` on the final netlist. A chain marked inverted gives the complement of the bits shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Inverted
     - Run
   * - 0
     - ``core_clk``
     - 558
     - no
     - ``closure-r1``
   * - 1
     - ``core_clk``
     - 555
     - yes
     - ``closure-r1``
   * - 2 to 4, 6 to 13
     - ``core_clk``
     - 553 each
     - yes
     - ``closure-r1``
   * - 5
     - ``core_clk``
     - 554
     - no
     - ``closure-r1``
   * - 14
     - ``core_clk``
     - 576
     - no
     - ``closure-r1``
   * - 15
     - ``hclk``
     - 640
     - no
     - ``closure-r1``

Together the chains hold 8,966 flops, the register count of sign-off's size check in the same run.

Shift protocol:

1. Hold ``core_rst_n`` and ``hresetn`` high. With ``test_mode`` high a reset pin reaches the reset terms of the
   registers and ``ahb_hreadyout`` with no synchronizer, so a reset pulse during a shift is not timed.
2. Set ``test_mode`` and ``scan_en`` high. ``test_mode`` bypasses both reset synchronizers and opens every clock gate.
3. Clock ``core_clk`` and ``hclk`` at 100 MHz at most, with the budgets of the table above. A bit shifted into
   ``scan_in[k]`` appears on ``scan_out[k]`` after as many clocks as the chain is long. The longest chain sets a load
   at 640 clocks, 6.4 us at 100 MHz.
4. Capture with ``scan_en`` low and ``test_mode`` high.

The shift constraints hold both reset pins at 1 by case analysis, and the functional constraints time them. Neither
mode times a capture cycle. Each ``scan_in`` pin drives one buffer beside it, and each ``scan_out`` pin is driven by
one. No test patterns are delivered. The chains were checked by shifting 704 bits through each of them on the final
netlist, with no error (run ``closure-r1``).

The flow builds its own ``scan_en`` tree (``flow/fanout_tree.tcl``) after global placement, in place of the placer's
buffering, with at most 16 ``SE`` pins on each leaf buffer. This closes the slew at the ``SE`` pins in ``brm_csr``
that was open in run ``signoff-r1``. In run ``closure-r1`` no pin is over the 0.32 ns limit at any corner in either
mode, and the worst slew is 0.309 ns at FF, at a logic gate's input (``_94027_/C``).

Hold is repaired with 10 ps of margin, and 20 ps at the 20 SRAM clock pins. The worst hold of run ``closure-r1`` is
+1.5 ps at FF, from ``scan_in[1]`` to the first register of chain 1, after three threshold swaps of the ECO stage.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid, which run north to south over the whole
core. The chip connects to them from above.

The IR figure assumes the chip's bumps at 50 um per rail, with 16 um pads. ``VDD`` bumps sit at x = 25 + 50i and
y = 25 + 50j um from the die's lower-left corner, and ``VSS`` bumps half a pitch away in both directions, at
x = 50 + 50i and y = 50 + 50j um. Each bump feeds every M9 strap of its rail under its pad, which gives 26 feed
points on ``VDD`` and 20 on ``VSS`` (``[power.sources]`` of the sign-off configuration, written by
``scripts/bump_sources.tcl``). Bumps that lie elsewhere or farther apart void the figure, and the analysis must then
be repeated with the chip's bump sites.

The specification's limit of 3% per rail is the block's share of the chip's static drop. It counts from the feed
points down to the cells, so the drop in the bumps, the package and the chip's own grid above the block adds to it and
needs a share of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at TT on the sustained workload
     - 48.6 mW, of which 28.0 mW are the SRAMs
     - ``closure-r1``
   * - Static drop, ``VDD``
     - 1.34% (9.36 mV)
     - ``closure-r1``
   * - Static drop, ``VSS``
     - 1.72% (12.1 mV)
     - ``closure-r1``

Estimates
---------

The SRAMs are the platform's abstract macros. They have one timing view for every corner, a stand-in power model and
no layout. What rests on them is an estimate:

- setup and hold of every path into or out of an SRAM, at every corner, and the Liberty arcs that pass through one,
- the hold buffers in front of the SRAM inputs, which are sized from the same view,
- the insertion delay and skew at the SRAM clock pins,
- the SRAM power, taken as the specification's 3.0 mW per lookup macro and 2.0 mW per bank, and with it the block's
  power and IR drop,
- DRC and LVS around the SRAMs, which check spacing to their abstract metal and compare their pins only.

Because the timing view is the same at every corner, the constraints derate the SRAMs by 10% in place of 5%.

DRC coverage
------------

Sign-off ran the flow's KLayout deck on 65 of the die's 325 windows of 10 um (25 x 13 windows over 248.40 x
124.20 um). On a die of this size the command checks a fifth of the windows, which is more than its minimum of 36,
and draws them itself. Those windows had no violation, and 91,938 markers in 16 rules that stock blocks break
too were not judged (run ``closure-r1``). The other 260 windows have not been checked by the deck. The router's
check covered the whole die against the technology LEF's rules with no violation, and lvs traced every wire and via
to the cells' pins. The chip's DRC must therefore cover the block in full.
