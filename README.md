# brm_slice

`brm_slice` is the fault-aware beam remapper of a multi-beam direct writer's data-path ASIC, with its
source-synchronous blanker link. It takes eight 8-bit beam doses per cycle from the rasterizer, moves the dose of each
defective beam to a spare beam through an 8x8 crossbar into eight reorder banks, spreads dose above full scale to
neighbouring beams, and sends 4-bit doses to the blanker over four DDR lane groups with forwarded clocks. It is one
flat ASAP7 block at 1.12 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros (four 256x128 defect-map macros and eight 128x64
two-port bank macros), controlled over AHB-Lite.

![Routed block: lookup macros west, banks east, 248.4 x 124.2 um](runs/route-t2.png)

The routed block (run `route-t2`, signal on M2 to M7): four lookup macros standing west-centre with their pins to the
east, eight bank macros in two rows along the north and south edges, and the logic between them.

## Targets and results

Figures are from the runs named, on the commit in brackets. The design is not signed off: on the first routed database only the
layout and timing groups of `signoff run` have been run (run `signoff-t2`), and three items fail (signoff/pending). Before the
routed database, slack comes from the flow's own timing with estimated parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per shot at 2% defective beams | at most 560 | 514 | bench `test=workload` (`630e0bb`) |
| Latency, capture to pins | at most 22 cycles | 13 | bench, all runs (`630e0bb`) |
| Size | about 50,000 instances | 53,824 cells at synthesis; 51,740 cells, 6,601 taps and 12 macros placed | `place-t2b` |
| `NEIGHBOR_TAPS` | 2 to 4, planned 3 | 2 (54,220 / 57,623 / 60,874 cells at 2 / 3 / 4) | `synth-taps` |
| Outline | 2:1, 54% at start | core 239.76 x 119.88 um, 444 rows, 54.04% | `place-t2` |
| Utilization after placement | | 54.3% | `place-t2b` |
| SLVT share | at most 32% of cells | 13.0% | `place-t2b` |
| core_clk setup, slow corner, placed | 0 | WNS 0, worst slack +15.1 ps (ideal clocks) | `place-t2b` |
| Setup and hold after routing, flow's own report | 0 | slow: setup +7.6 ps, hold +22.5 ps; fast: setup +177.1 ps, hold +0.1 ps | `route-t2` |
| Global route overflow | 0 | 0 on every layer | `route-t2` |
| Detailed route | no marker | 0 markers, 0 antenna violations | `route-t2` |
| core_clk insertion, skew | at most 350 ps, 80 ps | 287 ps and 42 ps at SS, 182 ps and 35 ps at FF (flow session, extracted); sign-off clocks check passes | `route-t2`, `signoff-t2` |
| Link data-to-clock skew | within 30 ps, groups within 150 ps | window met with +3.0 ps to spare at SS and +16.8 ps at FF, group clocks 1.1 ps apart (flow session); skew table script not yet run on sign-off's parasitics | `route-t2` |
| Routing layers | signal on M1 to M7 | `MAX_ROUTING_LAYER` M7, no signal pin above | `place-t2b` floorplan check |
| Static IR drop | at most 3% per rail | not yet run | |
| Mutants | 85% and 70% | 28 of 30, 19 of 20 | `make mutants` (`630e0bb`) |
| Coverage | 90% lines and branches | 99.5% lines, 98.7% branches | `make coverage` (`630e0bb`) |
| Murphi models | pass | message 265,161 states, pipeline 1,773,360 states, both pass | `make model` (`6b1aa0e`) |

## Status

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design review table and the integration notes.
- The whole RTL at full size, its reference model, and a self-checking testbench of 12 runs that passes under
  `signoff run --only lock,design,bench`, with mutants, and at `NEIGHBOR_TAPS` 3 and 4 (`make taps`).
- The Murphi models of the bank protocol.
- Constraints for `func` and `shift`, and the flow through detailed placement on the designed floorplan, with
  `signoff run --early` passing on the placed database.

- The clock tree, global and detailed route (run `route-t2`), with the macro clock pins on the register tree and each link
  group on a leaf of its own.
- The crossings and the netlist structure pass sign-off on the placed netlist.

Open:

- Fill, GDS, the hand-off views and a whole `signoff run` in both modes on the routed database of `route-t2`,
  which was routed with no marker.
- The own scripts (link skew table, clock insertion and skew, scan shift) on sign-off's parasitics and the final
  netlist, and the function, logic, power, IR, DRC and LVS groups of sign-off.
- Three sign-off items fail on the routed database (signoff/pending): `shift` setup from `hresetn` to
  `ahb_hreadyout`, slew at a few SE pins of the `scan_en` tree, and no input buffer on `scan_in[15]`.
- The netlist written from the routed database still drives each `scan_out` port from a leftover tie cell as well,
  since that run predates the scan stitch fix.
- RTL freeze and the fixed outline.
- Three mutants survive. Two change nothing at the ports (the round-robin pointer, whose order of writes to different
  rows is not visible, and the trailer-kind term of `clear_all`, since only trailers carry the framing flag), and one
  shows only with a clock gate's test enable high.
- All SRAM timing rests on the platform's abstract views, which have one timing view for every corner, so figures
  that involve a macro are estimates.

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
| `make check` | the test command, which CI runs: bench and mutants, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make bench` | `signoff run` on the testbench alone |
| `make taps` | the testbench at `NEIGHBOR_TAPS` 3 and 4 |
| `make reset-x` | four-state reset simulation in Icarus |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, in `build/flow/` |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make signoff` | the flow to GDS, the views, a whole `signoff run` and the own checks (hours; outside CI) |
| `make own-checks` | link skew table, clock insertion and skew, utilization and SLVT share, scan shift through every chain |
| `make coverage` | line and branch coverage of the bench |
