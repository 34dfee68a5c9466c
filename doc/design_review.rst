Design review
=============

The first architecture was read against the requirements in three independent passes, one for ordinary operation,
one for limits, errors and mode changes, and one for the budgets. A second reading of the plan later added six cases
(13 to 18), and the testbench found one more (19). Each finding below gives the failing case, its severity, the fix now in the plan, and the run that covers
it. Bench runs are named by their plusargs (``test=...``) in the self-checking testbench; model runs are the Murphi
models of ``make model``. Every bench run named below passed on the RTL and on both netlists in the sign-off of
run ``closure-r1`` (its ``bench`` and ``gatesim`` checks), on the database that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A repaired beam with its spare one grid row down targets the bank that the drain reads in that cycle. With 82
       such beams a shot took 512 + 1 + 82 = 595 cycles against 560.
     - serious
     - The drain owns the read port and the crossbar the write port. Pending dose is a plain byte-masked write, with an
       occupancy bit per row in place of a clearing write.
     - ``test=workload`` (same-column spares, ``shot_cycles`` 514)
   * - 2
     - 82 defective beams in beats 160 to 170 with every spare in bank 2 need about 82 grant cycles, about 70 stalls
       against the 46 left.
     - serious
     - Requests for one row of a bank merge into one masked write. The map rules are part of the record format and the
       reference model checks them. The stall bound for a map outside rule 3 is stated.
     - ``test=bunched``, ``test=rule3``, map-rule checks of the reference model
   * - 3
     - Beam 4088 (beat 511) with spare 0 and offset 1 was written after beat 0 of the next shot had drained row 0.
       Beam 1 with spare 4095 and offset 1 read a stale dose through a read-modify-write and wrote it back doubled.
     - serious
     - Lateness is judged against the drain for every request (the late rule), and with no read-modify-write nothing
       stale is read back.
     - ``test=boundary``, the bank pipeline model
   * - 4
     - With 513 words per shot the forwarded clocks parked high after every other shot, so a reset between shots
       dropped them and the blanker took the edge as a word.
     - serious
     - A header word makes 514 words per shot, so the clocks are low between shots. The blanker receiver is reset with
       ``core_rst_n``.
     - ``test=core_reset`` (edge count of the link receiver)
   * - 5
     - A core reset at beat 99 restarted the beat count while the rasterizer went on with beat 100, so records and
       drains were applied to the wrong beams.
     - serious
     - After a core reset or a framing error the input drops beats through the next ``rast_last`` and restarts at
       beat 0 with a flushed prefetch.
     - ``test=core_reset``
   * - 6
     - Beam 100 repaired to beam 200, which was later marked dead, put level 11 on the dead beam.
     - serious
     - Pending dose is added only to a good beam, otherwise dropped and flagged. The map rules forbid such a spare.
     - ``test=dead_spare``
   * - 7
     - M6 and M8 are both horizontal, so an M5/M6 grid under an M8/M9 mesh has no crossings for vias. The IR budget
       had no logic power, and about 2 W/mm2 scaled from a measured ASAP7 figure gives 2.9 to 3.6%.
     - serious
     - M7 straps join the two. The grid is fed at bump sites 50 um apart or closer, and the workload's logic power is
       included. At 1.6 um straps on M8 and M9 the drop read 3.1% and 3.9% (run ``ir-grid``), so M8 and M9 went to
       1.8 um at 6.0 um and M7 to 5.4 um.
     - sign-off ``grid`` and ``ir`` in run ``closure-r1``: 1.72% on the worst rail
   * - 8
     - FS changed from 240 to 200 while a beat with dose 230 was between stages 2 and 7, so 30 units were neither
       spread nor counted.
     - minor
     - The core takes a configuration set at beat 0 of a shot, and each slot carries its FS.
     - ``test=config``
   * - 9
     - With FS 255 a dose of 250 rounded to 16, which is 0 on 4 bits.
     - minor
     - The rounded value saturates at 15.
     - ``test=config`` (FS 255, doses 248 to 255)
   * - 10
     - With four taps, lane 0 of beat ``b`` spreads to lane 7 of beat ``b+7``, which a slot of 9 bytes does not hold.
     - minor
     - The line buffer holds the lower-left tap too (10 bytes a slot with four taps).
     - ``scripts/bench_taps.sh`` (bench at ``NEIGHBOR_TAPS`` 2 and 4)
   * - 11
     - 224 x 112 um at 12,865 um2 is 51.3%, and 112 um is not a whole number of rows.
     - minor
     - The outline is derived from the first synthesis, 2:1, in whole rows.
     - the floorplan check in CI
   * - 12
     - The west budget inside the block is 892.857 - 580 - 25 = 288 ps, not 310.
     - minor
     - Corrected in the plan. The input flops sit at the pins.
     - sign-off timing of the ``rast_*`` ports
   * - 13
     - A shot cut at beat 199 leaves pending dose for beat 500 in bank 4 with its occupancy bit set. Two shots later
       the parity repeats and beam 4000 receives the old dose. Offset-1 dose of the cut shot lands in a later shot.
     - serious
     - All occupancy bits are cleared once the cut shot's last beat has drained, before any beat of the next shot can
       write.
     - ``test=framing``
   * - 14
     - An AHB reset alone clears the map FIFO's write pointer while the core's read pointer stays, so the core replays
       old records, and an old record for a beam can overwrite a newer one.
     - serious
     - A link session closes both ends of every crossing on either reset and reopens them only after both ends have
       acknowledged. The configuration transfer register has no reset, so a cut transfer is complete or absent, and
       the core takes a set only while its session is open.
     - ``test=ahb_reset``; ``test=core_reset`` of releases 1.3 and 1.4 (a set in flight at a core reset)
   * - 15
     - An asynchronous reset assertion into synchronous-reset logic can reach the address flop of a lookup macro a
       cycle before its write enable, and write a map row to the wrong address.
     - serious
     - Both resets are synchronized in assertion and release, and the synchronized reset is timed as an ordinary path.
     - sign-off ``crossings`` and ``slack``, both passing in run ``closure-r1``, with the shared Gray pointer flop
       listed
   * - 16
     - A ``rast_ready`` budget of 288 ps counted from the ``core_clk`` port leaves 18 ps once the tree's insertion
       delay is in.
     - wrong for this plan
     - Port budgets count from the mean clock arrival at the registers, as the chip's clock tree balances the block's
       insertion delay. The integration notes state it.
     - sign-off ``sdc`` and ``clocks`` (port registers near the mean arrival), both passing in run ``closure-r1`` with
       a port skew of 23 ps
   * - 17
     - An AHB write whose address phase comes one cycle after ``hresetn`` rises is accepted on the bus while
       ``brm_csr`` is still in its synchronized reset, and is lost.
     - serious
     - The address phase is captured outside the synchronized reset, and the data phase waits until the reset ends.
       A data phase that waits there with no transfer selected at either of the last two edges is dropped, so the
       registers' power-up state cannot hold ``ahb_hready`` low.
     - ``test=ahb_reset``; the power-up run of ``make reset-x`` for releases 1.3 and 1.4
   * - 18
     - A shot cut at beat 198 sends 201 words, so the forwarded clocks park high and every later shot starts on a
       falling edge.
     - serious
     - A cut shot with an odd number of beats gets a padding word before its trailer.
     - ``test=framing``
   * - 19
     - One-beat cut shots back to back, with beat 0 offered right after the dropped ``rast_last`` beat: beat 0 waited
       in the input skid buffer for the lookup restart and reached the pins after 23 cycles, against 22.
     - serious
     - The lookup restarts as soon as a shot is cut, and ``rast_ready`` stays low until the record of beat 0 is in the
       lookup FIFO.
     - ``test=framing`` (back-to-back one-beat cut shots)

Speed grade 1232
----------------

The plan's speed grade section was read once against the requirements and the grade's limits, and its budgets were
computed again. The cases below are covered by the grade's own sign-off configuration (``brm_slice_1232``) and its own
checks. The last column names the check and the run that covered each case, and what that run found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The rasterizer budget scaled with the period gives 65% of 811.688 ps outside (527.6 ps) and 259.1 ps inside.
       The chip's repeated routes keep their 580 ps, so a west path using 240 ps inside passes the block and fails
       the chip by 580 + 240 + 25 - 811.688 = 33 ps.
     - serious
     - ``rast_*`` keeps 580 ps in the grade's limits, the block keeps 206.7 ps, and every ``rast_*`` port meets a flop
       at its pin.
     - sign-off ``slack`` and ``sdc`` of the grade, with the ``rast_*`` port budgets: both pass in runs
       ``release-1.2`` and ``release-1.2-eco``
   * - 21
     - The scan input hold margin could be met by a larger minimum input delay, which passes sign-off with the same
       silicon. Release 1.1's worst hold is +3.43 ps at FF on ``scan_in[1]``, and more SLVT cells or a later chain
       head clock take it below zero.
     - serious
     - The grade keeps release 1.1's scan port budgets, and the margin comes from delay cells on the ``scan_in``
       paths.
     - sign-off hold in both modes at FF, and ``make grade-sdc-check`` (the grade's SDCs equal release 1.0's apart
       from the period and the crossing bounds), in CI: hold passes at every corner in runs ``release-1.2`` and
       ``release-1.2-eco``, and the worst ``scan_in`` hold at FF is +6.6 ps in ``release-1.2-eco`` (``make
       grade-paths``), against release 1.1's +3.43 ps
   * - 22
     - Useful skew was bounded by the insertion cap (42.8 ps of headroom).
     - minor
     - Useful skew is bounded by the skew cap, with 35.8 ps of headroom at SS.
     - own check ``clock_tree`` of the grade at SS, FF and TT: passes in run ``release-1.2-eco`` with 76.4 ps at SS,
       from the lookup read pointer to the link launch flops. It failed in run ``release-1.2`` with 81.1 ps, whose
       latest registers were spare flops on leaves of their own; the grade's ECO swaps those leaves to SL
   * - 23
     - The longest ``set_max_delay`` falls from 890 to 810 ps, so the bounded crossings lose 80 ps.
     - minor
     - Listed among the classes that may bind.
     - sign-off ``sdc``, ``constrained`` and ``slack`` of the grade: pass in runs ``release-1.2`` and
       ``release-1.2-eco``
   * - 24
     - The ``cells`` ceiling of 100,000 was questioned.
     - none
     - The ceiling is twice the estimate, and the size is reported against the estimate.
     - sign-off ``size`` of the grade: passes in runs ``release-1.2`` and ``release-1.2-eco`` (49,017 of 100,000
       cells)
   * - 25
     - Two flat flows side by side need about 38 GB, and the grade's ``[frozen]`` check needs release 1.0's
       database.
     - minor
     - ``make signoff`` keeps the ECO and the sign-off runs out of the window of the two flows and runs the grade's
       sign-off after release 1.0's flow. CI runs the grade's flow through global placement.
     - the recorded wall time: ``make signoff-1232`` reached the grade's sign-off in 3 h 38 min in run
       ``release-1.2``, and ``make signoff`` of releases 1.3 and 1.4 ran whole in 3 h 40 min, exit status 0, in run
       ``signoff-csr-r1``
   * - 26
     - The locked testbench must run at the grade's period.
     - minor
     - The grade's design file gives 0.811688 ns, which sign-off passes as ``+period_ns``.
     - sign-off ``bench`` and ``power`` of the grade: pass in runs ``release-1.2`` and ``release-1.2-eco``
   * - 27
     - The mean ``core_clk`` insertion can move, which moves the chip's balance of the rasterizer clock.
     - minor
     - The integration notes give the grade's mean insertion against release 1.1's.
     - own check ``clock_tree`` of the grade and sign-off's clock arrival, runs ``release-1.2`` and
       ``release-1.2-eco``: 265.1 ps at SS
       against release 1.0's 274.3 ps, in the integration notes
   * - 28
     - A pipeline stage between a crossbar request and its bank write moves the late rule's safe distance.
     - minor
     - Such a change reruns the bank pipeline model and keeps the distance within one bank row.
     - ``make model`` on the grade's copy, if such a stage is added; none was added, so it was not run
   * - 29
     - The board's recentring delay must follow the half bit.
     - minor
     - The integration notes give 405.8 ps.
     - the integration notes (Speed grade 1232)
   * - 30
     - The first shot after a core reset could seem to run on the default configuration while the registers send the
       set again.
     - not a fault
     - ``cfg_enable`` resets to 0 and arrives with the set, and ``rast_ready`` needs it at the start of a shot, so that
       shot waits.
     - ``test=core_reset``: passes in the grade's sign-off bench, runs ``release-1.2`` and ``release-1.2-eco``
