# Penobscot-RAST rasterizer tile

`rast_tile` blends depth-sorted Gaussian splats into 16x16-pixel tiles and
streams the finished pixels east. Records arrive from the sort unit at the
west edge, one 128-bit record a cycle, are staged in two 256x128 list
buffers, expanded by setup into row and column terms, and evaluated by
eight lanes, each of which completes the exponent, looks up exp(-E), forms
alpha and blends front to back into its own 64x64 framebuffer SRAM. Each
finished tile leaves east as 32 beats of eight RGBA8 pixels. A register
port on its own clock holds the background, the saturation threshold and
seven counters (six before release 1.3). The block is one flat level on ASAP7, clocked at 900 MHz
(`clk_core`) and 100 MHz (`clk_reg`), and signs off to the automotive
ten-year grade (aging derates, 90 ps and 60 ps transition limits, clock
trunks on M6 and M7).

![Routed layout, 246 x 123 um](runs/layout.png)

The picture shows the routed layout of release 1.2 (run 14): the list
buffers in the west third, the framebuffers of lanes 0 to 3 along the
north edge and of lanes 4 to 7 along the south edge. Release 1.3 is an
ECO on that layout; its placed cells are drawn below with the ECO's 430
cells in red, most of them beside the counters and the register block at
the north edge (run 15).

![Placed cells of release 1.3, ECO cells in red](runs/15_eco_layout.png)

## Targets and results

The figures come from run 15: a clean clone of commit `5ac3eef` rebuilt
release 1.2's layout from the frozen sources, applied the release 1.3
ECO to it and signed both off, the ECO with the release bars, unless the
row names another run. Slow corner is SS, 0.63 V, 100 C with 5% OCV and
the aging derate; fast corner is FF with the clock-path aging derate. The
last five rows are the ECO's own goals (specification, section 14.6).

| Target | Specification or goal | Result | Run |
|---|---|---|---|
| clk_core | 900 MHz (1.111 ns) | met in both modes at SS, TT and FF | runs/15 |
| Setup slack, func, SS / TT / FF | >= 0 | +80.7 / +244.2 / +270.4 ps | runs/15 |
| Setup slack, shift, SS / TT / FF | >= 0 | +360.5 / +544.6 / +631.1 ps | runs/15 |
| Hold slack, both modes, SS / TT / FF | >= 0 | +20.7 / +12.2 / +6.5 ps | runs/15 |
| Grade derates on the extracted layout | setup and hold met with them | setup +71.6 ps at SS, hold +6.6 ps at FF, derates no weaker than the grade's | own check, runs/15 |
| Throughput, rule/measured cycles | >= 0.98 | 0.9999 (24,073 / 24,075) | bench workload, runs/15 |
| Latency, last record west to last beat east, worst tile | <= 96 cycles | 84 cycles | bench latency, runs/15 |
| Max transition, data / clock at SS | 90 ps / 60 ps | 84.9 ps / 52.2 ps | own check, runs/15 |
| Clock trunks above the leaves | M6 and M7 only | 100% (clk_core 4,639 um M6, 4,536 um M7) | clock-route report, runs/15 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 and M9 | runs/15 |
| Static IR drop per rail | <= 3% | 1.37% (8.6 mV), estimate | runs/15 |
| SLVT share | <= 28% of cells | 7.13% | own check, runs/15 |
| Outline | 2:1, west to east; die area <= 30,320 um2, width / height 1.99 to 2.01 | 246.24 x 123.12 um (30,317 um2, 2.000) | goals, runs/15 |
| Starting utilization | 53% | 52.9% when the outline was set (runs/11); the same outline holds release 1.2's smaller netlist at 51.3%, open | runs/11, runs/14 |
| Cells | planned 75,000 synthesized and 100,000 placed; ceiling 100,000 synthesized | 68,829 synthesized, 81,093 placed and routed | runs/15 |
| Router DRC, overflow | 0, 0 | 0, 0 | runs/15 |
| DRC and LVS | kit deck, no class beyond a stock block's | 0 judged markers, LVS clean | runs/15 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | runs/15 |
| Coverage, lines and branches | 90% | 100% and 100% with three reasoned exclusions | runs/15 |
| Cells added by the ECO | <= 600 | 430 (182 removed, none moved or resized) | goals, runs/15 |
| Nets rerouted by the ECO | <= 2,000, twice the specification's estimate | 976 | goals, runs/15 |
| Setup slack, func, SS | >= +40 ps | +80.7 ps | goals, runs/15 |
| Hold slack | >= +5 ps | +6.5 ps | goals, runs/15 |
| Power on the workload | <= 86.3 mW | 85.77 mW, estimate | goals, runs/15 |

Figures that rest on the SRAM views (typical-only Liberty with a 10% and
aging derate, abstract LEF, 1.2 mW and 3 mW power per macro) are
estimates.

## Status

The RTL froze at commit `b1973d2`, and a second reading of the plan
changed it in `7a1659b`, `6b9122e` and `761aaa4` (design review, R15 to
R19). Release 1.2 changed it again to recover area and power (R33 to
R39). The layout work cut the placed cells from 102,463 to 87,062 for
release 1.0 (runs/09), and release 1.2 to 80,845 (runs/14). Release 1.3
leaves the RTL of release 1.2 in `rtl/` and changes a copy by the patches
in `eco/` (R40 to R43).

Closed:

- The RTL of every unit at full size (`LANES` = 8), the reference model and
  the twelve-run testbench. All runs pass; the throughput ratio is 0.9999
  and the worst-tile latency 84 cycles.
- Synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  the ECO stage, GDS and the hand-off release, each a make target.
- Releases 1.0 and 1.1 are signed off: `make signoff SIGNOFF_ARGS=--release`
  on a clean clone gave SIGNOFF PASS with the release bars (runs 11 and
  12).
- Release 1.3 is signed off: the ECO on release 1.2's routed layout
  passed `make signoff ECO_SIGNOFF_ARGS=--release` on a clean clone with
  SIGNOFF PASS and the release bars, and every own and release check of
  the ECO layout passed (run 15). Its goals on added cells, rerouted nets,
  setup, hold and power are met.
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
  with an error (runs 14 and 15). The floorplan utilization of 51.3% against the starting
  53% is listed there too, because the outline stays the one that the
  frozen RTL filled to 52.9%, and the layout check prints it as OPEN.
- Three mutants survive. Two change only power (an idle framebuffer read
  enable and a lane clock gate enable), and one only an input that the
  interface forbids (design review, R28 and R29). 2,077 of the 38,177
  compare points between release 1.3's netlist and its RTL rest on random
  cycles rather than a proof (runs/15; release 1.2: 2,081 of 38,075).
- About 5,000 inverters stand behind the flops' QN outputs where they feed
  logic, because the kit's scan flop has only QN and the proofs pair
  registers by value (design review, R25 and R34).
- The SRAMs have typical-only, abstract views: power, IR drop and every path
  through them are estimates.
- The points that the tests leave open are listed at the end of
  `doc/design_review.rst`: which framebuffer half a tile uses, the new
  counter's 32-bit wrap, the checks of `east_first` that never failed
  alone, and the data register gates' enables, whose power-only mutants
  the bench cannot see. In the four-state simulator the bench's runs end
  in BENCH PASS but exit with 1, on an assertion of `lane.sv` that fires
  before the bench asserts the reset; sign-off runs the bench in
  Verilator.
- The ECO reads the core reset at the root of its tree, which took about
  110 ps off the room of `core_rst_n` and off the shift mode's setup
  (runs/15, section 3); every bound still holds.
- The grade timing check extracts with the flow's own extractor, so only
  its derates, limits and pin selection are independent of the flow.
- The Liberty models of release 1.3: the late clock to output of
  `reg_rdata[22]` reads 2.72 ps optimistic at SS and the hold of
  `scan_in[5]` 2.59 ps, within the comparison's 3 ps. The bounds on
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

## Release 1.3

Release 1.3 is the commit that adds run 15's record
(`runs/15_release_1_3.rst`). It adds the counter `REALIGN_DISCARDED` at
0x28, which counts the records that the block discards while it
realigns after a core reset, and takes the ID's revision to 0x02
(interface, sections 3.3 and 6; specification, section 14). The change is
a functional ECO on release 1.2's routed layout, so that release 1.2 still
builds from `rtl/`, `tb/`, `model/` and its scripts:

- `eco/rtl.patch`, `eco/tb.patch` and `eco/model.patch` change copies of
  the frozen sources that `make eco-src` makes under `build/eco/src`, and
  `eco/design.json` describes the patched design.
- `make eco-synth` synthesizes the patched RTL like the frozen build's
  recorded choices, `make eco-plan` (`scripts/eco_plan.py`) finds the
  registers whose logic changed and the cones to copy, and
  `make eco-layout` (`flow/eco_change.tcl`) applies them to
  `build/flow/final.odb` in free sites, stitches the new flops into the
  scan chains, hangs them on existing clock leaves, repairs the touched
  nets and routes them again.
- `signoff/rast_tile_eco.toml` signs the ECO off with the same limits, a
  `[frozen]` table on release 1.2's routed DEF and its own goals, and
  `make eco-signoff` runs it with the own checks on the ECO layout.
  `make signoff` runs it after release 1.2's, with `ECO_SIGNOFF_ARGS`.

Release 1.2 (run 14) against release 1.3 (run 15):

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Placed standard cells | 80,845 | 81,093 (430 added, 182 removed) |
| Cell area | 12,340.4 um2 | 12,370.1 um2 |
| Power on the workload, estimate | 85.76 mW | 85.77 mW |
| Setup slack, func, SS | +80.9 ps | +80.7 ps |
| Setup slack, shift, SS | +470.9 ps | +360.5 ps |
| Hold slack, FF | +6.5 ps | +6.5 ps |
| Wire length | 395,481 um | 399,972 um |
| Nets rerouted | | 976 |
| Scan chains 0 to 6 | 1,707 to 1,708 flops | 1,712 to 1,713 flops |

For the chip, the outline, the LEF, the pin map, the power pins, the
port budgets and every delay, limit and exception of the SDCs are those
of release 1.2; the LEF and the pin map are equal byte for byte. The
register map gains 0x28, the ID reads 0x5241_0208, and a read of 0x28
takes a counter read's time. The GDS, the netlists, the SPEF, the Liberty
models and the clock-route report are new, and each SDC names other
registers as its budgets' references (`doc/integration.rst`, section 8).
`release/1.3/` keeps the text views and manifest, and sign-off's
`[[rebuilt]]` compares them with the views just built. Releases 1.0 to
1.2 stay buildable from their own commits, `302be50`, `52f36b7` and
`aeb3202`, as described for release 1.0; `make signoff` on this commit
rebuilds release 1.2's layout too, as the ECO's start.

Run 15 also traces release 1.2's rise of SLVT cells from 2.1% to 7.2% to
the tree stage's SLVT pass (`scripts/vt_by_stage.py`,
`scripts/slvt_power.py`).

## Test command

```
make ci
```

`.ci/run` calls it. It runs the sign-off command's lock, design, bench and
mutant checks, synthesis and the layout flow through detailed placement,
the equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed DEF, the placed-design check (`scripts/check_layout.py`)
and the project's own checks (scan shift, four-state reset, SLVT share).
It also applies the release 1.3 patches and runs the sign-off command's
design, bench, coverage and mutant checks on the patched design
(`make eco-signoff-ci`). It took 17.5 minutes on 4 threads on a clean
clone of `5347860` with an empty `HOME`. The layout check prints the floorplan
utilization as OPEN, since `signoff/pending` lists it.

Other targets: `make signoff` rebuilds the level from the sources to GDS
and the release, and runs the whole sign-off, the own checks, the grade
timing check on the extracted layout and the release's checks, then the
same for release 1.3's ECO (`ECO_SIGNOFF_ARGS` for its sign-off)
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
| `eco/` | release 1.3: the patches to the frozen RTL, bench and model, the patched design's description, and its make rules |
| `tools/` | everything specific to the four design tools |
| `scripts/` | own checks, the clock-route report, the GDS merge |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review table |
| `runs/` | run table and records |
