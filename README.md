# brm_slice

`brm_slice` is the fault-aware beam remapper of a multi-beam direct writer's data-path ASIC, with its
source-synchronous blanker link. It takes eight 8-bit beam doses per cycle from the rasterizer, moves the dose of each
defective beam to a spare beam through an 8x8 crossbar into eight reorder banks, spreads dose above full scale to
neighbouring beams, and sends 4-bit doses to the blanker over four DDR lane groups with forwarded clocks. It is one
flat ASAP7 block at 1.12 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros (four 256x128 defect-map macros and eight 128x64
two-port bank macros), controlled over AHB-Lite.

![Routed block: lookup macros west, banks east, 248.4 x 124.2 um](runs/rounding-r1.png)

The routed block of release 1.1 (signal on M2 to M7), drawn from the ECO's database of run `rounding-r1`; the
database of run `release-1.1` gives the same picture, pixel for pixel. Four lookup macros stand west-centre with their
pins to the east, eight bank macros lie in two rows along the north and south edges, and the logic lies between them.

## Releases 1.3 and 1.4

![Routed release 1.4: the grade's layout with the mend's cells](runs/release-1.4.png)

The routed block of release 1.4 (signal on M2 to M7), drawn from its ECO's final database of run `release-1.3`.

Releases 1.3 and 1.4 are the releases offered to the chip. They are releases 1.1 and 1.2 with three faults of the
control block `brm_csr` mended, which releases 1.0 to 1.2 share:

- A configuration set in flight when a core reset came was taken by the core as it left reset, before its link
  session reopened, so the core could run shots with a set that software had already replaced. The core now takes a
  set only while its session is open (interface note, Where requests meet).
- An `IRQ_STATUS` bit was set only when its flag counter grew, so a flag was never reported again once its counter
  had saturated. The core now reports each flag that a trailer carried since the last counter snapshot (interface
  note, Registers).
- From some power-up states of the AHB side's unreset registers, `ahb_hreadyout` stayed low through the reset of a
  slice that is the only slave on its bus, and a data phase that no master had started completed after it. A data
  phase that waits in the synchronized reset with no transfer selected at either of the last two edges is now
  dropped (plan, Control).

The mend is `eco/csr_mend.patch`, applied after the rounding patch to a copy of the RTL, model and testbench (`make
csr-src`). It adds a test of each fault to the testbench and to the reset simulation, and each test fails on release
1.1's RTL and passes on the mended copy (run `release-1.3`):

| Fault | Test | Release 1.1's RTL | Mended copy |
|---|---|---|---|
| set in flight at a core reset | `test=core_reset`, 36 reset offsets in half `hclk` cycles after a write to `CTRL` | fails: `rast_ready` high for 20 to 24 edges after three of the offsets, with beats taken | passes |
| interrupt after saturation | `test=irq_saturation` (`make csr-saturation`), 65,537 shots cut at beat 7, each with all six flags | fails: `IRQ_STATUS` 0x00 and `ahb_irq` low | passes, 5.5 s |
| `ahb_hreadyout` through reset | the power-up run of `make reset-x` | fails: `ahb_hreadyout` low at every edge from 4 to 20 of the reset | passes |

The saturation test needs over 65,535 trailers, far beyond the bench's time of sign-off, so it runs on the RTL alone
and in CI, not in sign-off's bench or its gate-level runs.

Each release is a functional ECO made by the scripts of release 1.1 (`eco/cones.py`, `eco/rounding.tcl`,
`eco/timing.tcl`), with its own configuration and frozen table:

- Release 1.3 (`signoff/brm_slice_csr.toml`, variant `csr`) is both patches as one ECO on release 1.0's final
  database, at 1.12 GHz. It replaces release 1.1.
- Release 1.4 (`signoff/brm_slice_1232_csr.toml`, variant `grade1232_csr`) is the mend alone as an ECO on the
  grade's final database, at 1.232 GHz. It replaces release 1.2 in the chip's faster bin.

| Figure | Limit | Release 1.3 (`brm_slice_csr`) | Release 1.4 (`brm_slice_1232_csr`) |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 28 passed, `equiv` open | `SIGNOFF OPEN`, 28 passed, `equiv` open |
| Cells added, removed, moved; nets routed again | ECO targets | 1,005, 429, 0; 3,746 | 193, 377, 0; 1,391 |
| Setup `func`, SS / TT / FF (ps) | 0 | +4.75 / +13.65 / +17.42 | +3.85 / +12.98 / +17.16 |
| Hold `func`, SS / TT / FF (ps) | 0 | +10.23 / +9.59 / +3.12 | +6.62 / +9.35 / +2.41 |
| `core_clk` insertion, skew at SS | 350 ps, 80 ps | 307.3 ps, 43.3 ps | 293.9 ps, 76.4 ps |
| Power at TT, static IR drop | at most 3% per rail | 48.66 mW, 1.72% | 53.80 mW, 1.92% |
| Registers, logic cells | about 50,000 instances | 8,986, 48,533 | 8,986, 48,533 |
| Detailed route, DRC, LVS | clean | 0 markers, 0 violations on 65 of 325 windows, pass | 0 markers, 0 violations on 65 of 325 windows, pass |
| Own checks | pass | every one passes: utilization 56.8%, SLVT 12.1%, link skew at SS and FF, scan shift through 16 chains of 8,986 flops with 0 errors, both reset runs, IR | every one passes: utilization 57.2%, SLVT 13.5%, link skew at SS and FF, scan shift through 16 chains of 8,986 flops with 0 errors, both reset runs, IR |
| View checks | pass | `make csr-check-views` passes (link model within 1.26 ps of `doc/link_skew.rst`) | `make grade-csr-check-views` passes (38 items; link model within 1.29 ps of `doc/link_skew_1232.rst`) |

The figures are those of run `signoff-csr-r1`: one `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
`08e88fb` with an empty build folder, 3 h 39 min 44 s of wall time with exit status 0, then the view checks. It gave
every sign-off figure of run `release-1.3`, which made the same steps one by one, and views equal to that run's but
for time stamps. Both ECOs count the patch's cells and up to four hold buffers that the ECO script may add behind the
AHB input ports (196 and 1,008 cells added at most). The `equiv` item of both is the command's fault of release 1.1
(`signoff/pending`, tried again in run `equiv-r3`), so neither release is signed off by the command, and their
release runs were not run. Timing, clock tree and link skew equal those of the releases they replace within a few
tenths of a picosecond, since the ECOs kept every placed cell and the clock tree.

Releases 1.0, 1.1 and 1.2 have the three faults and are no longer offered to the chip. `make` still builds release
1.0's and the grade's databases, which the two ECOs start from. Release 1.1's own ECO, views and sign-off (`make
eco-round`, `make eco-views`, `make signoff-base`) stay in the tree outside the build and CI, and ran as recorded at
commit `c0e68a7`; the ECO scripts have since gained the hold buffers, the port buffers and the routes of tie nets that
releases 1.3 and 1.4 needed.

## Speed grade 1232 (release 1.2)

![Routed grade 1232: the same outline, macros and pins as release 1.0](runs/release-1.2.png)

The routed block of speed grade 1232 (signal on M2 to M7), drawn from the grade's final database of run
`release-1.2`. Run `release-1.2-eco` changed the threshold flavour of five clock buffers in that database, and no
placement or wire.

Speed grade 1232 is release 1.1's function at 1.232 GHz (811.688 ps) for the chip's faster bin, implemented afresh in
release 1.0's outline and pin positions, so that the chip can place either grade. It has its own sign-off
configuration (`signoff/brm_slice_1232.toml`, with the locked `signoff/brm_slice_1232.limits.toml`), its own flow
variant and hooks in `grade1232/`, and 546 spare cells for metal-only ECOs. The plan (`doc/plan.rst`, Speed grade
1232) derives its budgets; the runs that decided it are `grade-p1` to `grade-p3`, `grade-r1`, `grade-r2`,
`release-1.2` and `release-1.2-eco` (`runs/`).

Release 1.2 is the build of run `release-1.2`: a fresh clone of commit `9b38769` with an empty build folder, where
`make signoff-1232` built release 1.0's flow and ECO and the grade's flow, ECO and views at the pinned thread counts
(14 and 12), and reached the grade's sign-off after 3 h 38 min. Its sign-off step ran by hand with `--record` at
`633fa42`, which adds the missing rule for the grade's design file, and the release run at `20eea90`, which adds the
grade's recorded figures and its link skew table from this run; neither changes a file that the flow reads
(`runs/release-1.2.rst`). Run `release-1.2-eco` then made the grade's ECO stage again on that build, with the clock
leaves of spare flops swapped to SL (`grade1232/eco.tcl`), and ran the grade's sign-off with `--record`, its own
checks, the views of all three releases, their view checks and the release runs of the grade and of release 1.0
(`runs/release-1.2-eco.rst`). The figures below are that run's unless they name another.

- The grade's configuration gave `SIGNOFF PASS` (29 passed), and its release run `SIGNOFF PASS` (31 passed, the planted fault
  and the recorded figures included).
- Release 1.0's configuration gave `SIGNOFF PASS` in its release run on the same build with the views written again (30
  passed), with every figure equal to its recorded ones; every own check of release 1.0 passed (`release-1.2`).
- Release 1.1's ECO, made again on the same build, gave every recorded figure of its configuration and the same
  `SIGNOFF OPEN` as in run `release-1.1`, with the `equiv` item of the command still open (209 registers undecided).
  Running the grade's flow beside release 1.0's changed no figure of releases 1.0 and 1.1.
- Every own check of the grade passes. `clock_tree` reads 76.4 ps of `core_clk` skew at SS against 80 ps, from the
  lookup read pointer (217.5 ps, clocked a branch level early on purpose) to the link launch flops (293.9 ps). In run
  `release-1.2` it read 81.1 ps, because the tree builder had balanced some leaves that clock spare flops alone to
  the latest registers, and four such spare flops arrived at up to 298.6 ps. The grade's ECO now swaps those leaf
  buffers to the SL cell of the same footprint (five leaves, about 9 ps earlier), without new wires.
- The grade's views (`make grade-views`, in `build/views_1232/`) pass `make grade-check-views`, held to its link skew
  table `doc/link_skew_1232.rst`, written from run `release-1.2-eco`: every link wire within -6.1 to +8.7 ps at SS
  and -2.4 to +3.5 ps at FF (limit ±30 ps), group clocks within 5.2 ps.
- The hand-off shift SDCs of all three releases were written again in run `release-1.2-eco`: their session now reads
  the clock gates' arcs as sign-off does, so that the register their budgets count from is sign-off's. Release 1.0's earlier file at SS
  was 0.6 ps of hold off the mode SDC in `shift`, which `make check-views` now catches; the other earlier files were
  not checked so. `make
  check-views` passes on the views of each release.

| Target | Limit | Release 1.1 (`release-1.1`) | Grade 1232 (`release-1.2-eco`) |
|---|---|---|---|
| `core_clk` period | 892.857 ps; 811.69 ps for the grade | 892.857 ps | 811.688 ps |
| Cycles per shot, latency | at most 560 and 22 | 514, 13 | 514, 13 |
| Setup `func`, SS / TT / FF (ps) | 0 | +4.75 / +13.65 / +17.42 | +3.85 / +12.98 / +17.16 |
| Hold `func`, SS / TT / FF (ps) | 0 | +10.23 / +9.85 / +3.43 | +6.62 / +9.42 / +2.88 |
| Setup `shift`, SS (ps) | 0 | +552.82 | +452.20 |
| Slew, load | Liberty limits | 0 pins over | 0 pins over; worst 0.2948 ns (0.32), 15.1 fF (23.04) |
| Placed cells, logic cells | about 50,000 instances | 58,916, 49,017 | 59,879, 49,017 (546 spares placed besides) |
| Utilization, SLVT share | SLVT at most 32% | 56.9%, 12.1% | 57.3%, 13.5% |
| `core_clk` insertion, skew at SS | 350 ps, 80 ps | 307.2, 44.2 ps | 293.9, 76.4 ps |
| `core_clk` insertion, skew at TT / FF | 350 ps, 80 ps | 229.5, 33.3 / 185.9, 27.6 ps | 226.5, 62.7 / 190.2, 56.4 ps |
| Power at TT, static IR drop | at most 3% per rail | 48.65 mW, 1.72% | 53.78 mW (30.80 mW of macros), 1.92% |
| Equivalence, frozen ports and outline | every register; no change | 8,769 of 8,978 (open) | 8,978 of 8,978; 0 changes against release 1.0 |
| Detailed route | no marker | 0 | 0 (1 h 14 min 51 s at 12 threads) |
| DRC, LVS | clean | 0 on 65 of 325 windows, pass | 0 on 65 of 325 windows (91,690 markers in 17 classes that stock blocks break too), pass |
| Spare cells | about 1% of logic cells | none | 546 in 78 clusters on a 16 um grid, 1.04% |

The grade's figures come from `signoff run` on the ECO's database and the own checks on it (`release-1.2-eco`); the
detailed route's time is that of `release-1.2`. The SRAM
figures rest on abstract views and the specification's macro power, and are estimates. Releases 1.0 and 1.1 below are
the base that `make` still builds.

## Release 1.1

Release 1.1 is release 1.0 with convergent rounding of the dose levels (interface specification, Dose processing),
made as a functional ECO on release 1.0's signed-off database. It is commit `f4bf8bd` with the build of run
`release-1.1`: a fresh clone with an empty build folder, where one `make signoff` at 14 threads rebuilt release 1.0,
made the ECO, wrote both sets of views, and ran both sign-off configurations and their own checks.

- Release 1.0's configuration gave `SIGNOFF PASS` (29 passed) on that build, and its release run
  `SIGNOFF PASS` (30 passed, the planted fault and the recorded figures included).
- The ECO's configuration (`signoff/brm_slice_rounding.toml`) passed every check but `equiv`, which proved 8,769 of
  the 8,978 registers and left 209 of the solver's multiplier stages undecided, with none found to differ. The item
  stands in `signoff/pending` as a fault of the command (run `equiv-r1`: with four times the time, ABC still left 93
  undecided at its conflict limit), and `eco/cones.py registers`, which proves the RTL of those registers unchanged,
  stands in for it. The ordinary run therefore ends in `SIGNOFF OPEN`, and the release run, which admits no open item,
  in `SIGNOFF FAIL` with 30 checks passed, the two planted faults and the recorded figures included. Release 1.1 is
  not signed off by the command while that item stands.
- Every own check passed on the ECO's database, and `make check-views` passed on release 1.1's views in
  `build/views_rounding/`.

The ECO: `eco/convergent_rounding.patch` changes `brm_out`, the reference model and the testbench in a copy
(`make eco-src`), and the frozen sources stay as they are. `eco/cones.py` compares the two RTL designs (9 of 9,110
registers changed, and 12 new registers carry full scale's bits 2:0) and takes the changed registers' cones from the
patched RTL's netlist. `eco/rounding.tcl` adds those 781 cells to a copy of release 1.0's final database in the flow
variant `rounding` with every release 1.0 cell locked, removes the 52 gates left dead, and routes again only the nets
whose pins changed and those whose M1 or M2 wires cross a new cell (1,805 nets, 0 router markers). `eco/timing.tcl`
found nothing to mend. The integration notes (`doc/integration.rst`, Release 1.1) give what changed for the chip.

## Release 1.0

Release 1.0 is commit `d087328` with the build of run `closure-r1`, and the base that `make signoff` still rebuilds
from the frozen sources: a clean `make signoff` gave `SIGNOFF PASS` with every own check passing (`closure-r1`), and
`signoff run signoff/brm_slice.toml --release` then gave `SIGNOFF PASS` with 30 checks passed (`release-1.0`). Runs
`release-1.1` and `release-1.2` (beside the grade's flow) rebuilt the same database with the same figures, and
release 1.0's release run gave `SIGNOFF PASS` (30 passed) in both.

The hand-off views are built by `make views` (part of `make signoff`) in `build/views/`, and release 1.1's by
`make eco-views` in `build/views_rounding/`: GDS, abstract LEF, Liberty models at SS and FF, the netlist, SPEF at SS
and FF, and a stand-alone SDC for each mode and corner. None of them is committed. `make check-views` reads each
Liberty model at a small top and holds its link window to the skew table (`doc/link_skew.rst`, generated from
`release-1.1`), and holds each SDC to plain SDC commands and to its mode's worst slacks. The integration notes
describe the views, clocks, port budgets, link, resets, scan and power for the chip.

## Targets and results

Figures are release 1.1's, from run `release-1.1`, unless a row names another run: the ECO configuration's
`signoff run` in both modes on the slow, typical and fast corners with extracted parasitics, and the own checks on
the ECO's database. Figures that involve an SRAM rest on the platform's abstract views, which have one timing view for
every corner, and on the specification's macro power, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per shot at 2% defective beams | at most 560 | 514 | `release-1.1` (bench) |
| Latency, capture to pins | at most 22 cycles | 13 | `release-1.1` (bench) |
| Size | about 50,000 instances | 58,916 cells and 12 macros placed (release 1.0's 58,187 with 781 added and 52 removed), 49,017 of them logic cells; 54,063 cells in the patched RTL's own synthesis | `release-1.1` |
| ECO targets (goals) | at most 781 cells added, 70 removed, 0 moved, 2,236 nets routed again | 781 added, 52 removed, 0 resized, 0 moved, 1,805 nets routed again; ports, clock tree, pins, pin order, outline and placement unchanged | `release-1.1` (frozen) |
| Equivalence with the synthesized netlist | every register proved | 8,769 of 8,978 registers proved, 209 undecided, none differs (open, `signoff/pending`) | `release-1.1`, `equiv-r1` |
| `NEIGHBOR_TAPS` | 2 to 4, planned 3 | 2 (54,220 / 57,623 / 60,874 cells at 2 / 3 / 4) | `synth-taps` |
| Outline | 2:1, 54% at start | die 248.40 x 124.20 um (30,851 um2, aspect 2.0), core 239.76 x 119.88 um, 444 rows; frozen | `release-1.1` (goals) |
| Utilization | | 56.9% placed | `release-1.1` (own script) |
| SLVT share | at most 32% of cells | 12.1% of placed cells | `release-1.1` (own script) |
| Setup, hold, `func` (ps) | 0 at every corner | SS +4.75 / +10.23, TT +13.65 / +9.85, FF +17.42 / +3.43 | `release-1.1` |
| Setup, hold, `shift` (ps) | 0 at every corner | SS +552.82 / +10.63, TT +667.08 / +9.85, FF +727.58 / +3.43 | `release-1.1` |
| core_clk insertion, skew | at most 350 ps and 80 ps at every corner | SS 307.2 / 44.2 ps, TT 229.5 / 33.3 ps, FF 185.9 / 27.6 ps | `release-1.1` (own script) |
| Link data-to-clock skew | every wire within 30 ps, group clocks within 150 ps | wires -2.8 to +7.9 ps at SS, -1.1 to +3.2 ps at FF, each within 0.01 ps of release 1.0; group clocks within 2.7 ps (`doc/link_skew.rst`) | `release-1.1` (own script) |
| Global route overflow | 0 | 0 on every layer (release 1.0's global route; the ECO routes its nets in detail only) | `release-1.1` |
| Detailed route | no marker | 0 markers in release 1.0's route and in the ECO's; sign-off routing 0 violations | `release-1.1` |
| DRC, LVS | kit deck clean beyond a stock block's classes | drc 0 violations on 65 of 325 windows, lvs pass | `release-1.1` |
| Static IR drop | at most 3% per rail | VDD 1.33% (9.3 mV), VSS 1.72% (12.1 mV); 48.65 mW at TT with 28.0 mW of macros | `release-1.1` |
| Slew, capacitance | Liberty limits | 0 pins over at every corner in both modes; worst slew 0.309 ns (limit 0.32), worst load 19.0 fF (limit 23.0) | `release-1.1` |
| Routing layers | signal on M1 to M7 | `MAX_ROUTING_LAYER` M7, no signal wire above | `release-1.1` |
| Scan shift | every chain on the final netlist | 16 chains of 553 to 640 flops (8,978 flops), 0 errors | `release-1.1` (own script) |
| Four-state reset | no control output unknown after reset | pass on the patched RTL | `release-1.1` (own script) |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 on the patched RTL; the two survivors are answered by `make eco-mutant-proofs` | `release-1.1`, `proofs-r2` |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches on the patched RTL | `release-1.1` |
| Murphi models | pass | message 265,161 states, pipeline 1,773,360 states, both pass | `make model` (`6b1aa0e`) |
| CI time | about 20 minutes | 17 min 23 s on a clean clone with an empty HOME, before the grade's steps (`ci-r5`); 23 min 33 s with them, beside a sign-off run (`ci-r7`) | `ci-r5`, `ci-r7` |

## Status

The RTL is frozen at commit `af1be63`, with the outline (444 rows, die 248.40 x 124.20 um). Since then an RTL
change needs a reason from a report, a review or a failing test, and CI runs coverage. The changes of releases 1.1
to 1.4 are made only in the patched copies of `make eco-src` and `make csr-src`.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst` with the defect-record format and the convergent rounding),
  the design review table and the hand-off notes (`doc/integration.rst`).
- The whole RTL at full size, its reference model, and a self-checking testbench of 12 runs that passes on the RTL
  and on both netlists, with mutants, and at `NEIGHBOR_TAPS` 3 and 4 (`make taps`); the patched bench's tie shots,
  seen to fail on release 1.0's RTL (`rounding-r1`).
- The flow from RTL to GDS with the project's own floorplan, pins, macros, grid, scan, `scan_en` tree, clock tree,
  ECO and views, and the rounding ECO on its database, run clean from an empty build folder by one `make signoff`
  (`release-1.1`).
- Every sign-off check on release 1.0's database, and every own check on both databases; every check of the ECO's
  configuration but `equiv` (`release-1.1`).
- Stand-alone hand-off SDC for each mode and corner, written by `write_sdc` from the final database and held by
  `make check-views` to plain SDC commands and to the mode's worst slacks (`rounding-r1`, `release-1.1`).
- Speed grade 1232 from an empty build folder: its flow, spare cells, ECO and views, `SIGNOFF PASS` of its
  configuration with `equiv` and the drop-in `frozen` check (`release-1.2`), and every own check after the spare
  flop leaves' swap (`release-1.2-eco`).
- The two mutants that sign-off's bench cannot catch: the bank write order check catches the round-robin mutant,
  and the `clear_all` mutant is proved equal to the original, on release 1.0's RTL (`proofs-r1`) and on the patched
  copy (`proofs-r2`). Sign-off still counts both as survivors, since its bench may not reach inside the design.

- The three faults of the control block, each with a test that fails on release 1.1's RTL and passes on the mended
  copy, and the mend as ECOs of releases 1.3 and 1.4 with every router marker cleared (`release-1.3`).
- `make signoff` of releases 1.3 and 1.4 as one command from an empty build folder, with every check but `equiv` and
  every own check passing (`signoff-csr-r1`).

Open:

- Releases 1.3 and 1.4 are not signed off by the command: their `equiv` item (`brm_slice_csr:equiv:registers`,
  `brm_slice_1232_csr:equiv:registers` in `signoff/pending`) is the command's fault of release 1.1, with the
  solver's multiplier stages undecided and none found to differ (`release-1.3`, `equiv-r3`, `signoff-csr-r1`). The
  stand-in is `eco/cones.py registers`. Their release runs were not run, since they cannot pass while it stands.
- Speed grade 1232: its `core_clk` skew at SS keeps 3.6 ps of margin (76.4 ps of 80, `release-1.2-eco`). Both ends
  are placed on purpose (the early read pointer, the matched link leaves), so a change of the tree or the spare grid
  must run `clock_tree` before anything else.
- Hold at FF is thin on input paths: +3.12 ps in release 1.3 from `scan_in[1]` to `u_rast_if.skid[0][11]`, which
  rests on three threshold swaps of release 1.0's ECO stage (+1.47 ps in release 1.0, `closure-r1`), and +2.41 ps in
  release 1.4 from `rast_dose[16]` to `u_rast_if.in_dose[16]` (`signoff-csr-r1`). A new route would give the input
  paths margin of their own. The sign-off command's notes on closing report hold inside a block 4 to 6 ps worse in
  flat timing at a top than alone; neither release was timed flat at a top (integration notes, Speed grade 1232).
- `brm_slice_rounding:equiv:registers` (`signoff/pending`, a fault of the command): 209 of 8,978 registers of the
  solver's multiplier stages are undecided, none differs (`release-1.1`, `equiv-r1`). The stand-in is
  `eco/cones.py registers`. Release 1.1's release run cannot pass while it stands.
- The sign-off DRC ran on 65 of the die's 325 windows, as the command draws them.
- All SRAM timing and power rest on the platform's abstract views and on the specification's macro power, so those
  figures are estimates.
- The GDS holds the SRAMs as empty cells for the chip to merge (integration notes, Views).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `brm_slice` |
| `tb/`, `model/` | self-checking testbench, reference model, macro models and the Murphi models of the bank protocol |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl hooks (floorplan, pins, macros, power grid, scan) |
| `eco/` | the functional ECOs: the rounding patch of release 1.1 and the control block mend of releases 1.3 and 1.4, the cone finder, the ECO scripts, the frozen table writer and their make rules |
| `grade1232/` | speed grade 1232: its mode SDCs and the script that writes them from `constraints/`, its flow settings and hooks (spare cells, clock tree, ECO), its checks (spares, path classes) and make rules |
| `signoff/` | sign-off configurations of releases 1.0 to 1.4 (`brm_slice`, `_rounding`, `_1232`, `_csr`, `_1232_csr`), the parts they include, locked limits and the list of open items |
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
| `make check` | the test command, which CI runs: bench, mutants and coverage of release 1.3's copy, release 1.4's bench, the saturation test and the reset simulation of the mended copy, and release 1.0's and the grade's flows through global placement side by side, then `signoff run --early` and the floorplan and scan check (with the spare cells for the grade) on legalized copies of those placements; 16 min on a clean clone of `313f27d` with an empty HOME (run `ci-r8`) |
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
| `make signoff` | releases 1.3 and 1.4 (`make signoff-csr`): release 1.0's and the grade's flows and ECO stages, both ECOs of the mend, their views, whole `signoff run`s and own checks, with one route at a time (3 h 40 min in run `signoff-csr-r1`; outside CI) |
| `make csr-src`, `make csr-bench`, `make grade-csr-bench`, `make csr-saturation` | the mended copy of RTL, model and testbench in `build/csr/`, the lock, design and bench checks of releases 1.3 and 1.4 on it, and its interrupt test after the flag counters saturate (`BENCH_SRC` names another copy) |
| `make csr-eco`, `make csr-views`, `make csr-own-checks`, `make csr-check-views`, `make csr-frozen-table` | release 1.3: the ECO on release 1.0's database in the variant `csr` (synthesis, cones and patch before it), its views in `build/views_csr/`, own checks, view checks and frozen table |
| `make grade-csr-eco`, `make grade-csr-views`, `make grade-csr-own-checks`, `make grade-csr-check-views`, `make grade-csr-frozen-table` | the same for release 1.4 on the grade's database, in the variant `grade1232_csr` and `build/views_1232_csr/` |
| `make signoff-base`, `make signoff-1232` | the flows, views, sign-off and own checks of releases 1.0 and 1.1 alone (4 h 48 min at 14 threads in run `release-1.1`, as `make signoff` was then), or for the grade with release 1.0's flow that its frozen check needs (3 h 38 min to the grade's sign-off in run `release-1.2`, whose sign-off run took 27 min) |
| `make own-checks` | link skew table, clock insertion and skew, utilization and SLVT share, scan shift through every chain, the four-state reset simulation and the IR drop per rail with its feed points |
| `make macro-views` | the SRAM Liberty that sign-off reads, without the platform's stand-in power |
| `make coverage` | line and branch coverage of the bench |
| `make check-views` | each corner's Liberty model read at a small top and held to the link skew table, with the LEF's pin sides and obstructions, and each hand-off SDC held to plain SDC commands and to its mode's worst slacks (`VIEWS_DIR` names another views folder) |
| `make link-skew-table RUN_NAME=...` | `doc/link_skew.rst` from the link skew figures of a run |
| `make mutant-proofs` | the bank write order check (`make bank-order`) and the equivalence proof of the `clear_all` mutant (`make clear-all-proof`); about 14 minutes, outside CI |
| `make eco-mutant-proofs` | both on release 1.1's patched copy of RTL, model and bench; 11 minutes in run `proofs-r2`, outside CI |
| `make grade-design`, `make grade-sdc-check`, `make grade-bench` | speed grade 1232: its design file at 0.811688 ns, the check that `grade1232/*.sdc` equal what `grade1232/grade.py` writes from `constraints/`, and the grade configuration's lock, design and bench checks |
| `make grade-place-gp`, `make grade-place`, `make grade-cts`, `make grade-grt`, `make grade-final`, `make grade-eco` | the grade's flow up to each stage in the variant `grade1232` at `GRADE_CORES` (12) threads, and its threshold-swap ECO (setup swaps, and the clock leaves of spare flops to SL) in the variant `grade1232_eco` that sign-off reads |
| `make grade-early`, `make grade-check-floorplan` | `signoff run --early` and the floorplan and scan check with the spare cell check on the grade's placed database (`GRADE_PLACED_ODB`) |
| `make grade-own-checks`, `make grade-views`, `make grade-check-views` | the own checks, views (`build/views_1232/`) and view checks of the grade, at its period and with its mode SDCs |
| `make grade-paths`, `make grade-link-skew-table RUN_NAME=...` | the grade's path classes for each mode, check and corner on its final database with sign-off's parasitics (`build/grade1232/paths/`), and `doc/link_skew_1232.rst` from a run's link skew figures |
