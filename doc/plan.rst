Plan of brm_slice
=================

``brm_slice`` is one slice of the beam remapper in a multi-beam direct writer's data-path ASIC. It takes eight 8-bit
doses per core cycle from the rasterizer, moves the dose of each defective beam to a spare beam, spreads dose above
full scale to neighbouring beams, and sends 4-bit doses to the blanker over a source-synchronous DDR link. It is one
flat ASAP7 block with 12 SRAM macros, timed at 892.857 ps (1.12 GHz) at SS, 0.63 V, 100 C. The ports, registers,
record format and link words are in the interface note. This plan is the specification of everything behind them.
The block is signed off by run ``closure-r1`` (``SIGNOFF PASS``, 28 checks passed, every own check passes).

Pipeline
--------

All datapath units run on ``core_clk``. Stage numbers count core cycles after the rasterizer beat is captured into the
input register (stage 0). Without a conflict stall a beat appears at the pins 11 cycles after it is captured, against
the limit of 22. Beats 0 and 1 of a shot take 13, because they wait in the input skid buffer while the trailer and
header slots pass. After a resynchronization they take 12, because the input holds ``rast_ready`` low until the
lookup has the record of beat 0, so only the header slot is left to pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 0
     - ``brm_rast_if``
     - Input register and two-entry skid buffer at the west pins. Shot framing and beat count
   * - 1
     - ``brm_rast_if``
     - Slot register toward mid-block. A beat enters only when its record read has been issued
   * - 2
     - ``brm_solver``
     - Join with the prefetched record, parity check, excess ``e = max(0, d - FS)``, pass and weight select
   * - 3, 4
     - ``brm_solver``
     - ``e * w`` for each lane and tap, two-stage multiplier
   * - 5
     - ``brm_solver``
     - Sum of what each beam receives, direct dose, crossbar request
   * - 6
     - ``brm_xbar``
     - Request registers, late check, per-bank round-robin grant, hold of losing lanes
   * - 7
     - ``brm_xbar``, ``brm_bank``
     - Bank write registers drive the write port. The slot register drives the drain read of the beat's row
   * - 8
     - ``brm_out``
     - Stage-7 slot registered beside the banks. The drain data of the beat's row and its occupancy bit arrive
   * - 9
     - ``brm_out``
     - Pending dose selected by the occupancy bit and the beam state, direct plus pending dose, clamp to FS, round to 4
       bits. Header, padding and trailer words
   * - 10
     - ``brm_link``
     - Launch flops at the east pins, loaded at the edge that ends stage 10

Slots
~~~~~

The pipeline carries slots, one per cycle at most. A slot is a beat, a header, a padding word or a trailer. The input
makes the header slot ahead of beat 0 and the trailer slot after the last beat, so that the link sends one word per
slot. A whole shot is 514 slots, and the rasterizer sees ``rast_ready`` low for two cycles per shot.

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Slot
   * - 0
     - beat
   * - 1
     - header
   * - 2
     - padding
   * - 3
     - trailer

Each slot carries ``beat[8:0]``, the shot ``parity`` (the low bit of a count of shots processed), the shot ``tag``
and a flag vector ``flags[5:0]``, in which bit 0 is late, 1 not good, 2 dead, 3 edge, 4 framing and 5 parity. A unit
ORs in the flags it finds. From stage 2 onwards a slot also carries the ``FS`` of its shot.

Flow control
~~~~~~~~~~~~

Stages 1 to 5 advance together on every edge at which ``front_run`` is high. ``front_run`` is a flop in
``brm_xbar``. On such an edge the slot at the solver output moves into the crossbar, into the request registers if
they are free and otherwise into a one-slot skid register. ``front_run`` falls when the skid register will be full
after the edge, so that the solver and the input learn of a stall one cycle later, through a register. Stages 7 to 10
never stall. The input's skid buffer absorbs the beats that the rasterizer sends while ``rast_ready`` is still high.

A beat that holds losing requests stays in the request registers until all its requests have been granted, and
leaves in the cycle after the last grant. One conflict cycle therefore costs exactly one cycle at the pins.

Units
-----

Input (``brm_rast_if``)
~~~~~~~~~~~~~~~~~~~~~~~

The input counts beats from 0 to 511 and checks ``rast_last`` against the count. After a core reset and after a
framing error it drops beats through the next ``rast_last``. A cut shot with an odd number of beats gets a padding
slot ahead of its trailer. Only the trailer slot of a cut shot carries the framing flag. Slots other than beats carry a
dose of zero. The header carries beat 0, and the padding and trailer slots the shot's last beat number.

With ``CTRL.enable`` low the input takes beats up to beat 511 of the shot in progress and then holds ``rast_ready``
low. If enable falls just as beat 0 is taken, that whole shot is taken.

A beat enters stage 1 only when its record is in the lookup FIFO or enters it at that edge. The lookup reports each
record that enters its FIFO (``lookup_fill``), and the input counts the records that no beat has claimed yet.

After a core reset, after every cut shot and after every pause with enable low, the input restarts the lookup at
beat 0 (``lookup_restart``). It does so once enable is high and the last beat of the old shot has left stage 1, so a
map written with the core disabled is read fresh. From the cut or the pause until the record of beat 0 has entered
the lookup FIFO, about seven cycles, ``rast_ready`` is held low. The beats dropped after a cut shot are taken while
the lookup reads ahead, so beat 0 waits only for its header slot.

``rast_ready`` is a flop, so a beat taken at the first edge at which the synchronized reset is low belongs to the
abandoned shot and is lost with it.

Defect lookup (``brm_lookup``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``fakeram_256x128`` macros hold the 4,096 records. Beat ``b`` uses macro pair ``b[8]``, row ``b[7:0]``. The even
macro of the pair holds lanes 0 to 3, the odd one lanes 4 to 7, with lane ``i`` at bits ``32(i mod 4)+31:32(i mod 4)``
of the row. The lookup reads records in beat order ahead of the doses into a FIFO of eight beats, runs ahead across
the shot boundary, and is flushed and restarted at beat 0 whenever the input resynchronizes. Reads in flight count
against the eight places. A map row write from the map FIFO wins the macro port, and blocks every lookup read in its
cycle (``map_ready`` is always high). The macro inputs come from registers, and the read data is registered before
use, because the macro's clock-to-output is 218 ps.

Solver (``brm_solver``)
~~~~~~~~~~~~~~~~~~~~~~~

Eight lanes, with ``NEIGHBOR_TAPS`` (2 to 4, planned 3) taps each. Spreading is feed-forward: the excess is taken
from the rasterizer dose only, never from dose a beam receives, so each lane depends only on its own input and on
registered results of its neighbours.

Lane 7's right and lower-right spreads are carried to lane 0 of the next beat in two byte registers. The lower taps
target the next grid row, seven to nine beats later. Each lane keeps an eight-deep shift register of the sums for
the next row (8, 9 or 10 bits wide at 2, 3 or 4 taps), which shifts only when a beat leaves stage 4. Lane 0's
lower-left spread is added into lane 7 of the previous beat's entry as it shifts. Reads for grid row 0 are masked,
which clears the line buffer at beat 0 of every shot and after a cut shot. Stage 4 reads the line buffer and
precomputes the partial sum and its headroom below FS, so stage 5 does only the same-beat add.

The solver takes the configuration set from ``brm_csr`` when beat 0 of a shot enters stage 2, and every slot from
there on carries the FS of its shot. Each lane has a clock gate on its stage registers (enabled by ``front_run`` or
reset) and one on its line buffer, and the configuration latch has its own.

Every repaired lane makes one crossbar request, whatever its dose, so the grant pattern depends on the map alone. A
request carries bank ``spare[5:3]``, row ``{parity of the target shot, spare[11:6]}``, byte ``spare[2:0]``, the
offset and the 8-bit dose.

Crossbar (``brm_xbar``)
~~~~~~~~~~~~~~~~~~~~~~~

Eight request registers, one per lane, sit at the crossbar. A request that is late (see below) is dropped on entry
and sets the late flag. Each bank has a round-robin arbiter over the eight lanes. The winner is the first requesting
lane at or after the bank's pointer, and the pointer moves past the winner after each grant. The winner's row is
granted together with every other request for that row, as one byte-masked write. Where two granted lanes name the
same byte, the lower lane's dose is written. A lane that loses holds its request register on the next edge. This
grant-to-hold path is one cycle and stays inside the crossbar.

To keep the grant path short, the late check, the bank of each request and a match bit for every pair of lanes
(same row, or same bank and another row) are computed as the slot enters the request registers. A slot stays while
two of its remaining requests clash in one bank, which needs only those registered bits. ``front_run`` is high
exactly when the skid register is empty. While the skid register holds a slot, stage 5 does not move, even at an edge
where the request registers take that slot. The round-robin order decides only which row of a bank is written first.
Since a beat holds until all its rows are written, the order is not visible at the ports.

Reorder banks (``brm_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight ``fakeregfile_128x64`` macros, each behind ``brm_bank_ram``. Bank ``k`` holds columns ``8k`` to ``8k+7`` of
every grid row for two shots, at row ``{shot parity, grid row}``, with the column in the bank as the byte lane. The
write port belongs to the crossbar and the read port to the drain, so the two never compete.

An occupancy bit per bank row stands in for clearing. A write to an empty row writes all eight bytes, with zero
outside the granted ones, and sets the bit. A write to an occupied row writes only the granted bytes. The drain uses
the row only if its bit is set, and clears the bit at the edge of its read. A core reset clears every bit, and so
does the end of a cut shot (see Framing).

Output (``brm_out``) and link (``brm_link``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output stage drives the drain read of each beat's row in bank ``beat[2:0]`` from its stage-7 slot, adds the
pending dose to good beams, clamps to FS and rounds to 4 bits. It counts the beat slots of a shot for the beam count,
collects the flags of every slot of the shot and writes them into the trailer. Each trailer is also reported to
``brm_csr`` for the counters.

Rounding is convergent, as the interface specification's dose processing section states. Since rounding commutes
with the clamp, the level is the smaller of the rounded sum and the rounded FS, and FS is rounded in stage 8, one
stage ahead of the sum. Both add 8 and keep bits 9:4 (8:4 for FS). A tie then leaves the low four bits at zero, and
the level's LSB is cleared, which turns a tie that was rounded up to an odd level into the even level below it. Only
the LSB of each lane's level changes, because the upper bits of the smaller of two values do not depend on their
LSBs. FS travels down the pipeline with its shot, and release 1.0 carried only its bits 7:3 past the solver's stage 5,
since the old rule never read bits 2:0. Release 1.1 carries all eight, which adds 12 registers in ``brm_solver`` and
``brm_xbar``.

Each link group has nine launch flops (eight data, one clock divider) of one cell type on one clock leaf. The divider
toggles once for every word sent. Data and clock change on the same core edge.

Control (``brm_csr``)
~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave on ``hclk`` holds the registers. Three crossings join it to the core:

- the configuration set, by a request and acknowledge handshake with the data held stable in a transfer register,
- the map writes, by an asynchronous FIFO of eight records with Gray-coded pointers,
- the counters, back to ``hclk`` by a second handshake.

A link session guards all three (see Resets).

- The address-phase registers have no reset and load only when ``ahb_hready`` is high. Outside the case of a transfer
  that arrives while ``brm_csr`` is still in its synchronized reset, ``ahb_hreadyout`` is high during reset, and a
  transfer stalled when the reset comes is dropped. A transfer that a master starts after ``hresetn`` rises waits at
  most two edges in the synchronized reset, so a data phase that waits there with no transfer selected at either of
  the last two edges is dropped. The power-up state of these registers therefore cannot hold ``ahb_hready`` low.
- The configuration set is sent when a register of it is written and the handshake is idle. Only a session that was
  ended from the core side (a core reset) sends the set again. ``STATUS[1]`` reads 1 from a core reset until the set
  has been sent. The core takes a set only while its session is open, so a request still high when the core leaves
  reset is acknowledged without effect, and the core keeps its defaults until the set is sent again.
- The core takes the FIFO head into a register before it assembles a row. A row takes about five core cycles, far
  less than four AHB writes.
- A counter snapshot is sent after each trailer and whenever a session opens. The core marks each flag that a trailer
  has carried since the previous snapshot and sends those bits with it, so a flag is reported after its counter has
  saturated, and the first snapshot after a core reset sets no interrupt bit. A counter update wins over a write-one-to-clear of the same ``IRQ_STATUS`` bit at one edge.
- Map writes that end just before the AHB side sees a core reset get OKAY and are lost with the closing session,
  together with records still in the map FIFO (interface note, Map load). Software rewrites the map after every core
  reset, since the map RAM is not cleared.

Unit interfaces
---------------

The units meet on these signals. Widths are in brackets. All are on ``core_clk`` unless marked.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Timing
   * - ``brm_rast_if``
     - ``brm_solver``
     - ``s1_valid``, ``s1_kind[2]``, ``s1_beat[9]``, ``s1_parity``, ``s1_tag[8]``, ``s1_dose[64]``, ``s1_flags[6]``
     - Stage-1 registers, change only on edges with ``front_run`` high
   * - ``brm_lookup``
     - ``brm_solver``
     - ``rec_data[256]`` (record of lane ``i`` in bits ``32i+31:32i``), ``rec_pop`` back
     - Head of the record FIFO, valid whenever a beat slot stands at stage 1. The solver raises ``rec_pop`` on the
       edge at which that beat enters stage 2
   * - ``brm_solver``
     - ``brm_xbar``
     - ``s5_valid``, ``s5_kind[2]``, ``s5_beat[9]``, ``s5_parity``, ``s5_tag[8]``, ``s5_fs[8]``, ``s5_flags[6]``,
       ``s5_direct[64]``, ``s5_good[8]``, ``s5_req_valid[8]``, ``s5_req_spare[96]``, ``s5_req_offset[8]``,
       ``s5_req_dose[64]``
     - Stage-5 registers, taken by the crossbar on every edge with ``front_run`` high
   * - ``brm_xbar``
     - all stages 1 to 5
     - ``front_run``
     - Flop
   * - ``brm_xbar``
     - ``brm_bank`` ``k``
     - ``wr_en``, ``wr_row[7]``, ``wr_mask[8]``, ``wr_data[64]``
     - Stage-7 registers, one cycle per write, sampled by the bank at the next edge
   * - ``brm_xbar``
     - ``brm_out``
     - ``x7_valid``, ``x7_kind[2]``, ``x7_beat[9]``, ``x7_parity``, ``x7_tag[8]``, ``x7_fs[8]``, ``x7_flags[6]``,
       ``x7_direct[64]``, ``x7_good[8]``
     - Stage-7 registers, one cycle per slot
   * - ``brm_out``
     - ``brm_bank`` ``k``
     - ``rd_en``, ``rd_row[7]``, ``clear_all``
     - Combinational from the stage-7 slot, sampled at the next edge
   * - ``brm_bank`` ``k``
     - ``brm_out``
     - ``rd_data[64]``, ``rd_hit``
     - Valid in the cycle after the sampling edge. ``rd_hit`` is the occupancy bit at that edge
   * - ``brm_out``
     - ``brm_link``
     - ``word_valid``, ``word[32]``
     - Stage-9 registers
   * - ``brm_out``
     - ``brm_csr``
     - ``trailer_valid``, ``trailer_flags[6]``
     - One cycle per trailer
   * - ``brm_csr``
     - core units
     - ``cfg_enable``, ``cfg_fs[8]``, ``cfg_weight_primary[32]``, ``cfg_weight_redundant[32]``
     - Core registers, stable between updates
   * - ``brm_csr``
     - ``brm_lookup``
     - ``map_valid``, ``map_row[10]`` (``{macro[2], row[8]}``), ``map_data[128]``, ``map_ready`` back
     - Valid and ready, one row per edge at which both are high

The late rule
-------------

A request of beat ``X`` leaves the request registers into the bank write registers at edge ``g`` at the latest, the
edge at which ``X`` itself leaves into the stage-7 slot, and the bank writes it at edge ``g+1``. The drain read of
beat ``X`` is taken at that same edge ``g+1``, and the drain of beat ``X+1`` at ``g+2`` or later, because ``X+1`` can
leave the request registers no earlier than ``g+1``. A write for beat ``X+1`` or later therefore lands before its
drain, and sets the occupancy bit before the drain reads it. A write for beat ``X`` or earlier in the same shot would
land at or after its drain, so the safe distance is one beat. A request with offset 0 whose spare's beat
``spare[11:3]`` is at most ``X`` is late. A request with offset 1 targets the other parity, which the drain reaches
only after every beat of the current shot has left the crossbar, so it is never late. A spare one grid row down is
eight beats ahead and is never late.

Model checking
--------------

We model-checked the reorder bank protocol with Murphi (rumur) before the crossbar and bank RTL was written.
``make model`` runs both models outside CI, each within five minutes.

- The message model has three lanes and two banks of two rows of two bytes. Lanes send requests, and each arbitration
  grants the round-robin winner's row as one masked write and tells every other requester to hold. A held lane sends
  the same request again. A message that a lane or bank does not expect is an error. The model checks that each
  granted dose lands in exactly the row and byte asked for, that the lower lane wins a byte named twice, that an
  asking lane always has exactly one copy of its request in flight, that a request is held at most twice, and that
  every asking lane is granted in the end.
- The pipeline model runs cycle by cycle with two lanes, two banks, two grid rows per parity and shots of four beats.
  It holds stage 5, the skid register, ``front_run``, the request registers with the late check, the stage-7 write
  and slot registers, the occupancy bits and the banks, with header, padding and trailer slots, cut shots,
  ``clear_all`` and core reset. It checks that every dose that is not late is drained exactly once, in its own shot
  and beam, and that no stale or zero-filled byte is read as a dose; that slots reach stage 7 in order; that the
  occupancy bits and bank contents equal the pending doses, except between a cut shot's last drain and its
  ``clear_all``; that the skid register never overruns; and that a beat stays in the request registers for exactly as
  many cycles as its busiest bank has distinct rows. Both boundary cases of the review are reached: the last beat's
  offset-1 dose to beat 0, and beam 1's offset-1 dose to the last beam.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - message
     - 265,161
     - 5.3 M
     - 63 s
   * - pipeline
     - 1,773,360
     - 20.8 M
     - 110 s

The figures are from one run of ``make model`` on the development machine with four threads.

What the models leave out:

- The pipeline model allows at most two pending doses at once. A bound of three ran past five minutes.
- Requests are free for every beat, without the map rules, and doses are reduced to tags of their target shot.
- Stages 0 to 4 are one stage-5 register with bubbles at any edge.
- The lookup, solver, trailer flags and link are not modelled.
- With two lanes a beat stalls at most one cycle, so a ``front_run`` that fell one cycle late would not be seen.
- The message model is asynchronous and has no late rule and no occupancy.

The models fixed three rules. ``clear_all`` comes from the trailer slot of a cut shot and is sampled at the next
edge, because from the cut shot's last beat it would meet that beat's own write at one edge. ``front_run`` is high
exactly when the skid register is empty. A write never meets a drain of its row, or a ``clear_all``, at one edge, so
the bank needs no priority between them. The shot count goes on after a cut shot, so the next shot takes the other
parity, and restarts at 0 after a core reset.

Each counterexample found with a deliberately broken model became a directed case of the testbench, checked word
by word against the reference model. A stale occupancy bit shows at the ports only after the map changes, because
every repaired lane writes its byte in every shot, so the cases for the drain, ``clear_all`` and core reset rewrite
the map with the core disabled.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Run
     - Case
   * - late rule allows distance 0
     - ``test=dead_spare``
     - beam 1 with spare beam 0 and offset 0: late flag, no dose on beam 0
   * - no ``clear_all`` after a cut shot
     - ``test=framing``
     - a shot cut at beat 2 whose beams 16 and 17 send offset-1 doses to beams 0 and 1: the next shot gets nothing there
   * - ``clear_all`` from the last beat
     - ``test=config``
     - a shot cut at beat 0 while beam 1 sends its dose to beam 8, then beam 1 made good: beam 8 gets nothing later
   * - drain leaves the occupancy bit set
     - ``test=config``
     - beam 8's row drained, then drained again two shots later with nothing written: it gets nothing
   * - skid register not emptied
     - ``test=conflict``
     - a shot cut at beat 2, where two rows of bank 0 stall the beat with the padding slot in the skid: every slot once
   * - round-robin search does not wrap
     - ``test=bunched``
     - beams 1 and 8 with spares in bank 1: lane 0 of beat 1 is granted through the wrap, with no stall
   * - core reset keeps the occupancy bits
     - ``test=core_reset``
     - a reset after beam 8's pending dose is written, a map rewrite, and a next shot that gives beam 8 nothing
   * - a byte named twice takes the higher lane
     - ``test=dead_spare``
     - lanes 0 and 2 of beat 300 with one spare: lane 0's dose is written

Mutants
-------

In run ``closure-r1`` the bench caught 29 of the 30 mutants that sign-off drew over the RTL and 19 of the 20 drawn in
control logic. The two survivors change nothing at the ports, so each has an answer outside sign-off's bench, and
``make mutant-proofs`` runs both.

.. list-table::
   :header-rows: 1

   * - Mutant in ``closure-r1``
     - Why no port shows it
     - Answer
     - Target
   * - 19, ``brm_xbar``: bit 1 of bank 2's round-robin pointer inverted as it is written
     - The order decides only which row of a bank is written first, and a beat leaves the request registers only
       once all its rows are written.
     - bank write order check of the bench
     - ``make bank-order``
   * - 92, ``brm_out``: ``x7_kind == KIND_TRAILER`` stuck at 1 in ``clear_all``
     - Only the trailer slot of a cut shot carries the framing flag, so the term is redundant.
     - proof that the mutated ``brm_out`` equals the original
     - ``make clear-all-proof``

Bank write order
~~~~~~~~~~~~~~~~

The bench checks the crossbar's grants against the round-robin rule of the crossbar section. A probe bound into
every bank macro reports each write and each drain read. Every grant is one write, and the writes of a beat land
after the drain of the beat before it and at the latest with its own drain. At each drain the bench rebuilds the
beat's requests from the map, applies the rule to every bank with a pointer of its own (cleared by a core reset), and
compares the order of the rows with the writes. Beat 100 of ``test=conflict`` asks bank 2 for four rows. In
``test=stress`` a single request from lane 3 leaves bank 2's pointer past lane 3 before lanes 1 and 5 ask for two
rows, and a single request from lane 0 leaves it at lane 1 before lanes 1 and 4 do.

The probes reach inside the design, which sign-off's bench must not do: its design check fails on them (item
``bench/inside``). They are compiled only where ``BRM_TB_BANK_ORDER`` is defined, which ``scripts/bank_order.sh``
does for all twelve runs on the RTL, so sign-off still counts mutant 19 as a survivor. We made the mutant by hand in
a copy of the RTL (``RTL_DIR``), and the script failed in ``test=conflict`` and ``test=stress``. On the RTL every
run passes.

Trailer kind of ``clear_all``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input sets the framing flag only on the trailer slot of a cut shot, and every later stage register takes a
slot's kind and flags together, so a valid stage-7 slot with the framing flag is a trailer. The proof shows this
without a bound.

- The miter (``scripts/clear_all_miter.sv``) drives the original ``brm_out`` and the mutated copy
  (``tests/cases/clear_all_trailer_kind.patch``) from one instance of the original ``brm_rast_if``, ``brm_solver``
  and ``brm_xbar``, and asserts that all seven outputs agree in every cycle.
- Every other input of those units is free: rasterizer, configuration, records and lookup fill, bank read data, test
  enable and reset. This covers whatever the lookup, the registers and the banks can do. While two slices are in one
  state, their output stages see equal inputs and give equal outputs, so the slices stay in one state.
- The front end starts in any state and is reset at the first edge. Both output stages start from zero, because a
  miter needs one common start, and their registers do not feed ``clear_all``.
- Clock gates are modelled as the kit cell's latch and gate, and each clock edge is a step of its own.
- ABC's PDR proves the assertions with an inductive invariant, so no depth needs an argument. A bounded search (ABC
  ``bmc3``, 32 steps or 16 core cycles) runs beside it to find a short difference sooner. Both must pass, and the
  target fails on FAIL, UNKNOWN, ERROR or a time-out of 30 minutes.

We saw the proof fail on a mutant that does change the behaviour. ``tests/cases/clear_all_padding_kind.patch``
compares the kind with padding, and ``make clear-all-proof CLEAR_ALL_PATCH=tests/cases/clear_all_padding_kind.patch``
finds a cut shot whose trailer clears the banks in the original only, and exits non-zero.

Resets
------

Both resets are synchronized in assertion and release by two flops (``brm_sync``), and the synchronized reset is an
ordinary synchronous reset, timed as a one-cycle path to every flop. An asynchronous assertion into synchronous-reset
logic could reach some flops a cycle before others, for instance the address and write enable of a lookup macro during
a map write. ``test_mode`` bypasses both synchronizers. ``core_rst_n`` and ``hresetn`` must stay low for at least
three cycles of their clocks.

Core reset alone
~~~~~~~~~~~~~~~~

The link stops with its clocks and data low, ``rast_ready`` is held low, the shot in flight is abandoned, every
occupancy bit is cleared and the core configuration returns to its defaults. The counters are cleared. After the reset
the input drops beats through the next ``rast_last``. A reset in mid-shot leaves the blanker with a partial shot and a
clock that may fall at the reset, so the blanker receiver must be reset with ``core_rst_n``.

AHB reset alone
~~~~~~~~~~~~~~~

The registers return to their defaults. The core keeps its configuration until the next update and is not disturbed.
An address phase that arrives after ``hresetn`` rises but while ``brm_csr`` is still in its synchronized reset is
captured by a register outside that reset, and ``ahb_hreadyout`` is held low in its data phase until ``brm_csr`` can
carry it out.

Link session
~~~~~~~~~~~~

The map FIFO and both handshakes run only while a session between the two domains is open. The AHB side raises
``session_req`` and the core side answers with ``session_ack``, each through a ``brm_sync``.

- The AHB side starts closed, with its FIFO write pointer at 0 and ``session_req`` low. It stays closed for at least
  two ``hclk`` cycles and until it sees ``session_ack`` low, then raises ``session_req``, and opens when it sees
  ``session_ack`` high. While open, seeing ``session_ack`` low closes it again. A request that gets no answer within
  15 ``hclk`` cycles is withdrawn, and the AHB side closes and starts again. Without this, a core reset that outlasts
  the AHB side's close leaves the core waiting for ``session_req`` low while the AHB side waits for
  ``session_ack`` high.
- The core side starts closed, with its read pointer at 0 and ``session_ack`` low. It arms once it sees
  ``session_req`` low, raises ``session_ack`` when it then sees ``session_req`` high, and closes when it sees
  ``session_req`` low.

Either reset therefore closes both ends before either reopens, and no pointer of an old session meets a pointer of a
new one. The FIFO pointers have no reset. Each end clears its own pointer while it sees the other end closed, and the
AHB side raises ``session_req`` two cycles after clearing its pointer. The two-cycle low time of ``session_req`` assumes that ``core_clk`` is at least twice as fast as ``hclk``.
When a session opens after a core reset, the AHB side sends the whole configuration set again. The configuration
transfer register has no reset and changes only while its handshake is idle, so a transfer cut by an AHB reset gives
the core either the complete set or nothing.

Size
----

The solver's taps move the size most. We synthesized the whole block at each accepted value and took the one nearest
the planned 50,000 instances. The counts are cells of the mapped netlist, macros included, from ``make cell-count``
on the RTL of the commit that set the value.

.. list-table::
   :header-rows: 1

   * - ``NEIGHBOR_TAPS``
     - Cells at synthesis
     - Area (um2, cells and macros)
   * - 2
     - 54,220
     - 14,764
   * - 3
     - 57,623
     - 15,232
   * - 4
     - 60,874
     - 15,697

``NEIGHBOR_TAPS`` is 2. Even at this bound the block is about 8% over the estimate, so the planned size is corrected
to about 54,000 cells at synthesis. The largest units are the solver's 16 multipliers, the crossbar's byte steering
from eight lanes to 64 bank bytes, and the lookup's prefetch FIFO of eight beats (2,048 flops).

The specification's limits bound synthesis at 100,000 cells. The bound is set on purpose at twice the estimate,
because synthesis settings alone move the count by up to half. The size requirement is the estimate of about 50,000
instances, and the README reports the design against it. With the synthesis settings of commit ``fd1d089``, which map
the register arrays word by word, the frozen RTL at ``NEIGHBOR_TAPS`` 2, the nearest setting, gives 53,776 cells at
synthesis (run ``closure-r1``).

Floorplan
---------

The floorplan follows the data flow from west to east: rasterizer pins, input registers, defect lookup, solver,
crossbar, reorder banks, output stage and link pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip, 10.8 um
     - Input registers and skid buffer at the ``rast_*`` pins
   * - West-centre
     - The four lookup macros standing upright, flush with the south core edge, pins turned east toward the solver
   * - Centre
     - Solver lanes, line buffer and crossbar, above the lookup macros and between the bank rows
   * - East-centre
     - The eight banks in two rows of four, flush with the north and south core edges, pins facing west toward the
       crossbar
   * - East strip, 10.8 um
     - Output stage and the four launch clusters at their pins
   * - North, over the lookup macros
     - ``brm_csr`` and the map FIFO beneath the AHB pins

The outline comes from the first synthesis after the scan flops are swapped in. The core area is the cell area plus
the macro area over 0.54, twice as wide as high and a whole number of 0.27 um rows high. Margins of 2.16 um north and
south (eight rows, also a multiple of the M4 pitch, so macro pins flush with the core edge land on tracks) and
4.32 um east and west keep the die at 2:1. At ``NEIGHBOR_TAPS`` 2 (run ``place-t2``) this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after the scan swap
     - 7,666.9 um2
   * - Macros
     - 7,865.1 um2 (4 x 16.72 x 84 + 8 x 8.36 x 33.6)
   * - Core
     - 239.76 x 119.88 um, 444 rows, 54.04%
   * - Die
     - 248.40 x 124.20 um

The target core is (7,666.9 + 7,865.1) / 0.54 = 28,763 um2. At 2:1 its height is the square root of half of that,
119.92 um or 444.1 rows, so the core is 444 rows (119.88 um) high and 239.76 um wide. Its 28,742 um2 are 54.04%
full at the floorplan, of which the macros fill 27.4%. The outline is fixed at RTL freeze by setting the row count
(``FLOORPLAN_ROWS``). Run ``closure-r1`` started at 54.02%, and its routed block is 56.6% full, because the flow
adds the ``scan_en`` tree and hold and repair buffers after placement (643 tree buffers and 4,332 hold buffers).

Each macro's pin edge gets a channel sized for five hold buffers per data input and one buffer per output, at half
density over the macro's height, plus a 1.08 um halo on either side, because every SRAM input needs about 50 ps of
hold at every corner. A hold buffer (``BUFx2``, 0.27 x 0.27 um) takes 0.0729 um2, and the channel is rounded up to
0.432 um (eight sites).

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs, outputs
     - Buffer band (um)
     - Channel (um)
   * - ``fakeram_256x128``, 84 um high
     - 138, 128
     - (5 x 138 + 128) x 0.0729 / 42 = 1.42
     - 2 x 1.08 + 1.42 = 3.58, so 3.888
   * - ``fakeregfile_128x64``, 33.6 um high
     - 144, 64
     - (5 x 144 + 64) x 0.0729 / 16.8 = 3.40
     - 2 x 1.08 + 3.40 = 5.56, so 5.616

Across the core's 239.76 um, the west strip and the lookup macros take 10.8 + 4 x 16.72 + 3 x 3.888 = 89.34 um, and
the banks and the east strip 4 x 8.36 + 3 x 5.616 + 10.8 = 61.09 um, which leaves 89.33 um between them for the
solver and the crossbar. The lookup macros leave 119.88 - 84 = 35.88 um above them for ``brm_csr``, and the bank rows
leave 119.88 - 2 x 33.6 = 52.68 um between them for the bank logic. Soft blockages keep global placement out of
the channels, so that they take only hold and repair buffers. Macros sit flush with the core edges, since rows under
14 um beside a macro get no tap.

Pins sit on every eighth track, on M4 on the west and east edges and on M5 on the north and south edges.

- West: ``rast_dose`` lanes 0 to 3 below the controls and lanes 4 to 7 above, centred on the edge.
- North: the AHB group centred at 30% of the die width, over the lookup macros, with ``hclk`` in its middle.
- East: each link group's nine pins together with its clock in the middle, group 0 northmost, one empty slot between
  groups, centred on the edge.
- South: ``core_clk`` in the middle, with the reset, test and scan pins beside it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 5.4
   * - M8
     - horizontal
     - 1.8
     - 6.0
   * - M9
     - vertical
     - 1.8
     - 6.0

M6 and M8 both run east-west, so the M7 straps join the lower grid to the M8 and M9 mesh. The block's supply pins are
on M9. Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 of 0.114 um, because the default
arrays break the deck's cut spacing. Each macro's M4 supply pins get their own M5 straps at 2.7 um, tied to the M6
straps that cross the macro. Signals stay on M2 to M7.

The pitches follow the rows and the bumps. On M5 to M7 a pitch of 5.4 um is 20 rows and holds one strap of each
rail. On M8 and M9 a pitch of 6.0 um is two straps of 1.8 um with 1.2 um between them, so the mesh covers 60% of both
layers and a 16 um bump pad spans two or three straps of its rail. Below the mesh the grid takes 20% of M7
(2 x 0.544 / 5.4), 11% of M6 and 4% of M5 from the signal routing.

For the IR drop we take the sustained workload's logic power plus 3.0 mW per lookup macro and 2.0 mW per bank
(28 mW of macros). With 20 to 30 mW of logic on a core of 0.0287 mm2 this is 1.7 to 2.0 W/mm2. Run ``closure-r1``
gives 48.6 mW at TT, 20.6 mW of logic and 28.0 mW of macros, or 1.69 W/mm2. The grid is fed at
bump sites 50 um apart or closer per rail, over the bump's footprint on M9, so that the figure is real.

The first grid had straps of 1.6 um at 10.8 um on M8 and M9 and M7 at 10.8 um. On the routed database of run
route-t2, with the specification's macro power, it dropped 3.1% on VDD and 3.9% on VSS (run signoff-t2, an
OpenROAD analysis with sign-off's script, resistances and feed points). M7 to M9 have about 0.4 ohm a square, and
most of the loss was in M8, M9 and their vias near the feed points. M8 and M9 carry no signal, so their straps
widened to 1.8 um (the rules allow 2.0) at 6.0 um, and M7 went to 5.4 um. With straps of 2.0 um at 6.0 um the same
analysis read 1.35% on VDD and 1.63% on VSS. The figure that counts is sign-off's ir check on the final run. In run
``closure-r1`` it is 1.34% (9.36 mV) on VDD and 1.72% (12.1 mV) on VSS, against 3% per rail (21 mV at the 0.70 V of
the typical corner).

Budgets
-------

- West edge: a ``rast_*`` path has 892.857 - 580 - 25 = 288 ps inside the block before OCV. The budget counts from
  the mean clock arrival at the registers, so the tree's insertion delay is not part of it, and the input and
  ``rast_ready`` flops sit at the pins. Sign-off allows a port register 5% of the period (44.6 ps) away from the
  mean, which would leave 243 ps. Run ``closure-r1`` measured 23 ps at SS.
- Link: a word lasts one core period (892.857 ps) and is marked by one edge of its group's clock. Every data
  transition lies within 30 ps of that edge at the pins, at SS and at FF, so the receiver sees at least
  892.857 - 2 x 30 = 833 ps of each word before the board's own spread. The constraints set the window as an output
  delay of -30 ps (maximum) and +30 ps (minimum) against ``fclkg`` at its pin, compared on the launching core edge,
  and the 1 ps of clock uncertainty leaves 29 ps on each side. Data and clock share the tree down to the group's
  leaf, so only the nine launch chains can differ, and they are one cell type each, placed alike beside their pins.
  The four group clocks must lie within 150 ps of one another. Run ``closure-r1`` measured -2.8 to +7.9 ps at SS,
  -1.1 to +3.2 ps at FF and group clocks within 2.7 ps.
- Stall bound: a beat stays in the request registers for as many cycles as its busiest bank has distinct rows, so
  it stalls for that number less one. Under the map rules no beat stalls, and a whole shot takes 514 cycles against
  560, which leaves 46 cycles for stalls.
- Latency: 11 cycles by the stage table, 13 for beats 0 and 1 of a shot, against 22.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``core_clk``
     - port ``core_clk``
     - 892.857 ps
     - uncertainty 25 ps setup, 10 ps hold
   * - ``fclk0`` to ``fclk3``
     - divide by two from ``core_clk``, on ports ``blk_clk0`` to ``blk_clk3``
     - 1785.714 ps
     - ``blk_dg`` timed against ``fclkg`` at the pin, both edges, within 30 ps
   * - ``hclk``
     - port ``hclk``
     - 4.0 ns
     - asynchronous to ``core_clk``, uncertainty 100 ps setup, 10 ps hold

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clock pins run at 100 MHz.

Clock tree
~~~~~~~~~~

The core_clk tree is built by ``flow/cts.tcl`` and ``flow/cts_post.tcl`` around the stock tree builder, with
``BUFx12`` buffers and clock wires estimated as M5. Insertion delay must stay within 350 ps and skew within 80 ps at
every corner.

The 80 ps of skew is 9% of the period, on top of the 25 ps of setup uncertainty. The insertion cap bounds what the 5%
derates cost: a launch and a capture clock path that share nothing of a 350 ps tree lose 0.10 x 350 = 35 ps between
them, and less where they share a branch. The insertion delay costs no port budget, since the budgets count from the
mean arrival, but the chip must balance it. Run ``closure-r1`` measured 304.8 ps of insertion and 44.2 ps of skew at
SS (own check ``clock_tree``).

- The 20 macro clock pins are taken off ``core_clk`` before the tree is built and hung on the register tree after
  it, each on a copy of the nearest leaf buffer, so that the SRAMs are clocked with their registers rather than on a
  tree of their own, which would cost thousands of hold buffers.
- Each link group's nine launch chains (flop, inverter, output buffer) stand in the row beside their pins, with
  every other load moved behind a buffer of its own, and the group is clocked from a leaf of its own. All four
  groups hang from one branch, so their clocks lie close together.
- The tree step's own repair is skipped. The constraints are read again once the tree is built, so that the port
  budgets count from the measured mean clock arrival, and setup and hold are repaired then. Hold gets 10 ps of
  margin, and 20 ps at the SRAM clock pins, because the SRAM paths lost most between the estimate and extraction at
  the fast corner (0.09 ps left at the bank write data in run ``signoff-t2``). A flat 20 ps put a hold buffer on
  nearly every scan path in run ``full-r1`` (11,238 hold buffers, against 4,332 in run ``closure-r1``). The worst
  hold of run ``closure-r1`` is +1.5 ps at FF, from ``scan_in[1]`` to the first register of chain 1, after three
  threshold swaps of the ECO stage.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``brm_clock_gate`` around ``ICGx1_ASAP7_75t_L``, with its test enable on
``test_mode | scan_en``. Each solver lane has one on its stage registers (enabled by ``front_run`` or reset) and one
on its line buffer, the solver's configuration latch has one, and each bank has one on its occupancy bits (enabled by
a write, a drain, ``clear_all`` or reset), so a stalled or idle lane and an idle bank do not toggle. The macro clock
pins take ``core_clk`` directly.

With ``test_mode`` high and ``scan_en`` low the slice keeps running with every clock gate open. Each lane's line
buffer then shifts at every core edge rather than with each beat, so a beat less than a grid row after a gap in
traffic can take its lower spreads from another beat, and a conflict stall no longer holds the solver stages. Lanes
given equal doses still send equal levels. The testbench checks this in ``test=bunched``.

Scan
----

The block has full scan with 16 chains, ``scan_in[k]`` to ``scan_out[k]``. The flow swaps every flop for ``SDFHx1``
after synthesis and stitches the chains by location after global placement, since the platform's scan insertion does not
work on ASAP7. It then builds its own ``scan_en`` tree (``flow/fanout_tree.tcl``) in place of the placer's buffering,
with at most 16 ``SE`` pins on each leaf buffer. The tree closes the slew at the ``scan_en`` pins of ``brm_csr`` that
was open in run ``signoff-r1``, and run ``closure-r1`` has no pin over its slew limit. ``SDFHx1`` has only an inverted
output, so a chain inverts at every stage. Chains 0 to 14 hold the ``core_clk`` registers and chain 15 the ``hclk``
registers, so no chain mixes clock domains. Each synchronizer's two stages and each link group's nine launch flops are
shifted as one unit, and no chain ends on a synchronizer's first stage. In ``shift`` mode ``test_mode`` bypasses both
reset synchronizers and opens every clock gate, and both clocks run at 100 MHz. ASAP7 has no scan flop with an
asynchronous reset, which is why every reset in the design is synchronous. Each ``scan_in`` pin drives a buffer beside
it. The tester holds both resets inactive while shifting, and the shift constraints hold them at 1.

RTL freeze
----------

The RTL is frozen as of commit ``af1be63``, its last change (``NEIGHBOR_TAPS`` 2). The freeze was declared once
sign-off's rtl check had found the netlist of the synthesis of commit ``fd1d089`` equal to it (run ``rtlchk``; 149
of 28,734 compare points rest on random cycles, 161 in run ``closure-r1``). The testbench covers 99.5% of lines and
99.3% of branches (run ``closure-r1``). From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, and CI runs coverage too.

The outline is frozen with it: 444 rows (``FLOORPLAN_ROWS``), a core of 239.76 x 119.88 um that the cells and
macros of the synthesized netlist fill to 54% at the floorplan, in a die of 248.40 x 124.20 um. The sign-off
configuration holds the die and core sides as goals.


Speed grade 1232
----------------

The chip's faster bin runs the column at a shot rate of 2.2 MHz, so ``core_clk`` runs at 560 x 2.2 MHz =
1.232 GHz (811.688 ps) and the forwarded clocks at 616 MHz. Cycle counts do not change: a shot still takes at most
560 cycles and a beat at most 22 cycles of latency. The grade is a configuration of its own, ``brm_slice_1232``, and
a layout of its own in the outline and pin positions of release 1.0, so that the chip can place either grade.
Releases 1.0 and 1.1 stay as they are, and ``make`` still builds release 1.0's database.

Function
~~~~~~~~

The grade implements release 1.1, that is the frozen RTL with the convergent rounding patch (``make eco-src``). The
testbench, the reference model and the patch are the ones of release 1.1 and are not changed for the grade. The
grade's design file (``make grade-design``) gives ``core_clk`` 0.811688 ns, and the testbench takes the period from
``+period_ns``. A change of RTL for speed is made only where a placed or routed report shows a path that no physical
fix reaches. Such a change is a second patch in ``grade1232/``, applied after the rounding patch to the grade's own
copy. The testbench must pass on it unchanged, the crossbar grant stays a one-cycle path, and the latency stays
within 22 cycles (13 today, so up to 9 stages are free on the path from capture to pin). A stage between a crossbar
request and its bank write moves the late rule's safe distance, so the bank pipeline model is run again after such a
change, and the distance must stay within one bank row (8 beats).

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Grade 1232
   * - ``core_clk`` period
     - 892.857 ps
     - 811.688 ps
   * - ``rast_*`` outside the block
     - 580 ps
     - 580 ps
   * - ``rast_*`` inside the block, less 25 ps of uncertainty
     - 288 ps
     - 206.7 ps
   * - Forwarded clock, bit time, half bit at the board
     - 560 MHz, 892.857 ps, 446.4 ps
     - 616 MHz, 811.688 ps, 405.8 ps
   * - Link window at the pins
     - ±30 ps
     - ±30 ps
   * - Longest ``set_max_delay`` (crossings, resets)
     - 890 ps
     - 810 ps
   * - ``hclk``, AHB-Lite budget
     - 250 MHz, 1.8 ns
     - unchanged
   * - Scan port budgets in ``func``
     - 446 ps
     - 446 ps
   * - Macro power for the IR drop
     - 3.0 and 2.0 mW
     - 3.3 and 2.2 mW
   * - Insertion, skew, SLVT share
     - 350 ps, 80 ps, 32%
     - unchanged

- West edge: the 580 ps of the rasterizer are the delay of the chip's repeated routes at SS, which the faster bin
  keeps, so they do not scale with the period. The block keeps 811.688 - 580 - 25 = 206.7 ps. Every ``rast_*`` input
  goes straight into a flop at its pin and ``rast_ready`` leaves a flop through at most one buffer.
- Link: a word lasts one core period, and the window at the pins stays ±30 ps, so the receiver sees at least
  811.688 - 2 x 30 = 751.7 ps of each word. The board recentres each group by half a bit, 405.8 ps.
- Crossings: every bound of 810 ps is within one period of the faster clock, so a Gray-coded pointer is still sampled
  at most one change apart.
- Clock tree: release 1.1 has 307.2 ps of insertion and 44.2 ps of skew at SS (run ``release-1.1``). Useful skew is
  therefore bounded by the skew cap, with 80 - 44.2 = 35.8 ps of headroom, and not by the insertion cap's 42.8 ps.
- Power: 4 x 3.3 + 8 x 2.2 = 30.8 mW of macros, and release 1.1's 20.6 mW of logic scaled by the clock to about
  23 mW, give about 54 mW at TT. Release 1.1's drop of 1.72% on VSS then becomes about 1.9%, under 3%.

Every core path of release 1.1 within 81.2 ps of its period must gain. Paths on ``hclk``, the AHB budget and the link
window lose nothing. The classes expected to bind are the lookup read into the solver's second stage, the solver's
multiplier stages, the rasterizer registers at the west pins, the crossbar grant into all eight lanes, the bank write
logic between the two bank rows, and the bounded crossings. Each class is read at placement with scan flops, clock
gates, OCV and uncertainty in (``grade1232/paths.tcl``), and fixed at its cause. The levers, in order, are placement
of the port registers and the grant logic, macro places and pin access inside the outline, threshold voltage within
32% SLVT, useful skew within the skew cap, synthesis settings, and only then RTL.

Hold
~~~~

More SLVT cells make hold at FF harder. The scan inputs keep release 1.1's port budgets, with no external hold
delay, and get their hold margin from delay cells on the ``scan_in`` paths, placed by the flow's hold repair. These
paths have the whole shift period for setup. No hold margin of the grade comes from a late threshold swap or a
changed input delay.

The flow's repair reads these port paths with estimated clock wires, and in run ``grade-r1`` routing and extraction
took up to 13 ps from them: the registers behind ``scan_in`` and ``rast_*`` stand late on the tree (up to 34.5 ps
after the reference register at FF), and the routed clock wires moved that difference. The grade's tree step
(``grade1232/cts_post.tcl``) therefore gives the clock pins of those registers more hold uncertainty in the flow
than the constraints hold, as the flow does for the SRAM inputs: 25 ps behind ``scan_in``, where repair can add
delay cells freely (127 ps or more of setup at SS in ``func``), and 15 ps behind ``rast_*``, whose setup slack at
SS (25 to 60 ps in ``grade-r1``) bounds what repair may add. Sign-off reads the constraints unchanged.

Write row fanout
~~~~~~~~~~~~~~~~

One bit of each bank's write row register selects among the bank's 128 occupancy flags and decodes its row, 116 to
141 loads at global placement. The placement repair drove them from one large buffer, which in ``grade-r1`` read
0.3445 ns of slew at FF after extraction (limit 0.32 ns) and carried the bank write mask class at SS. After global
placement each such register gets a fanout tree by location (``grade1232/write_row_tree.tcl``), built as release
1.0's scan enable tree: leaves of at most 16 loads at the centre of their loads.

Layout
~~~~~~

The die (248.40 x 124.20 um), the pin sides, the pin order and the pin shapes are release 1.0's, and the grade's
``[frozen]`` table holds them against release 1.0's final database. The grade's floorplan is release 1.0's
(``FLOORPLAN_ROWS`` 444, the same pin and macro scripts). The mean ``core_clk`` insertion can move, and the
integration notes give it against release 1.1's, because the chip balances the rasterizer's clock against it.

Spare cells
~~~~~~~~~~~

The grade carries spare cells for metal-only ECOs, which releases 1.0 and 1.1 lack. ``grade1232/spares.tcl`` places
them after global placement and scan stitching, on a grid of 16 um over the core. A grid point inside a macro or its
halo is skipped, so the clusters cover the logic region only. Each cluster stands abutted in one row at its grid
point.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 1
   * - Buffer
     - ``BUFx4_ASAP7_75t_R``
     - 1
   * - NAND, NOR
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
   * - AND-OR-invert
     - ``OAI21x1_ASAP7_75t_R``
     - 1
   * - Mux
     - ``AO22x1_ASAP7_75t_R``, with the cluster's inverter on the select
     - 1
   * - Flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - Tie
     - ``TIELOx1_ASAP7_75t_R``, holding every spare input low
     - 1 (not counted)

- Every spare input is tied low by its cluster's tie cell, and every output is left open. The gates, ties and tie
  nets are ``dont_touch`` and the cells are placed ``FIRM``, so repair, the tree step and legalization leave them
  where they are.
- A spare flop's clock pin joins ``core_clk`` at the port's net, ahead of every clock gate, so the tree builder
  clocks it from an ordinary leaf. The flops are not ``dont_touch``, because the tree builder stops on a
  ``dont_touch`` clock sink. Their ``D``, ``SI`` and ``SE`` are tied and ``QN`` is open, so they belong to no scan
  chain. The tree builder gives some of them leaves of their own and balances those to the latest registers with
  dummy loads, which took four spare flops past them at SS (run ``release-1.2``, 81.1 ps of skew). The grade's ECO
  therefore makes a leaf buffer whose flops are all spares the SL cell of its footprint, about 9 ps earlier at SS
  (run ``release-1.2-eco``).
- An ECO reaches a spare on the metal layers alone. The spare's pins are taken off the tie net and joined to the
  nets of the change, the wires of every touched net are removed, and those nets are routed again incrementally
  (global route with ``-start_incremental`` and ``-end_incremental``, then detailed route), as a variant of its own
  from the final database. Its ``[frozen]`` table then holds ``base_layers``. A spare flop that must be scanned is
  spliced into the nearest chain by the same means, and the scan shift check then runs on the new order.
- ``grade1232/check_spares.tcl``, part of the grade's floorplan and scan check, counts the spares (0.8% to 1.5% of
  the logic cells), checks that each cluster is complete, tied, unloaded, held in place and out of the chains, and
  that every point of the logic region lies within one pitch of a cluster. The channels between macros (1.73 and
  3.46 um wide) are narrower than a cluster (3.67 um) and are left out of that spread.
