# brm_slice

`brm_slice` is the fault-aware beam remapper of a multi-beam direct writer's data-path ASIC, with its
source-synchronous blanker link. It takes eight 8-bit beam doses per cycle from the rasterizer, moves the dose of each
defective beam to a spare beam through an 8x8 crossbar into eight reorder banks, spreads dose above full scale to
neighbouring beams, and sends 4-bit doses to the blanker over four DDR lane groups with forwarded clocks. It is one
flat ASAP7 block at 1.12 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros (four 256x128 defect-map macros and eight 128x64
two-port bank macros), controlled over AHB-Lite.

![Routed block: lookup macros west, banks east, 248.4 x 124.2 um](runs/closure-r1.png)

The routed block of run `closure-r1` (signal on M2 to M7): four lookup macros standing west-centre with their pins
to the east, eight bank macros in two rows along the north and south edges, and the logic between them.

## Release 1.0

Release 1.0 is commit `d087328` with the build of run `closure-r1`. A clean `make signoff` from a fresh clone and an
empty build folder gave `SIGNOFF PASS` with every own check passing (`closure-r1`), and
`signoff run signoff/brm_slice.toml --release` on the same build then gave `SIGNOFF PASS` with 30 checks passed,
the planted fault and the recorded figures included (`release-1.0`). The block is signed off.

The hand-off views are built by `make views` (part of `make signoff`) in `build/views/`: GDS, abstract LEF,
Liberty models at SS and FF, the netlist, SPEF at SS and FF, and the SDC of each mode. None of them is committed.
`make check-views` reads each Liberty model at a small top and holds its link window to the skew table
(`doc/link_skew.rst`, generated from `closure-r1`). The integration notes (`doc/integration.rst`) describe the views,
clocks, port budgets, link, resets, scan and power for the chip.

## Release 1.1, in progress

Release 1.1 is release 1.0 with convergent rounding of the dose levels (interface specification, Dose processing),
made as a functional ECO on release 1.0's signed-off database. Its database is built, and its sign-off has one open
item, so it is not signed off and not released.

- `eco/convergent_rounding.patch` changes `brm_out`, the reference model and the testbench in a copy
  (`make eco-src`). The frozen RTL, model, testbench, constraints and flow scripts stay as they are, and
  `make signoff` still rebuilds release 1.0.
- `eco/cones.py` finds the registers whose next state changed by comparing the two RTL designs (9 of 9,110, the LSB
  of each lane's level and of the rounded full scale, plus 12 new registers that carry full scale's bits 2:0), and
  takes their cones from the patched RTL's netlist: 781 cells in place of 57 gates of release 1.0's netlist.
- `eco/rounding.tcl` adds them to a copy of release 1.0's final database in the flow variant `rounding`, places them
  in gaps beside their cones with every release 1.0 cell locked, removes the 52 gates left dead, and routes again
  only the nets whose pins changed and those whose M1 or M2 wires cross a new cell. `eco/timing.tcl` mends timing by
  threshold swaps, and found nothing to mend.
- `signoff/brm_slice_rounding.toml` is the ECO's sign-off configuration: the same locked limits, a `[frozen]` table
  against release 1.0's final database with the removed gates and new registers excepted, `equiv` against the
  patched RTL's netlist, the patched bench, and the ECO's targets as goals. CI runs its lock, design and bench checks.

In run `rounding-r1` a fresh clone (commit `31993d1`) rebuilt release 1.0's database with the figures of `closure-r1`,
and release 1.0's configuration gave `SIGNOFF PASS` (28 passed) on it again, with every own check passing. On the
same build the ECO added 781 cells, removed 52, moved none and routed 1,805 nets again, and its configuration gave 28
checks passed and one failed: `equiv` left 209 registers of the solver's multiplier stages undecided at its fixed
effort and found none that differs. Those stages are release 1.0's gates, untouched by the ECO, and ABC mapped them
afresh in the patched RTL's netlist. The item stands in `signoff/pending` as a fault of the command, and the RTL
proof of `eco/cones.py registers` stands in for it. Release 1.1's views are built in `build/views_rounding/`, and
`make check-views` passes on them (link arcs within 1.26 ps of the skew table at SS and 0.68 ps at FF, as release
1.0's). The release runs of both configurations are still to come.

## Targets and results

Figures are from run `closure-r1`: a clean `make signoff` from a fresh clone and an empty build folder, whose flow
ran at commit `6ee9bc8` and whose ECO, views, whole `signoff run` and own checks ran at commit `66bec46` on the same
build. Sign-off ran in both modes on the slow, typical and fast corners with extracted parasitics. The verdict is
`SIGNOFF PASS` (28 checks passed) and every own check passes, so the block is signed off. Figures that involve an
SRAM rest on the platform's abstract views, which have one timing view for every corner, and on the specification's
macro power, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per shot at 2% defective beams | at most 560 | 514 | `closure-r1` (bench) |
| Latency, capture to pins | at most 22 cycles | 13 | `closure-r1` (bench) |
| Size | about 50,000 instances | 53,776 cells at synthesis (48,692 logic cells); 58,187 cells and 12 macros placed, 4,332 of them hold buffers and 643 the `scan_en` tree | `closure-r1` |
| `NEIGHBOR_TAPS` | 2 to 4, planned 3 | 2 (54,220 / 57,623 / 60,874 cells at 2 / 3 / 4) | `synth-taps` |
| Outline | 2:1, 54% at start | die 248.40 x 124.20 um (30,851 um2, aspect 2.0), core 239.76 x 119.88 um, 444 rows; frozen | `closure-r1` (goals) |
| Utilization | | 56.6% placed | `closure-r1` (own script) |
| SLVT share | at most 32% of cells | 11.8% of placed cells | `closure-r1` (own script) |
| Setup, hold, `func` (ps) | 0 at every corner | SS +4.2 / +10.2, TT +13.6 / +7.9, FF +17.4 / +1.5 | `closure-r1` |
| Setup, hold, `shift` (ps) | 0 at every corner | SS +552.8 / +11.3, TT +667.1 / +7.9, FF +727.6 / +1.5 | `closure-r1` |
| core_clk insertion, skew | at most 350 ps and 80 ps at every corner | SS 304.8 / 44.2 ps, TT 226.9 / 32.7 ps, FF 185.2 / 28.8 ps | `closure-r1` (own script) |
| Link data-to-clock skew | every wire within 30 ps, group clocks within 150 ps | wires -2.8 to +7.9 ps at SS, -1.1 to +3.2 ps at FF; group clocks within 2.7 ps (`doc/link_skew.rst`) | `closure-r1` (own script) |
| Global route overflow | 0 | 0 on every layer | `closure-r1` |
| Detailed route | no marker | 0 markers; sign-off routing 0 violations | `closure-r1` |
| DRC, LVS | kit deck clean beyond a stock block's classes | drc 0 violations on 65 of 325 windows, lvs pass | `closure-r1` |
| Static IR drop | at most 3% per rail | VDD 1.34% (9.4 mV), VSS 1.72% (12.1 mV); 48.6 mW at TT with 28.0 mW of macros | `closure-r1` |
| Slew, capacitance | Liberty limits | 0 pins over at every corner in both modes; worst slew 0.309 ns (limit 0.32), worst load 19.0 fF (limit 23.0) | `closure-r1` |
| Routing layers | signal on M1 to M7 | `MAX_ROUTING_LAYER` M7, no signal wire above | `closure-r1` |
| Scan shift | every chain on the final netlist | 16 chains of 553 to 640 flops, 0 errors | `closure-r1` (own script) |
| Four-state reset | no control output unknown after reset | pass | `closure-r1` (own script) |
| Mutants | 85% and 70% | 29 of 30, 19 of 20; the two survivors are answered by `make mutant-proofs` | `closure-r1`, `proofs-r1` |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches | `closure-r1` |
| Murphi models | pass | message 265,161 states, pipeline 1,773,360 states, both pass | `make model` (`6b1aa0e`) |
| CI time | about 20 minutes | 16 min 12 s on a clean clone with an empty HOME | `ci-r2` |

## Status

The RTL is frozen at commit `af1be63`, with the outline (444 rows, die 248.40 x 124.20 um). Since then an RTL
change needs a reason from a report, a review or a failing test, and CI runs coverage.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst` with the defect-record format), the design review table and
  the hand-off notes (`doc/integration.rst`).
- The whole RTL at full size, its reference model, and a self-checking testbench of 12 runs that passes on the RTL
  and on both netlists, with mutants, and at `NEIGHBOR_TAPS` 3 and 4 (`make taps`).
- The flow from RTL to GDS with the project's own floorplan, pins, macros, grid, scan, `scan_en` tree, clock tree,
  ECO and views, run clean from an empty build folder (`closure-r1`).
- Every sign-off check on that database, and every own check.
- Slew at the `SE` pins (open in `signoff-r1`): the flow builds the `scan_en` tree from its loads before the clock
  tree and lists every net of 16 loads or more before detailed routing (`closure-r1`).
- Hold buffers: 4,332 in place of 11,238, with the 20 ps margin kept only at the SRAM clock pins (`closure-r1`).
- The two mutants that sign-off's bench cannot catch: the bank write order check catches the round-robin mutant,
  and the `clear_all` mutant is proved equal to the original (`proofs-r1`). Sign-off still counts both as survivors,
  since its bench may not reach inside the design.

Open:

- The worst hold, +1.5 ps at FF on `scan_in[1]` to the first register of chain 1, rests on three threshold swaps of
  the ECO stage. A new route would give the scan input paths margin of their own.
- The sign-off DRC ran on 65 of the die's 325 windows, as the command draws them.
- All SRAM timing and power rest on the platform's abstract views and on the specification's macro power, so those
  figures are estimates.
- The GDS holds the SRAMs as empty cells for the chip to merge (integration notes, Views).
- Release 1.1 (above): the `equiv` item of the ECO configuration (209 registers undecided, `signoff/pending`), the
  skew table from the ECO's parasitics, `make mutant-proofs` on the patched copy, and the release runs of both
  configurations from one build (`rounding-r1`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `brm_slice` |
| `tb/`, `model/` | self-checking testbench, reference model, macro models and the Murphi models of the bank protocol |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl hooks (floorplan, pins, macros, power grid, scan) |
| `eco/` | the rounding ECO of release 1.1: the patch, the cone finder, the ECO scripts and their make rules |
| `signoff/` | sign-off configurations of release 1.0 and of the rounding ECO, the part both include, locked limits and the list of open items |
| `scripts/` | the project's own checks and proofs |
| `tests/cases/` | inputs that the own checks are tried on: a script that takes one link arc out of a Liberty model, one that makes a hand-off SDC source a missing file, and the two `clear_all` mutants of the proof as patches |
| `doc/` | specification (`plan.rst`), interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, OpenSTA, Yosys with `read_slang`, SymbiYosys with ABC (for `make mutant-proofs`), Verilator 5,
Icarus Verilog, Python 3, GNU patch (for the ECO's copy) and, for `make model` only, rumur (Debian package).

## Use

| Command | What it does |
|---|---|
| `make check` | the test command, which CI runs: bench and mutants, coverage and the flow through global placement side by side, then `signoff run --early` and the floorplan and scan check on a legalized copy of that placement; 16 min 12 s on a clean clone of `b429156` with an empty HOME (run `ci-r2`) |
| `make bench` | `signoff run` on the testbench alone |
| `make taps` | the testbench at `NEIGHBOR_TAPS` 3 and 4 |
| `make reset-x` | four-state reset simulation in Icarus |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, in `build/flow/` |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`), in the flow variant `eco` that sign-off reads |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlist, and the SDC of each mode at each corner as plain SDC |
| `make eco-src`, `make eco-bench` | the patched copy of RTL, model and testbench in `build/eco/`, and the ECO configuration's lock, design and bench checks on it |
| `make eco-synth`, `make eco-patch`, `make eco-round`, `make eco-views` | the rounding ECO: the patched RTL's synthesis, the changed registers and their cones, the ECO on release 1.0's database in the variant `rounding`, and release 1.1's views in `build/views_rounding/` |
| `make eco-frozen-table` | `signoff/brm_slice_rounding.frozen.toml` written again from the ECO's results |
| `make signoff` | the flow to GDS, the views, a whole `signoff run` and the own checks, for release 1.0 and then for the rounding ECO (hours; outside CI) |
| `make own-checks` | link skew table, clock insertion and skew, utilization and SLVT share, scan shift through every chain, the four-state reset simulation and the IR drop per rail with its feed points |
| `make macro-views` | the SRAM Liberty that sign-off reads, without the platform's stand-in power |
| `make coverage` | line and branch coverage of the bench |
| `make check-views` | each corner's Liberty model read at a small top and held to the link skew table, with the LEF's pin sides and obstructions, and each hand-off SDC held to plain SDC commands and to its mode's worst slacks (`VIEWS_DIR` names another views folder) |
| `make link-skew-table RUN_NAME=...` | `doc/link_skew.rst` from the link skew figures of a run |
| `make mutant-proofs` | the bank write order check (`make bank-order`) and the equivalence proof of the `clear_all` mutant (`make clear-all-proof`); about 14 minutes, outside CI |
| `make eco-mutant-proofs` | both on release 1.1's patched copy of RTL, model and bench; 11 minutes in run `proofs-r2`, outside CI |
