# Penobscot-RAST rasterizer tile

`rast_tile` blends depth-sorted Gaussian splats into 16x16-pixel tiles and
streams the finished pixels east. Records arrive from the sort unit at the
west edge, one 128-bit record a cycle, are staged in two 256x128 list
buffers, expanded by setup into row and column terms, and evaluated by
eight lanes, each of which completes the exponent, looks up exp(-E), forms
alpha and blends front to back into its own 64x64 framebuffer SRAM. Each
finished tile leaves east as 32 beats of eight RGBA8 pixels. A register
port on its own clock holds the background, the saturation threshold and
seven counters. The block is one flat level on ASAP7 with `clk_reg` at
100 MHz and two speed grades of `clk_core` from one layout: 1 GHz and
900 MHz. It signs off to the automotive ten-year grade (aging derates,
90 ps and 60 ps transition limits, clock trunks on M6 and M7).

![Routed layout, 246 x 123 um](runs/layout.png)

The picture shows the routed layout of release 1.4 (run 16): the list
buffers in the west third, the framebuffers of lanes 0 to 3 along the
north edge and of lanes 4 to 7 along the south edge, and the east
interface's control beside its pins at the east edge.

## Targets and results

One layout, built to the 1 GHz constraints, is signed off at both grades
(`signoff/rast_tile_1ghz.toml` and `signoff/rast_tile.toml`). The figures
come from run 16: a clean clone of commit `b38b4d6` built the layout, the
views and the release, and a clone of `986d7fa` with that build ran the
sign-off of both configurations with the release bars and every own and
release check (`runs/16_release_1_4.rst`, section 1). Slow corner is SS, 0.63 V,
100 C with 5% OCV and the aging derate; fast corner is FF with the
clock-path aging derate. The last rows are release 1.4's goals
(specification, section 15.7).

| Target | Specification or goal | 1 GHz | 900 MHz |
|---|---|---|---|
| clk_core | 1.000 ns / 1.111 ns | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF |
| Setup slack, func, SS / TT / FF | >= 0 | +22.3 / +150.8 / +169.2 ps | +133.3 / +261.8 / +280.2 ps |
| Setup slack, shift, SS / TT / FF | >= 0 | +279.3 / +450.3 / +522.6 ps | +390.3 / +561.3 / +633.6 ps |
| Hold slack, both modes, SS / TT / FF | >= 0 | +20.8 / +12.7 / +7.0 ps | the same |
| Grade derates on the extracted layout | setup and hold met with them | setup +21.0 ps at SS, hold +7.1 ps at FF | setup +132.0 ps at SS, hold +7.1 ps at FF |
| Throughput, rule/measured cycles | >= 0.98 | 0.9998 (24,552 / 24,557) | 0.9999 (24,073 / 24,075) |
| Latency, last record west to last beat east, worst tile | <= 96 cycles | 84 cycles | 84 cycles |
| Max transition, data / clock at SS | 90 ps / 60 ps | 84.3 ps / 51.6 ps | the same |
| Clock trunks above the leaves | M6 and M7 only | 100% (clk_core 5,128 um M6, 4,838 um M7) | the same |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 and M9 | the same |
| Static IR drop per rail | <= 3% | 1.48% (9.3 mV), estimate | 1.37% (8.6 mV), estimate |
| SLVT share | <= 28% of cells | 12.07% | the same |
| Outline | 2:1, west to east; die area <= 30,320 um2, width / height 1.99 to 2.01 | 246.24 x 123.12 um (30,317 um2, 2.000) | the same |
| Starting utilization | 53% +- 1 | 52.23% at the floorplan | the same |
| Cells | planned 75,000 synthesized and 100,000 placed; ceiling 100,000 synthesized | 71,903 synthesized, 83,956 placed and routed | the same |
| Router DRC, overflow | 0, 0 | 0, 0 | the same |
| DRC and LVS | kit deck, no class beyond a stock block's | 0 judged markers, LVS clean | the same |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Coverage, lines and branches | 90% | 100% and 99.84% (635 of 636 branches) | 100% and 100% |
| Setup slack, func, SS, goal | >= +20 ps at 1 GHz, >= +40 ps at 900 MHz | +22.3 ps | +133.3 ps |
| Hold slack, goal | >= +5 ps | +7.0 ps | +7.0 ps |
| Power on the workload, goal | <= 98.0 mW at 1 GHz, <= 90.0 mW at 900 MHz | 93.84 mW, estimate | 86.51 mW, estimate |
| Cell area, goal | <= 13,000 um2 | 12,509 um2 | 12,509 um2 |

Figures that rest on the SRAM views (typical-only Liberty with a 10% and
aging derate, abstract LEF, 1.2 mW and 3 mW power per macro) are
estimates. The 1 GHz grade's setup margin is thin: its worst path runs
from `east_ready` to the east queue's fill count and carries a 41 ps hold
cell on the branch that it shares with a hold path (runs/16,
section 3.3).

## Status

The RTL froze at commit `b1973d2`, and a second reading of the plan
changed it in `7a1659b`, `6b9122e` and `761aaa4` (design review, R15 to
R19). Release 1.2 changed it again to recover area and power (R33 to
R39). Release 1.3 added `REALIGN_DISCARDED` as a functional ECO (R40 to
R43), and release 1.4 merges that change into `rtl/`, `tb/` and `model/`
and builds a new layout for the 1 GHz grade (R44 to R47).

Closed:

- The RTL of every unit at full size (`LANES` = 8), the reference model and
  the twelve-run testbench. All runs pass at both grades' periods; the
  throughput ratio is 0.9998 and the worst-tile latency 84 cycles. The
  four-state simulator runs the whole bench to exit 0
  (`make sim-four-state`).
- Synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  the ECO stage, GDS and the hand-off release, each a make target.
- Release 1.4 is signed off at both grades: the sign-off of
  `signoff/rast_tile_1ghz.toml` and `signoff/rast_tile.toml` with the
  release bars gave SIGNOFF PASS, and every own and release check passed,
  on the layout and release that a clean clone built (run 16). Its goals
  on setup, hold, power and cell area are met at both grades, and the
  floorplan utilization is within the specification's 53% +- 1.
- Releases 1.0, 1.1 and 1.3 were signed off with the release bars
  (runs 11, 12 and 15).
- The own checks on the routed netlist: scan shift through all eight
  chains, four-state reset, SLVT share, the clock-route report (every trunk
  wire on M6 and M7), the placed-design check (pin edges, utilization,
  chain ends), and the grade timing check on the extracted layout at both
  grades (aging derates at SS and FF, 60 ps on every clock pin and 90 ps
  on every other pin at SS). Each is also planted as a fault in sign-off.

Open:

- No single `make signoff SIGNOFF_ARGS=--release` ran from one clean clone
  to SIGNOFF PASS at both grades. The clean clone of `b38b4d6` failed its
  faults check on two faults of the project's own check and test case,
  fixed in `986d7fa`, which changes no input of the layout or release; the
  passing sign-offs ran on a clone of `986d7fa` with the first clone's
  build (runs/16, section 1).
- The 1 GHz grade's setup slack of +22.3 ps leaves 2.3 ps over its goal.
  The worst path, from `east_ready` to the east queue's fill count, carries
  a 41 ps hold cell on a branch that it shares with a hold path (runs/16).
- The SLVT share is 12.07%, over the 9.5% that the specification
  budgeted before the first 1 GHz layout and under the limit of 28%
  (specification, section 15.4).
- Release 1.2 was not signed off: its cell and area goals stay open in its
  record (runs/14), and release 1.4's goals replace them.
- Three mutants survive. Two change only power (an idle framebuffer read
  enable and a lane clock gate enable), and one only an input that the
  interface forbids (design review, R28 and R29). 2,089 of the
  38,177 compare points between release 1.4's netlist and its RTL rest on
  random cycles rather than a proof (runs/16).
- About 5,000 inverters stand behind the flops' QN outputs where they feed
  logic, because the kit's scan flop has only QN and the proofs pair
  registers by value (design review, R25 and R34).
- The SRAMs have typical-only, abstract views: power, IR drop and every path
  through them are estimates.
- The points that the tests leave open are listed at the end of
  `doc/design_review.rst`: which framebuffer half a tile uses, the new
  counter's 32-bit wrap, the checks of `east_first` that never failed
  alone, and the data register gates' enables, whose power-only mutants
  the bench cannot see. An unknown lane reset after the first reset
  disables the `adjacent_slots` assertion (R47).
- The functional ECO stage's step to a nearer copy of a net follows
  buffers only, so release 1.3's gates read the core reset at the root of
  its tree (shift setup -110 ps, runs/15). The stage stays for the next
  change and is not run while `eco/` holds no patch.
- The grade timing check extracts with the flow's own extractor, so only
  its derates, limits and pin selection are independent of the flow.
- The Liberty models: the bounds on `core_rst_n` and `scan_in` hold from
  the tile's clock pin, and a chip that takes the two clocks as
  asynchronous must bound its path to `core_rst_n` itself
  (`doc/integration.rst`, section 8.1). Release 1.0's models carry one,
  late clock-to-output arc an output, so with them hold on the tile's
  outputs must be timed flat.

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
built from `rtl/`, `tb/`, `model/` and its scripts. At its commit:

- `eco/rtl.patch`, `eco/tb.patch` and `eco/model.patch` change copies of
  the frozen sources that `make eco-src` makes under `build/eco/src`, and
  `eco/design.json` describes the patched design. Release 1.4 merged the
  patches into the sources.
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
`[[rebuilt]]` compared them with the views just built at its commit.

Run 15 also traces release 1.2's rise of SLVT cells from 2.1% to 7.2% to
the tree stage's SLVT pass (`scripts/vt_by_stage.py`,
`scripts/slvt_power.py`).

## Release 1.4

Release 1.4 is the commit that adds run 16's record
(`runs/16_release_1_4.rst`). It is one new layout of the tile with release
1.3's function, outline and pins, built to a 1 GHz `clk_core` and signed
off at 1 GHz and at 900 MHz (specification, section 15):

- Release 1.3's patches are merged into `rtl/`, `tb/` and `model/`; the
  register map and the ID (0x5241_0208) are release 1.3's. The
  `adjacent_slots` assertion of `lane.sv` is disabled while the lane
  reset is unknown, so the four-state simulator runs the whole bench to
  exit 0 (R47).
- `constraints/func.sdc` (1.111 ns) and `constraints/func_1ghz.sdc`
  (1.000 ns) set the period of their grade and source one body,
  `constraints/func_common.tcl`, in which the crossing bounds are one
  `clk_core` period; the port budgets are absolute. `shift.sdc` and
  `shift_1ghz.sdc` do the same for scan shift, which stays at 100 MHz
  with the grade's crossing bounds. The flow builds to the 1 GHz files.
- The layout takes SLVT cells only on the paths under the 1 GHz goal, by
  Vt swaps and sizing after the clock tree, and places the east
  interface's control beside its pins (specification, sections 15.4 and
  15.6). No pipeline stage was added; the latency stays 84 cycles.
- `make release` writes the Liberty and hand-off SDCs of both grades
  (`rast_tile_SS_late.lib`, `rast_tile_func_SS.sdc`,
  `rast_tile_shift_SS.sdc` and so on at 900 MHz;
  `rast_tile_1ghz_SS_late.lib`, `rast_tile_func_1ghz_SS.sdc`,
  `rast_tile_shift_1ghz_SS.sdc` and so on at 1 GHz). The LEF and the pin map equal release 1.3's byte for byte.
- `make signoff` builds the layout once and signs it off with both
  configurations, then runs the own and release checks at both grades.
  Release 1.2's goals and `make cell-count` leave it.

Path families at SS with the derates, in ps (`scripts/path_families.py`;
release 1.3 from run 15's layout, release 1.4 from run 16's):

| Family | 1.3 at 1.111 ns | 1.3 at 1.000 ns | 1.4 at 1.000 ns | 1.4 at 1.111 ns |
|---|---|---|---|---|
| Lane `wr_word` and the forwarded multiply | +89.8 | -21.2 | +47.4 | +158.4 |
| Lane `px_data_n` | +102.2 | -8.8 | +70.5 | +181.5 |
| Lane products and lookup | +80.0 | -31.0 | +54.0 | +165.0 |
| `u_setup` products | +94.4 | -16.6 | +40.5 | +151.5 |
| `u_setup` sign stage | +70.1 | -40.9 | +74.4 | +185.4 |
| Event counters | +88.8 | -22.2 | +103.3 | +214.3 |
| `east_ready` | +98.8 | -12.2 | +21.6 | +132.6 |
| Core reset to `east_valid` | +139.7 | +28.7 | +45.9 | +156.9 |
| Crossings | +354.1 | +243.1 | +290.5 | +401.5 |

Release 1.3 (run 15) against release 1.4 (run 16):

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Placed standard cells | 81,093 | 83,956 |
| Cell area | 12,370.1 um2 | 12,508.9 um2 |
| SLVT share | 7.13% | 12.07% |
| Power on the workload, estimate | 85.77 mW at 900 MHz | 93.84 mW at 1 GHz, 86.51 mW at 900 MHz |
| Setup slack, func, SS | +80.7 ps at 900 MHz | +22.3 ps at 1 GHz, +133.3 ps at 900 MHz |
| Hold slack, FF | +6.5 ps | +7.0 ps |
| Wire length | 399,972 um | 416,373 um |

For the chip, the outline, the LEF, the pin map, the power pins, the
interface, the register map and the cycle behaviour are release 1.3's, so
either grade drops in without a floorplan or software change. The GDS,
the netlists, the SPEF, the Liberty models and the clock-route report are
new, and a chip timing the tile at 1 GHz reads the `rast_tile_1ghz_*`
libraries and the `rast_tile_func_1ghz_*` SDCs (`doc/integration.rst`,
section 8). `release/1.4/` keeps the text views and manifest, and
sign-off's `[[rebuilt]]` compares them with the views just built.

## Older releases

Each release stays buildable from its own commit. Check the commit out on
its own, for example with `git worktree add ../rast-1.3 5347860`, make its
`build/` a link to an empty scratch folder, and run its command:

| Release | Commit | Command | Result at the time |
|---|---|---|---|
| 1.0 | `302be50` | `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS (run 11) |
| 1.1 | `52f36b7` | `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS (run 12) |
| 1.2 | `aeb3202` | `make signoff` | SIGNOFF OPEN, the cell-area goal (run 14) |
| 1.3 | `5347860` | `make -j4 signoff ECO_SIGNOFF_ARGS=--release` | ECO: SIGNOFF PASS (run 15) |

`make release` alone builds a release's hand-off views. The sign-off
command's lock check needs the lock of its time; without one it is not
applicable.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the sign-off command's lock check on both
configurations and its design, bench, coverage and mutant checks on the
1 GHz one, synthesis and the layout flow through detailed placement at
1 GHz, the equivalence proof of the placed netlist against the RTL, the
early sign-off of the 1 GHz configuration on the placed DEF, the
placed-design check (`scripts/check_layout.py`), the project's own
checks (scan shift, four-state reset, SLVT share), and the whole bench in
the four-state simulator with its planted fault (`make sim-four-state`,
`make sim-four-state-bad`). It took 12.1 minutes on 4 threads on a clean clone of `986d7fa` with an
empty `HOME`.

Other targets: `make signoff` rebuilds the level from the sources to GDS
and the release, and runs the whole sign-off of both grades, the own
checks, the grade timing check on the extracted layout and the release's
checks at both grades (`SIGNOFF_ARGS=--release` applies the release bars,
and `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`; the
command takes the two in separate runs. The sign-off runs on four cores
whatever `THREADS` is). A functional ECO given as patches in `eco/` is
signed off after it with `ECO_SIGNOFF_ARGS`; with no patch there, `make
signoff` prints that it was not run. `make -j6 release` builds the hand-off
views side by side beforehand; `make clock-report` writes the clock-route
report; `make path-families` reports the worst setup slack of each path
family at both grades; `make sim-four-state` runs the bench in the
four-state simulator; `scripts/cell_classes.py` counts the cells of each
stage's DEF by purpose, `scripts/vt_by_stage.py` the SLVT cells of each
stage, and `scripts/power_groups.py` splits sign-off's workload power by
cell group.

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
| `constraints/` | `func.sdc` and `shift.sdc` (900 MHz), `func_1ghz.sdc` and `shift_1ghz.sdc` (1 GHz), their shared bodies `func_common.tcl` and `shift_common.tcl`, and the grade's tightening script `grade.tcl` |
| `flow/` | one Tcl script per layout stage, driven by `flow/flow.mk` |
| `eco/` | the functional ECO's make rules; a change's patches go here |
| `designs/` | the 1 GHz grade's design description |
| `tools/` | everything specific to the four design tools |
| `scripts/` | own checks, the clock-route report, the GDS merge |
| `signoff/` | sign-off configurations of both grades, their shared settings and the specification's limits |
| `doc/` | specification, interface, integration notes, design review table |
| `runs/` | run table and records |
