# Penobscot-RAST rasterizer tile

`rast_tile` blends depth-sorted Gaussian splats into 16x16-pixel tiles and
streams the finished pixels east. Records arrive from the sort unit at the
west edge, one 128-bit record a cycle, are staged in two 256x128 list
buffers, expanded by setup into row and column terms, and evaluated by
eight lanes, each of which completes the exponent, looks up exp(-E), forms
alpha and blends front to back into its own 64x64 framebuffer SRAM. Each
finished tile leaves east as 32 beats of eight RGBA8 pixels. A register
port on its own clock holds the background, the saturation threshold and
six counters. The block is one flat level on ASAP7, clocked at 900 MHz
(`clk_core`) and 100 MHz (`clk_reg`), and signs off to the automotive
ten-year grade (aging derates, 90 ps and 60 ps transition limits, clock
trunks on M6 and M7).

![Routed layout, 246 x 123 um](runs/layout.png)

The picture shows the routed layout of release 1.2 (run 14): the list
buffers in the west third, the framebuffers of lanes 0 to 3 along the
north edge and of lanes 4 to 7 along the south edge.

## Targets and results

The figures come from run 14: a clean clone of commit `39dfcb2` rebuilt
the layout and release 1.2 from the sources and ran the whole sign-off,
unless the row names another run. Slow corner is SS, 0.63 V, 100 C with
5% OCV and the aging derate; fast corner is FF with the clock-path aging
derate. The last five rows are release 1.2's own goals, bounded against
release 1.1 (run 12).

| Target | Specification or goal | Result | Run |
|---|---|---|---|
| clk_core | 900 MHz (1.111 ns) | met in both modes at SS, TT and FF | runs/14 |
| Setup slack, func, SS / TT / FF | >= 0 | +80.9 / +245.0 / +270.7 ps | runs/14 |
| Setup slack, shift, SS / TT / FF | >= 0 | +470.9 / +619.7 / +688.0 ps | runs/14 |
| Hold slack, both modes, SS / TT / FF | >= 0 | +20.7 / +12.2 / +6.5 ps | runs/14 |
| Grade derates on the extracted layout | setup and hold met with them | setup +72.0 ps at SS, hold +6.6 ps at FF, derates no weaker than the grade's | own check, runs/14 |
| Throughput, rule/measured cycles | >= 0.98 | 0.9999 (24,073 / 24,075) | bench workload, runs/14 |
| Latency, last record west to last beat east, worst tile | <= 96 cycles | 84 cycles | bench latency, runs/14 |
| Max transition, data / clock at SS | 90 ps / 60 ps | 84.9 ps / 52.2 ps (26.3 ps at TT in sign-off) | own check, runs/14 |
| Clock trunks above the leaves | M6 and M7 only | 100% (clk_core 4,639 um M6, 4,536 um M7) | clock-route report, runs/14 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 and M9 | runs/14 |
| Static IR drop per rail | <= 3% | 1.37% (8.6 mV), estimate | runs/14 |
| SLVT share | <= 28% of cells | 7.2% | own check, runs/14 |
| Outline | 2:1, west to east; die area <= 30,320 um2, width / height 1.99 to 2.01 | 246.24 x 123.12 um (30,317 um2, 2.000) | goals, runs/14 |
| Starting utilization | 53% | 52.9% when the outline was set (runs/11); the same outline holds release 1.2's smaller netlist at 51.3%, open | runs/11, runs/14 |
| Cells | planned 75,000 synthesized and 100,000 placed; ceiling 100,000 synthesized | 68,441 synthesized, 80,845 placed and routed | runs/14 |
| Router DRC, overflow | 0, 0 | 0, 0 | runs/14 |
| DRC and LVS | kit deck, no class beyond a stock block's | 0 judged markers, LVS clean | runs/14 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | runs/14 |
| Coverage, lines and branches | 90% | 100% and 100% with three reasoned exclusions | runs/14 |
| Power on the workload | <= 86.3 mW (release 1.1: 89.28) | 85.76 mW, estimate | goals, runs/14 |
| Placed standard cells | <= 78,350 (release 1.1: 87,062) | 80,845, open | `make cell-count`, runs/14 |
| Cell area | <= 12,200 um2 (release 1.1: 12,836.7) | 12,340.4 um2, open | goals, runs/14 |
| Setup slack, func, SS | >= +40 ps (release 1.1: +82.2) | +80.9 ps | goals, runs/14 |
| Hold slack | >= +5 ps (release 1.1: +7.4) | +6.5 ps | goals, runs/14 |

Figures that rest on the SRAM views (typical-only Liberty with a 10% and
aging derate, abstract LEF, 1.2 mW and 3 mW power per macro) are
estimates.

## Status

The RTL froze at commit `b1973d2`, and a second reading of the plan
changed it in `7a1659b`, `6b9122e` and `761aaa4` (design review, R15 to
R19). Release 1.2 changed it again to recover area and power (R33 to
R39). The layout work cut the placed cells from 102,463 to 87,062 for
release 1.0 (runs/09), and release 1.2 to 80,845 (runs/14).

Closed:

- The RTL of every unit at full size (`LANES` = 8), the reference model and
  the twelve-run testbench. All runs pass; the throughput ratio is 0.9999
  and the worst-tile latency 84 cycles.
- Synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  the ECO stage, GDS and the hand-off release, each a make target.
- Releases 1.0 and 1.1 are signed off: `make signoff SIGNOFF_ARGS=--release`
  on a clean clone gave SIGNOFF PASS with the release bars (runs 11 and
  12).
- Release 1.2 meets every limit of the specification and its power, setup
  and hold goals. The whole sign-off on a clean clone gave SIGNOFF OPEN,
  with 29 checks passed and only the cell-area goal open. The own checks,
  the grade timing check, `check-handoff-sdc`, `check-pins` and
  `compare-model` passed, and `make cell-count` failed on the open cell
  goal (run 14). Its figures are in `runs/signoff.csv`.
- The own checks on the routed netlist: scan shift through all eight
  chains, four-state reset, SLVT share, the clock-route report (every trunk
  wire on M6 and M7), and the grade timing check on the extracted layout
  (aging derates at SS and FF, 60 ps on every clock pin and 90 ps on every
  other pin at SS). Each is also planted as a fault in sign-off.

Open:

- Release 1.2 is not signed off. Two of its own goals are missed and
  listed in `signoff/pending`: 80,845 placed standard cells against
  78,350, and a cell area of 12,340.4 um2 against 12,200 (runs/14, section
  5). `make cell-count` fails on the first, so `make signoff` exits
  with an error. The floorplan utilization of 51.3% against the starting
  53% is listed there too, because the outline stays the one that the
  frozen RTL filled to 52.9%, and the layout check prints it as OPEN.
- Three mutants survive. Two change only power (an idle framebuffer read
  enable and a lane clock gate enable), and one only an input that the
  interface forbids (design review, R28 and R29). 2,081 of the 38,075
  compare points between the final netlist and the RTL rest on random
  cycles rather than a proof (runs/14).
- About 5,000 inverters stand behind the flops' QN outputs where they feed
  logic, because the kit's scan flop has only QN and the proofs pair
  registers by value (design review, R25 and R34).
- The SRAMs have typical-only, abstract views: power, IR drop and every path
  through them are estimates.
- The points that the tests leave open are listed at the end of
  `doc/design_review.rst`: which framebuffer half a tile uses, how many
  records a core reset discarded, the checks of `east_first` that never
  failed alone, and the data register gates' enables, whose power-only
  mutants the bench cannot see.
- The grade timing check extracts with the flow's own extractor, so only
  its derates, limits and pin selection are independent of the flow.
- The Liberty models of release 1.2: the late clock to output of
  `reg_rdata[22]` reads 2.72 ps optimistic at SS and the hold of
  `scan_in[5]` 2.53 ps, within the comparison's 3 ps. The bounds on
  `core_rst_n` and `scan_in` hold from the tile's clock pin, and a chip
  that takes the two clocks as asynchronous must bound its path to
  `core_rst_n` itself (`doc/integration.rst`, section 8.1). Release 1.0's
  models carry one, late clock-to-output arc an output, so with them hold
  on the tile's outputs must be timed flat.

## Release 1.0

Release 1.0 is commit `302be50`, which adds run 11's record
(`runs/11_release_signoff.rst`). `make release` builds the hand-off from
the routed layout into `build/release/`, and `release/1.0/` in the
repository keeps its text views and `MANIFEST.sha256`, the SHA-256 of
every file. Sign-off compares the committed views and manifest with those
just built (`[[rebuilt]]`), so the GDS, SPEF and netlists are identified by
their sums.

| View | Files |
|---|---|
| GDS | `rast_tile.gds`; the SRAMs are empty placeholder cells under their macro names, and the SoC supplies their GDS |
| LEF abstract | `rast_tile.lef` |
| Netlist | `rast_tile.v` without and `rast_tile_physical.v` with the physical-only cells |
| Liberty, with the grade's derates | `rast_tile_SS.lib`, `rast_tile_TT.lib`, `rast_tile_FF.lib` |
| SPEF | `rast_tile_SS.spef`, `_TT`, `_FF` (one set of extraction rules, so equal) |
| SDC, with the grade written in | `rast_tile_func_SS.sdc` and so on, one for each mode and corner |
| Pin map | `rast_tile_pins.csv`: direction, edge, layer, position, clock domain and budget in each mode |
| Tightening script | `constraints/grade.tcl`, with its use in `doc/integration.rst`, section 8.2 |
| Clock-route report | `rast_tile_clock_route.rpt`: trunk and leaf wire per layer for each clock, and its verdict |

The release's own checks run in `make signoff`: the SDCs read back in a
fresh timer with the hand-off netlist and SPEF reproduce sign-off's worst
setup and hold slack of each mode and corner within 1 ps
(`make check-handoff-sdc`), the pin map, LEF, netlists and Liberty name the
same pins (`make check-pins`), and the Liberty models agree with flat
timing within 2.7 ps at their ordinary ports (`make compare-model`). The
models' two limits are given in `doc/integration.rst`, section 8.1.

Release 1.0 stays buildable from its own commit. To rebuild it after later
work, check that commit out on its own, for example with
`git worktree add ../rast-1.0 302be50`, make its `build/` a link to an empty
scratch folder, and run `make release` for the views or
`make signoff SIGNOFF_ARGS=--release` for the whole sign-off with the
release bars.

## Release 1.1

Release 1.1 is the commit that adds run 12's record
(`runs/12_release_1_1.rst`); run 12 signed it off from a clean clone of
`5550277` (SIGNOFF PASS with the release bars, every own and release check
passing, 8 of 8 faults caught). It changes the Liberty models alone; the layout, the RTL, the
flow up to the views, the LEF, the netlists, the SPEF, the SDCs, the pin
map and the clock-route report are those of release 1.0, byte for byte
(the two manifests differ only in the Liberty rows). `release/1.1/` keeps
its text views and manifest, and sign-off's `[[rebuilt]]` compares them
with the views just built.

Each corner now has two libraries, a late and an early one, both with the
cell `rast_tile`: `rast_tile_SS_late.lib` (library `rast_tile_SS_late`) and
`rast_tile_SS_early.lib` (`rast_tile_SS_early`), and so on for TT and FF.
A timer reads the late library as its max library and the early one as
its min library. Each clock-to-output and pin-to-pin arc of the early
library comes from the earliest path with the clock's early latency, and
the setup arcs of `core_rst_n` and `scan_in[*]` carry the bound that the
block's SDC sets on them by `set_max_delay -ignore_clock_latency`. How to
read them, and what the chip must still constrain itself, is in
`doc/integration.rst`, section 8.1.

`make compare-model` now judges every arc class against flat timing of
the same ports at SS, TT and FF, and fails on any arc it cannot match:
every port without a bound within 3 ps either way, and the setup of the
ports under a bound never optimistic. Model less flat slack, in ps
(positive means the models are optimistic), release 1.0 (run 11) against
release 1.1 (run 12):

| Corner | Arc | Ports | Release 1.0, ps (run 11) | Release 1.1, ps (run 12) |
|---|---|---|---|---|
| SS | input setup | 165 | +1.56 to +2.07 | -0.68 to -0.44 |
| SS | input hold | 174 | +0.13 to +2.56 | +0.17 to +2.61 |
| SS | clock to output, late | 292 | +1.54 to +2.69 | +1.59 to +2.74 |
| SS | clock to output, early | 292 | +34.60 to +101.27 | -0.41 to +1.34 |
| SS | input setup, bounded ports | 9 / 10 | -503.61 to +228.60 | -1.78 to -0.18 |
| TT | input setup | 165 | +0.99 to +1.45 | -0.38 to -0.24 |
| TT | input hold | 174 | -0.11 to +2.14 | +0.07 to +2.18 |
| TT | clock to output, late | 292 | +0.64 to +1.16 | +0.70 to +1.19 |
| TT | clock to output, early | 292 | +17.82 to +52.98 | -0.30 to +0.76 |
| TT | input setup, bounded ports | 9 / 10 | -359.41 to +169.95 | -1.74 to -0.21 |
| FF | input setup | 165 | +0.75 to +1.12 | -0.25 to -0.09 |
| FF | input hold | 174 | -0.20 to +1.77 | +0.00 to +1.80 |
| FF | clock to output, late | 292 | +0.40 to +0.91 | +0.60 to +0.94 |
| FF | clock to output, early | 292 | +13.69 to +44.10 | -0.29 to +0.46 |
| FF | input setup, bounded ports | 9 / 10 | -279.06 to +137.22 | -1.65 to -0.23 |

The input hold rows take in the nine bounded ports, whose hold is an
ordinary check. Release 1.0's comparison timed each bounded port against
its budget's clock alone (9 rows); release 1.1's times `core_rst_n`
against both clocks whose registers it reaches (10 rows).

Still open in the models: the hold of `scan_in[3]` reads up to 2.61 ps
optimistic at SS and the late clock to output of `east_data[110]`
2.74 ps, within the comparison's 3 ps and not traced further. The bounds
hold for a launching register clocked no earlier than the tile's clock
pin, and a chip that takes `clk_core` and `clk_reg` as asynchronous must
bound its own path to `core_rst_n` (`doc/integration.rst`, section 8.1).
Everything else that is open is listed under Status.

## Release 1.2

Release 1.2 is the commit that adds run 14's record
(`runs/14_release_1_2.rst`); run 14 built it from a clean clone of
`39dfcb2`. It recovers area and power on the outline, pins and
constraints of release 1.1, from the causes that run 13 found in release
1.1's layout:

- RTL: 36 clock gates behind `clock_gate` clock wide data registers only
  at the edges that load them (the east FIFO's entries and output
  register, the list buffer's write data and queue entries, the west hold
  register, and each lane's drain, convert and pixel stages), in place of
  their enable multiplexers. The lanes' copy chains alternate in polarity
  under `*_n` names, so no inverter sits between copies behind the scan
  flops' QN outputs (specification, sections 7 and 9; design review, R33
  to R39).
- Synthesis aims at area and keeps the best of four builds.
- Layout: a scan enable tree of its own, one tie cell for each run of
  eight constant SRAM pins, setup repairs of failing paths alone at
  placement, delay cells in the tree stage's hold repair, and a clock
  skew of 15 ps. The pins are placed from release 1.1's pin map.
- The Liberty models' hold arcs of the ports under a `set_max_delay`
  bound take a guard of 1.5 ps.

Release 1.1 (run 12) against release 1.2 (run 14):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Placed standard cells | 87,062 | 80,845 |
| of which hold cells | 3,034 | 3,231 |
| of which synthesis's buffers and inverters | 19,149 | 15,136 |
| Cell area | 12,836.7 um2 | 12,340.4 um2 |
| Power on the workload, estimate | 89.28 mW | 85.76 mW |
| Standard cells and clock tree, of that | 30.2 mW | 26.6 mW |
| Setup slack, func, SS | +82.2 ps | +80.9 ps |
| Hold slack, FF | +7.4 ps | +6.5 ps |
| Wire length | 404,486 um | 395,481 um |
| SLVT share | 2.1% | 7.2% |
| Clock gates | 9 | 45 |

For the chip, the outline, the LEF, the pin map, the power pins, the
interface, the cycle behaviour and every delay, limit and exception of
the SDCs are those of release 1.1. The GDS, the netlists, the SPEF, the
Liberty models and the clock-route report are new, and each SDC names
registers of the new layout as its budgets' references
(`doc/integration.rst`, section 8). `release/1.2/` keeps the text views
and manifest, and sign-off's `[[rebuilt]]` compares them with the views
just built.

Still open in release 1.2: the placed-cell and cell-area goals, the
floorplan utilization under the kept outline, and the rest of the list
under Status. Releases 1.0 and 1.1 stay buildable from their own commits,
`302be50` and `52f36b7`, as described for release 1.0.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the sign-off command's lock, design, bench and
mutant checks, synthesis and the layout flow through detailed placement,
the equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed DEF, the placed-design check (`scripts/check_layout.py`)
and the project's own checks (scan shift, four-state reset, SLVT share).
It took 13.5 minutes on 4 threads on a clean clone of `aeb3202` with an
empty `HOME`. The layout check prints the floorplan utilization as OPEN,
since `signoff/pending` lists it.

Other targets: `make signoff` rebuilds the level from the sources to GDS
and the release, and runs the whole sign-off, the own checks, the grade
timing check on the extracted layout and the release's checks
(`SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`; the
command takes the two in separate runs. The sign-off runs on four cores
whatever `THREADS` is).
`make -j6 release` builds the hand-off views side by side beforehand;
`make clock-report` writes the clock-route report,
`scripts/cell_classes.py` counts the cells of each stage's DEF by purpose
(`make cell-count` holds the final DEF to the goal of 78,350), and
`scripts/power_groups.py` splits sign-off's workload power by cell group.

## Tools

The flow needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout for the picture and the GDS merge, Verilator, Python 3 and the
ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `build/` should be a link
to a scratch folder; a fresh clone makes it as a plain folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/exp_table.sv` is generated by `scripts/gen_exp_table.py` |
| `tb/`, `model/` | the self-checking testbench, the SRAM models and the reference model |
| `constraints/` | `func.sdc`, `shift.sdc` and the grade's tightening script `grade.tcl` |
| `flow/` | one Tcl script per layout stage, driven by `flow/flow.mk` |
| `tools/` | everything specific to the four design tools |
| `scripts/` | own checks, the clock-route report, the GDS merge |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review table |
| `runs/` | run table and records |
