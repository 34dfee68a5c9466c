full-r1: clean build to GDS and a whole sign-off run
====================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a clean clone of commit ``c48c108`` with an empty build
folder: synthesis, floorplan, placement, clock tree, global and detailed route, fill, GDS, the hand-off views and a
whole ``signoff run`` in both modes at SS, TT and FF with extracted parasitics. The sign-off configuration, bench and
documents were brought to commit ``a805081`` before sign-off began; no flow input changed. The flow took 2 h 17 min
and sign-off 35 min (``-j 8``).

.. image:: full-r1.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis
     - 3 min
     - 53,776 cells (48,692 logic cells), 18.3% SLVT; register arrays keep their RTL names
   * - Floorplan
     - 4 min
     - 444 rows, core 239.76 x 119.88 um, 54.02% at start; grid with M8 and M9 at 6.0 um
   * - Placement
     - 16 min
     - 54.3% (the floorplan check of CI on the same commit)
   * - Clock tree and repair
     - 12 min
     - 9,153 hold endpoints, 11,011 hold buffers at a 20 ps margin; setup worst slack +14.6 ps (slow), hold +6.2 ps
   * - Global route
     - 14 min
     - 0 overflow (M2 34%, M3 30%, M7 2%), 503,408 um; 227 more hold buffers; setup worst slack +0.4 ps
   * - Detailed route
     - 73 min on 14 threads, 27.9 GB
     - 22,039 markers after the first pass, then 3,601, 2,821, 116, 9, 1, 1 and 0
   * - Final report (flow's own, extracted, each corner on its own SPEF)
     - 9 min
     - slow setup +11.5 ps, hold +20.6 ps; fast setup +177.8 ps, hold +9.3 ps

The 20 ps hold margin, in place of 10 ps in ``route-t2``, put a hold buffer on almost every scan path (each
``SDFHx1`` drives the next ``SI`` through a short wire), which nearly tripled the hold buffers and raised the first
pass of detailed routing from 14,116 markers to 22,039.

Sign-off
--------

Verdict ``SIGNOFF FAIL``: 25 checks passed, 3 failed (crossings, slack, electrical), 6 not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass: 514 cycles a shot, latency 13; 99.5% of lines, 99.3% of branches; mutants 29 of 30 and 19 of 20;
       the bench on both netlists from four starts
   * - size, structure, equiv, rtl
     - pass: 48,692 logic cells; rtl proves the final netlist against the RTL
   * - crossings
     - fail: ``1 crossings with no [[crossing]] entry: u_csr.u_fifo.write_pointer[3] (hclk) to
       u_csr.u_fifo.u_write_gray_sync.meta[3] (core_clk)``
   * - placement, macros, grid, routing, lvs, drc
     - pass: 58.2% utilization, 64,727 cells placed; 0 router violations; drc 0 violations (91,922 markers in
       rules that stock blocks break too)
   * - power, ir
     - pass: 48.7 mW at TT (28.0 mW of it the macros); drop 1.81% (12.7 mV)
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass: core_clk insertion 274 ps and skew 44 ps at SS, port skew 28 ps, clock slew 32 ps
   * - slack
     - pass in every mode and corner; the check failed only on a stale pending row (the shift reset path, now met)
   * - electrical
     - fail: ``slew/func/SS: 76 pins over; worst u_csr.u_core.counts[104]$_SDFFE_PN0P_/SE 0.5074 ns (at most
       0.32)``, 74 to 76 pins at every corner in both modes; and a stale pending row (``scan_in`` buffers, now
       met)
   * - goals
     - pass: cycles, latency and the frozen outline
   * - record
     - written: ``runs/signoff.csv``

Setup and hold slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +0.0049
     - +0.0094
     - +0.0137
     - +0.0168
     - +0.0174
     - +0.0095
   * - shift
     - +0.5547
     - +0.0204
     - +0.6679
     - +0.0211
     - +0.7291
     - +0.0095

Diagnosis
---------

- crossings: the Gray pointer's top bit equals the binary pointer's top bit, and synthesis now keeps
  ``write_pointer[3]`` for both (before the register arrays were mapped early it kept ``write_gray[3]``). The
  configuration lists that flop as a synchronizer source.
- electrical: all 76 pins are on one net of the ``scan_en`` tree in ``brm_csr``, a ``BUFx10`` driving 101 ``SE``
  pins, itself driven by a ``BUFx2``. Neither the flow's 20% slew margin nor its repair after global routing caught
  it: with extracted parasitics the far pins see 0.51 ns.
