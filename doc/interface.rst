Interface of brm_slice
======================

The slice takes eight 8-bit doses per core cycle from the rasterizer on its west edge, repairs and spreads them, and
sends 4-bit doses to the blanker over four source-synchronous DDR lane groups on its east edge. Control registers and
the defect map are reached over AHB-Lite on the north edge. This note gives what is seen at the ports and registers.
The pipeline behind them is in the plan.

Beams and beats
---------------

The slice serves 4,096 beams on a 64 x 64 grid. Beam ``n`` sits in grid row ``n[11:6]`` and column ``n[5:0]``. A beat
is eight neighbouring beams of one row: beat ``b`` holds beams ``8b`` to ``8b+7``, and lane ``i`` of the beat is beam
``8b+i``. A shot is 512 beats, always in order 0 to 511.

Ports
-----

All ports are synchronous to the clock named in the table, except the resets and the scan and test controls.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     - ``core_clk``
     - Core clock, 1.12 GHz (892.857 ps)
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     - Core domain reset, active low
   * - ``rast_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - A beat is offered
   * - ``rast_ready``
     - out
     - 1
     - west
     - ``core_clk``
     - The slice takes the offered beat at this edge. Driven straight from a flop
   * - ``rast_dose``
     - in
     - 64
     - west
     - ``core_clk``
     - Dose of lane ``i`` in bits ``8i+7:8i``
   * - ``rast_tag``
     - in
     - 8
     - west
     - ``core_clk``
     - Shot tag, taken from beat 0 of each shot
   * - ``rast_last``
     - in
     - 1
     - west
     - ``core_clk``
     - Marks the last beat (511) of a shot
   * - ``blk_clk0`` to ``blk_clk3``
     - out
     - 1 each
     - east
     - ``fclk0`` to ``fclk3``
     - Forwarded clock of lane group ``g``
   * - ``blk_d0`` to ``blk_d3``
     - out
     - 8 each
     - east
     - ``fclk0`` to ``fclk3``
     - Data of lane group ``g``, edge aligned to ``blk_clkg``, both edges
   * - ``hclk``
     - in
     - 1
     - north
     - ``hclk``
     - AHB clock, asynchronous to ``core_clk``. ``hclk`` may run at any frequency up to 250 MHz and half of
       ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - async
     - AHB domain reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - north
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 
     - north
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - north
     - ``hclk``
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - south
     - 
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - 
     - Test mode: bypasses the reset synchronizers and enables every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - south
     - 
     - Scan chains. ``scan_out`` is driven low until scan is inserted

The rasterizer keeps ``rast_dose``, ``rast_tag`` and ``rast_last`` stable while ``rast_valid`` is high and the beat
has not been taken. A beat is taken at each rising edge of ``core_clk`` where ``rast_valid`` and ``rast_ready`` are
both high. ``rast_valid`` may fall before its beat is taken, and that beat is then not taken.

Defect record
-------------

Each beam has a 32-bit record in the defect map. The map is written over AHB and cannot be read back.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``state``
     - 0 good, 1 repaired, 2 dead, 3 reserved (handled as dead)
   * - 13:2
     - ``spare``
     - Beam that takes this beam's dose, for a repaired beam. Zero for any other state
   * - 14
     - ``offset``
     - Shot of the spare's dose, for a repaired beam: 0 the same shot, 1 the next shot. Zero for any other state
   * - 30:15
     - reserved
     - Written as zero
   * - 31
     - ``parity``
     - XOR of bits 30:0, so that the XOR of all 32 bits is 0

The slice decodes ``state``, ``spare`` and ``offset`` from their bits alone and reads the reserved bits only through
the parity check. ``spare`` and ``offset`` are used only when ``state`` is 1. A record whose 32 bits have odd parity
is handled as a dead beam and sets the parity flag of its shot, not the dead flag. The all-zero record is a good
beam. The map RAM is neither cleared nor loaded by a reset, so every record must be written after power-up.

Map rules
~~~~~~~~~

A map must keep three rules. The slice does not check them when the map is written, so the tool that writes the map
must, and the reference model checks every map that it is given against the same rules.

1. A spare is a good beam.
2. A spare serves at most one repaired beam.
3. Within one beat, the spares of the repaired lanes lie in different banks, or in one row of one bank with one
   offset. The bank of spare ``s`` is ``s[5:3]`` and its row is ``s[11:6]``.

A map that breaks rule 3 still works, with conflict stalls (see Where requests meet). A map that breaks rule 1 or 2
loses dose. A spare that is not good when its pending dose is drained sets the not-good flag. Two pending doses for
one spare in one shot leave only the later write, and no flag is set, because the slice keeps no per-beam occupancy.
A repaired beam whose spare is late (see Lateness) also loses its dose, so the tool should give a spare with offset 0
a later beat than its repaired beam.

Lateness
~~~~~~~~

A repaired beam in beat ``b`` with offset 0 whose spare lies in beat ``spare[11:3] <= b`` is late: its dose is dropped
and the late flag is set in the trailer of the shot. A spare one beat or more ahead in the same shot, or any spare with
offset 1, is never late. The derivation is in the plan.

Map load
~~~~~~~~

The record of beam ``n`` is written to ``0x4000 + 4n``. The lookup macros hold four records to a row: beam ``n`` sits
in macro ``{n[11], n[2]}``, row ``n[10:3]``, bits ``32p+31:32p`` with ``p = n[1:0]``. A row is written to its macro
only when its last record is written, so the map is loaded in rows of four.

- Write beams ``4k`` to ``4k+3`` in that order. The write of the fourth record (``n[1:0] = 3``) writes the row, with
  positions 0, 1 and 2 taken from the last records written to those positions, from whatever row they came. A single
  record is changed by writing its whole row again.
- Every write is taken as one 32-bit word at its address. ``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are not
  used, so single transfers and incrementing bursts load the same records.
- A write is taken with no wait state while the map FIFO (eight records) has room, and with wait states while it is
  full. A whole map is 4,096 writes, at least 4,096 ``hclk`` cycles (16.4 us at 250 MHz).
- While the core link is not open (``STATUS[0]`` reads 0), a map write ends with an ERROR response and is dropped. A
  core reset loses every map write that has not reached the macros, including writes that end with OKAY up to five
  ``hclk`` cycles after ``core_rst_n`` falls, so rewrite the map after every core reset.
- ``STATUS[2]`` reads 1 while written records still wait in the map FIFO.
- Write the map with ``CTRL.enable`` low, since records already read ahead keep their old value (see Where requests
  meet). After a pause with enable low the lookup starts again at beat 0, so it reads the new map. To change the map
  while shots run, write ``CTRL.enable`` 0, wait until ``STATUS[1]`` reads 0 and then until the shot in progress, if
  any, has had its last beat taken, and write the map.

Worked example
~~~~~~~~~~~~~~

Beam 1234 is defective, and its spare is beam 1298, one grid row below it, in the same shot.

.. list-table::
   :header-rows: 1

   * - Item
     - Beam 1234 (repaired)
     - Beam 1298 (spare)
   * - Grid row, column
     - 19, 18
     - 20, 18
   * - Beat, lane
     - 154, 2
     - 162, 2
   * - Record
     - ``0x80001449``
     - ``0x00000000`` (good)
   * - AHB address
     - ``0x5348``, third write of the row ``0x5340`` to ``0x534C``
     - ``0x5448``
   * - Lookup macro, row, bits
     - 0, 154, 95:64
     - 0, 162, 95:64

The record of beam 1234 splits into these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31
     - ``parity``
     - 1, because bits 30:0 (``0x00001449``) hold five ones
   * - 30:15
     - reserved
     - 0
   * - 14
     - ``offset``
     - 0, the same shot
   * - 13:2
     - ``spare``
     - ``0x512`` (1298)
   * - 1:0
     - ``state``
     - 1, repaired

The spare's beat (162) is eight beats after the repaired beam's (154), so the request is not late. It goes to bank
``1298[5:3] = 2``, byte ``1298[2:0] = 2``, row 20 of the shot's parity. The map keeps rule 1 because beam 1298 is
good, rule 2 if no other repaired beam names 1298, and rule 3 if no other repaired lane of beat 154 asks bank 2 for
another row or offset.

With ``FS`` 240, a dose of 200 on beam 1234 and 0 on beam 1298, and no dose above ``FS`` among their neighbours, beam
1234 sends level 0 in word 155 of the shot (the header is word 0). Beam 1298 receives the pending dose 200. Its low
bits are ``1000``, a tie between 12 and 13, so it sends the even level 12 in bits 11:8 of word 163, which is
``blk_d1[3:0] = 0xC`` (release 1.0 sent 13). A dose of 216 gives 14, and so does 232. With offset 1 the record is
``0x00005449`` (bit 14 set, parity 0), and the dose reaches beam 1298 in the next shot.

The full scale is rounded by the same rule. With ``FS`` 104 (``0110 1000``) a beam above full scale sends 6, not 7,
and with ``FS`` 120 it sends 8.

Dose processing
---------------

The active configuration is ``FS`` and the weights ``w[pass][tap]`` of the pass (0 primary, 1 redundant) and tap
(0 right ``n+1``, 1 lower ``n+64``, 2 lower-right ``n+65``, 3 lower-left ``n+63``). Taps 0 to ``NEIGHBOR_TAPS-1``
are used. For each beam ``n`` with dose ``d`` in the shot:

- The excess is ``e = max(0, d - FS)``.
- A spread to tap ``t`` is ``floor(e * w[pass][t] / 256)``. A spread whose target leaves the grid (column 63 to the
  right, column 0 to the left, row 63 downwards) is dropped, and when it is nonzero the edge flag is set.
- ``r(n)`` is the sum of the spreads that beam ``n`` receives from its neighbours in the same shot.
- A good beam uses pass 0. Its direct dose is ``min(d, FS) + r(n)``.
- A repaired beam uses pass 1 for its own spreads and is blanked (direct dose 0). It sends
  ``min(d + r(n), FS)`` as pending dose to its spare in shot ``current + offset``, unless the request is late.
- A dead beam, or one whose record failed parity, is blanked and spreads nothing. If ``d + r(n)`` is nonzero on a
  dead beam the dead flag is set.

A good beam then takes its pending dose ``p``, if any was written for it in this shot, and sends
``q = min(15, round(min(direct + p, FS) / 16))`` on 4 bits. A beam that is not good sends 0. Pending dose found on a
beam that is not good is dropped, and when nonzero sets the not-good flag.

The rounding is convergent (round half to even). A sum whose low four bits are ``1000`` lies exactly halfway between
two levels and goes to the even one, and every other sum goes to the nearer level. Rounding a clamped sum gives the
same level as clamping to the rounded full scale, so the output stage compares the rounded sum with the rounded
``FS``. Release 1.0 rounded every tie up.

.. list-table::
   :header-rows: 1

   * - Sum ``min(direct + p, FS)``
     - Low bits
     - Level ``q``
   * - 39
     - ``0111``
     - 2
   * - 40
     - ``1000``, tie between 2 and 3
     - 2
   * - 41
     - ``1001``
     - 3
   * - 56
     - ``1000``, tie between 3 and 4
     - 4
   * - 248 and above
     - any
     - 15

Link
----

A shot is sent as a header word, one word per beat in beat order, and a trailer word. A shot that was cut short (see
Framing) with an odd number of beats gets a padding word before its trailer, so that every shot has an even number of
words. Words are 32 bits, and group ``g`` carries bits ``8g+7:8g`` of each word on ``blk_dg[7:0]``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 31:8, 7:0
     - ``24'hA5C35A``, shot tag
   * - beat
     - ``4i+3:4i``
     - 4-bit dose ``q`` of lane ``i``
   * - padding
     - 31:0
     - zero; not a beat and not counted
   * - trailer
     - 31:27, 26:21, 20:13, 12:0
     - ``5'b10110``, flags, shot tag, beam count

The beam count is eight times the number of beat words of the shot (4,096 for a whole shot). The flags are, from bit
21 upwards: late, not good, dead, edge, framing, parity. A beat word can hold the same bits as a trailer, so a receiver
finds the trailer of a cut shot only by its framing flag, the header's tag and a beam count of eight times the beat
words received.

Each group's forwarded clock ``blk_clkg`` toggles at every core edge that sends a word, and the group's data change at
that same edge. Both edges of ``blk_clkg`` therefore mark words, and the bit time is one core period (893 ps). No word
is sent at a core edge where the clock does not toggle. Every shot has an even number of words, so the clocks are low
between shots. After a core reset all four clocks and all data are low.

A whole shot under the map rules takes 514 core cycles at the pins in sustained traffic. A conflict stall adds one
cycle without a word. After a shot cut by a framing error, after a core reset and when enable rises after a pause,
``rast_ready`` stays low for about seven cycles while the defect lookup restarts, so the first shot after a
resynchronization takes a few cycles more.

Framing
-------

After a core reset the input takes and drops beats up to and including the next beat with ``rast_last``, and then
counts the following beat as beat 0. A framing error is a ``rast_last`` on a beat other than 511, or a beat 511 without
``rast_last``. The shot is then closed after that beat with its beam count and the framing flag, and the input drops
beats up to and including the next ``rast_last`` before it starts again at beat 0. No pending dose of a cut shot, or
pending dose written for it by the shot before, reaches a later shot: all pending dose is discarded once the cut shot's
last beat has drained.

Registers
---------

Every access is a 32-bit access to the word at ``haddr[15:2]``. ``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are
not used. Plain registers answer with no wait state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] enable
     - 0
   * - 0x0004
     - ``FULL_SCALE``
     - RW
     - [7:0] FS
     - 240
   * - 0x0008
     - ``WEIGHT_PRIMARY``
     - RW
     - [7:0] right, [15:8] lower, [23:16] lower-right, [31:24] lower-left
     - 0x20204040
   * - 0x000C
     - ``WEIGHT_REDUNDANT``
     - RW
     - as ``WEIGHT_PRIMARY``
     - 0x18183030
   * - 0x0010
     - ``STATUS``
     - RO
     - [0] core link open, [1] configuration update in flight, [2] map FIFO not empty
     - 0
   * - 0x0014
     - ``IRQ_STATUS``
     - RW1C
     - [5:0] flag seen: late, not good, dead, edge, framing, parity
     - 0
   * - 0x0018
     - ``IRQ_ENABLE``
     - RW
     - [5:0]
     - 0
   * - 0x0020 to 0x0034
     - ``COUNT_LATE``, ``COUNT_NOT_GOOD``, ``COUNT_DEAD``, ``COUNT_EDGE``, ``COUNT_FRAMING``, ``COUNT_PARITY``
     - RO
     - [15:0] shots whose trailer carried the flag, saturating
     - 0
   * - 0x0038
     - ``COUNT_SHOTS``
     - RO
     - [15:0] trailers sent, wrapping
     - 0
   * - 0x4000 to 0x7FFC
     - ``MAP``
     - WO
     - record of beam ``n`` at ``0x4000 + 4n``
     - none

Bits outside the listed fields read 0, and writes to them are ignored. Unmapped addresses read as zero, and writes to
them or to read-only registers are ignored, all with an OKAY response.
A read of the map window returns zero.

``ahb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is nonzero. An ``IRQ_STATUS`` bit is set when a counter update
from the core reports a trailer with that flag since the previous update, also once its counter has saturated. The
counters live in the core domain, are cleared by a core reset and reach the registers within 16 ``hclk`` cycles after
each trailer.

Configuration
~~~~~~~~~~~~~

``CTRL``, ``FULL_SCALE`` and the weights form one configuration set. A write to any of them sends the whole set to the
core. A write while an earlier set is in flight is sent after it, so the core may skip sets written in quick
succession, and the last one written always reaches it. The core takes the set it has received at the first beat of
the next shot, so one shot never mixes two settings. ``CTRL.enable`` is taken between shots: with enable low the input
finishes the shot in progress and then holds ``rast_ready`` low. While the input drops beats, enable low holds
``rast_ready`` low at once, and the drop goes on when enable rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Lookup macro port
     - Map row write and record lookup in the same cycle
     - The map write wins. The lookup reads in a later cycle and returns the row as written. Records already read
       ahead (up to eight beats) keep the old value, so the map should be written with the core disabled
   * - Bank write port
     - Several lanes' requests for one bank in one cycle
     - The round-robin winner's row is written with every request for that row, as one byte-masked write. Requests
       for other rows of that bank hold and compete in the next cycle. The beat stalls for the number of distinct rows
       asked of its busiest bank, less one. The order in which the rows of one bank are written is free and cannot
       be seen at the ports
   * - Bank byte
     - Two lanes of one beat with the same spare
     - The lower lane's dose is written
   * - Bank row
     - Write and drain of one row at one edge
     - Cannot occur: such a request is late and dropped
   * - Occupancy
     - Pending dose on a beam that is not good
     - Dropped, not-good flag when nonzero
   * - Configuration
     - Write during a shot
     - Taken at the first beat of the next shot. A set that reaches the core as beat 0 is taken may apply to that shot
       or to the next
   * - AHB
     - Access while the core is in reset
     - Plain registers answer as usual and hold their values. A configuration write is sent when the core link opens.
       A map write ends with ERROR while ``STATUS[0]`` reads 0. A core reset loses every map write that has not
       reached the macros, including writes that end with OKAY up to five ``hclk`` cycles after ``core_rst_n`` falls,
       so rewrite the map after every core reset
   * - AHB
     - Address phase while ``brm_csr`` is still in its synchronized reset, after ``hresetn`` has risen
     - Held with wait states and carried out when the reset ends
   * - Core link
     - AHB reset alone
     - The registers return to their defaults. The map FIFO and the configuration transfer are closed at both ends and
       reopened after both ends have acknowledged, and ``STATUS[0]`` reads 1 within 32 ``hclk`` cycles after the
       reset ends. Map writes not yet taken by the core are dropped. The core keeps its configuration, and a transfer
       cut by the reset leaves it unchanged or complete
   * - Core link
     - Core reset alone
     - The core returns to the default configuration. ``STATUS[0]`` reads 1 within 32 ``hclk`` cycles after the reset
       ends. The registers then send the whole set again, and it reaches the core within 8 more
   * - Rasterizer port
     - Core reset
     - ``rast_ready`` is low from the third ``core_clk`` edge after ``core_rst_n`` falls (the reset synchronizer
       takes two) until the reset has ended. A beat taken at those first edges belongs to the abandoned shot
