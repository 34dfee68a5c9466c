# brm_slice

`brm_slice` is the fault-aware beam remapper of a multi-beam direct writer's data-path ASIC, with its
source-synchronous blanker link. It takes eight 8-bit beam doses per cycle from the rasterizer, moves the dose of each
defective beam to a spare beam through an 8x8 crossbar into eight reorder banks, spreads dose above full scale to
neighbouring beams, and sends 4-bit doses to the blanker over four DDR lane groups with forwarded clocks. It is one
flat ASAP7 block at 1.12 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros (four 256x128 defect-map macros and eight 128x64
two-port bank macros), controlled over AHB-Lite.

![Routed block: lookup macros west, banks east, 248.4 x 124.2 um](runs/full-r1.png)

The routed block of run `full-r1` (signal on M2 to M7): four lookup macros standing west-centre with their pins to
the east, eight bank macros in two rows along the north and south edges, and the logic between them.

## Targets and results

Figures are from run `signoff-r1`: a whole `signoff run` at commit `0ce4d76` on the database of run `full-r1`
(a clean `make signoff` from an empty build folder) after the ECO stage, on the slow, typical and fast corners
with extracted parasitics, and the own checks on it. The verdict is `SIGNOFF OPEN`: 27 checks pass and one item is
open, slew at the `scan_en` pins of `brm_csr` (signoff/pending), so the block is not signed off. Figures that involve
an SRAM rest on the platform's abstract views, which have one timing view for every corner, and on the
specification's macro power, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per shot at 2% defective beams | at most 560 | 514 | `signoff-r1` (bench) |
| Latency, capture to pins | at most 22 cycles | 13 | `signoff-r1` (bench) |
| Size | about 50,000 instances | 53,776 cells at synthesis (48,692 logic cells); 64,727 cells and 12 macros placed, 11,238 of them hold buffers | `full-r1`, `signoff-r1` |
| `NEIGHBOR_TAPS` | 2 to 4, planned 3 | 2 (54,220 / 57,623 / 60,874 cells at 2 / 3 / 4) | `synth-taps` |
| Outline | 2:1, 54% at start | core 239.76 x 119.88 um, 444 rows, 54.02% at the floorplan; frozen | `full-r1` |
| Utilization | | 58.2% routed (cells 30.2%, taps 0.7%, macros 27.4% of the core) | `signoff-r1` (own script) |
| SLVT share | at most 32% of cells | 10.7% of placed cells | `signoff-r1` (own script) |
| Setup, hold, `func` (ps) | 0 at every corner | SS +4.9 / +9.4, TT +13.7 / +16.8, FF +17.4 / +9.5 | `signoff-r1` |
| Setup, hold, `shift` (ps) | 0 at every corner | SS +554.7 / +20.4, TT +667.9 / +21.1, FF +729.1 / +9.5 | `signoff-r1` |
| core_clk insertion, skew | at most 350 ps and 80 ps at every corner | SS 307.4 / 44.7 ps, TT 234.8 / 39.1 ps, FF 193.9 / 35.6 ps | `signoff-r1` (own script) |
| Link data-to-clock skew | every wire within 30 ps, group clocks within 150 ps | wires -3.4 to +7.9 ps at SS, -1.1 to +3.3 ps at FF; group clocks within 3.0 ps | `signoff-r1` (own script) |
| Global route overflow | 0 | 0 on every layer | `full-r1` |
| Detailed route | no marker | 0 markers; sign-off routing 0 violations | `full-r1`, `signoff-r1` |
| DRC, LVS | kit deck clean beyond a stock block's classes | drc 0 violations on 65 of 325 windows, lvs pass | `signoff-r1` |
| Static IR drop | at most 3% per rail | VDD 1.34% (9.4 mV), VSS 1.81% (12.7 mV); 48.7 mW at TT with 28.0 mW of macros | `signoff-r1` |
| Slew, capacitance | Liberty limits | capacitance met; slew missed at 69 to 75 `SE` pins, up to 0.513 ns against 0.32 ns (open) | `signoff-r1` |
| Routing layers | signal on M1 to M7 | `MAX_ROUTING_LAYER` M7, no signal wire above | `full-r1` |
| Scan shift | every chain on the final netlist | 16 chains of 553 to 640 flops, 0 errors | `signoff-r1` (own script) |
| Four-state reset | no control output unknown after reset | pass | `signoff-r1` (own script) |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | `signoff-r1` |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches | `signoff-r1` |
| Murphi models | pass | message 265,161 states, pipeline 1,773,360 states, both pass | `make model` (`6b1aa0e`) |

## Status

The RTL is frozen at commit `af1be63`, with the outline (444 rows, die 248.40 x 124.20 um). Since then an RTL
change needs a reason from a report, a review or a failing test, and CI runs coverage.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design review table and the integration notes.
- The whole RTL at full size, its reference model, and a self-checking testbench of 12 runs that passes on the RTL
  and on both netlists, with mutants, and at `NEIGHBOR_TAPS` 3 and 4 (`make taps`).
- The flow from RTL to GDS with the project's own floorplan, pins, macros, grid, scan, clock tree and views, run
  clean from an empty build folder (`full-r1`).
- Crossings, equivalence with the synthesized netlist and with the RTL, structure, layout, DRC, LVS, power, IR drop
  and setup and hold in both modes at every corner pass sign-off on that database (run `signoff-r1`).

Open:

- Slew at 69 to 75 `SE` pins of one `scan_en` net in `brm_csr` (a `BUFx10` driving 101 pins), up to 0.513 ns
  against 0.32 ns at every corner. The ECO stage swaps its drivers to SLVT, which moved one pin; a buffering ECO
  needs a detailed route of the whole block (runs `eco-r1`, signoff/pending).
- The locked limits plan 100,000 cells where the requirements plan about 50,000 (signoff/pending).
- Two mutants survive that no port can show: the round-robin pointer of one bank (the order of writes to different
  rows is not visible) and the trailer-kind term of `clear_all` (only a cut shot's trailer carries the framing flag).
- The sign-off DRC ran on 65 of the die's 325 windows, as the command draws them.
- All SRAM timing and power rest on the platform's abstract views and on the specification's macro power, so those
  figures are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `brm_slice` |
| `tb/`, `model/` | self-checking testbench, reference model, macro models and the Murphi models of the bank protocol |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl hooks (floorplan, pins, macros, power grid, scan) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification (`plan.rst`), interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3 and, for `make model` only,
rumur (Debian package).

## Use

| Command | What it does |
|---|---|
| `make check` | the test command, which CI runs: bench and mutants, coverage, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make bench` | `signoff run` on the testbench alone |
| `make taps` | the testbench at `NEIGHBOR_TAPS` 3 and 4 |
| `make reset-x` | four-state reset simulation in Icarus |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, in `build/flow/` |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`), in the flow variant `eco` that sign-off reads |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make signoff` | the flow to GDS, the views, a whole `signoff run` and the own checks (hours; outside CI) |
| `make own-checks` | link skew table, clock insertion and skew, utilization and SLVT share, scan shift through every chain, the four-state reset simulation and the IR drop per rail with its feed points |
| `make macro-views` | the SRAM Liberty that sign-off reads, without the platform's stand-in power |
| `make coverage` | line and branch coverage of the bench |
