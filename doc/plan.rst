Plan of brm_slice
=================

``brm_slice`` is one slice of the beam remapper in a multi-beam direct writer's data-path ASIC. It takes eight 8-bit
doses per core cycle from the rasterizer, moves the dose of each defective beam to a spare beam, spreads dose above
full scale to neighbouring beams, and sends 4-bit doses to the blanker over a source-synchronous DDR link. It is one
flat ASAP7 block with 12 SRAM macros, timed at 892.857 ps (1.12 GHz) at SS, 0.63 V, 100 C. The ports, registers,
record format and link words are in the interface note. This plan is the specification of everything behind them.

Pipeline
--------

All datapath units run on ``core_clk``. Stage numbers count core cycles after the rasterizer beat is captured into the
input register (stage 0). Without a conflict stall the latency from capture to the pins is 11 cycles, against the
limit of 22.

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
     - Direct plus pending dose, clamp to FS, round to 4 bits, header, padding and trailer words
   * - 9
     - ``brm_out``
     - Transport register toward the east edge
   * - 10
     - ``brm_link``
     - Launch flops at the east pins, whose outputs change at the edge that ends stage 10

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
slot ahead of its trailer. The trailer slot of a cut shot carries the framing flag. With ``CTRL.enable`` low the input
finishes the shot in progress and then holds ``rast_ready`` low.

Defect lookup (``brm_lookup``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``fakeram_256x128`` macros hold the 4,096 records. Beat ``b`` uses macro pair ``b[8]``, row ``b[7:0]``. The even
macro of the pair holds lanes 0 to 3, the odd one lanes 4 to 7, with lane ``i`` at bits ``32(i mod 4)+31:32(i mod 4)``
of the row. The lookup reads records in beat order ahead of the doses into a FIFO of eight beats, runs ahead across
the shot boundary, and is flushed and restarted at beat 0 whenever the input resynchronizes. A map row write from the
map FIFO wins the macro port over a lookup read in the same cycle.

Solver (``brm_solver``)
~~~~~~~~~~~~~~~~~~~~~~~

Eight lanes, with ``NEIGHBOR_TAPS`` (2 to 4, planned 3) taps each. Spreading is feed-forward: the excess is taken
from the rasterizer dose only, never from dose a beam receives, so each lane depends only on its own input and on
registered results of its neighbours. The right tap of lane 7 is carried to lane 0 of the next beat. The lower taps
target the next grid row, seven to nine beats later, and are held in a line buffer of flip-flops that is cleared at
beat 0 of every shot. The solver takes the configuration set from ``brm_csr`` when beat 0 of a shot enters stage 2.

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

Each link group has nine launch flops (eight data, one clock divider) of one cell type on one clock leaf. The divider
toggles once for every word sent. Data and clock change on the same core edge.

Control (``brm_csr``)
~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave on ``hclk`` holds the registers. Three crossings join it to the core:

- the configuration set, by a request and acknowledge handshake with the data held stable in a transfer register,
- the map writes, by an asynchronous FIFO of eight records with Gray-coded pointers,
- the counters, back to ``hclk`` by a second handshake.

A link session guards all three (see Resets).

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
  ``session_ack`` high. While open, seeing ``session_ack`` low closes it again.
- The core side starts closed, with its read pointer at 0 and ``session_ack`` low. It arms once it sees
  ``session_req`` low, raises ``session_ack`` when it then sees ``session_req`` high, and closes when it sees
  ``session_req`` low.

Either reset therefore closes both ends before either reopens, and no pointer of an old session meets a pointer of a
new one. The two-cycle low time of ``session_req`` assumes that ``core_clk`` is at least twice as fast as ``hclk``.
When a session opens after a core reset, the AHB side sends the whole configuration set again. The configuration
transfer register has no reset and changes only while its handshake is idle, so a transfer cut by an AHB reset gives
the core either the complete set or nothing.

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
