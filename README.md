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

Release 1.6 keeps every alpha from 1/255 on and blends it rounded to
1/256 (specification, sections 3.3 and 3.7), and the held buses of its
clock crossings change only with their qualifiers, in reset too (section
8). It is a new layout of release 1.5's tile with the same outline, pins,
register map, ID 0x5241_0208 and constraints of both grades, and the same
80 spare clusters (2,220 cells) and metal-programmable revision byte
(section 16).

![Routed layout, 246 x 123 um](runs/layout.png)

The picture shows the routed layout of release 1.6 (run 18): the list
buffers in the west third, the framebuffers of lanes 0 to 3 along the
north edge and of lanes 4 to 7 along the south edge, and the east
interface's control beside its pins at the east edge.

## Targets and results

One layout, built to the 1 GHz constraints, is signed off at both grades
(`signoff/rast_tile_1ghz.toml` and `signoff/rast_tile.toml`). The figures
come from run 18, one `make signoff SIGNOFF_ARGS=--release` in a clean
clone of commit `3e80102` (`runs/18_release_1_6.rst`). The slow corner is SS,
0.63 V, 100 C with 5% OCV and the aging derate, and the fast corner is FF
with the clock-path aging derate. The goals are release 1.4's, with the
cell area counted with the spares (specification, sections 15.7 and 16.8).

| Target | Specification or goal | 1 GHz | 900 MHz |
|---|---|---|---|
| clk_core | 1.000 ns / 1.111 ns | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF |
| Setup slack, func, SS / TT / FF | >= 0, goal at SS >= +20 ps at 1 GHz and >= +40 ps at 900 MHz | +29.4 / +140.2 / +159.2 ps | +140.4 / +251.2 / +270.2 ps |
| Setup slack, shift, SS / TT / FF | >= 0 | +287.4 / +455.8 / +530.1 ps | +398.4 / +566.8 / +641.1 ps |
| Hold slack, both modes, SS / TT / FF | >= 0, goal >= +5 ps | +21.1 / +11.7 / +6.0 ps | the same |
| Grade derates on the extracted layout | setup and hold met with them | setup +26.1 ps at SS, hold +6.3 ps at FF | setup +137.1 ps at SS, hold +6.3 ps at FF |
| Max transition, data / clock at SS | 90 ps / 60 ps | 84.8 ps / 51.7 ps | the same |
| Clock trunks above the leaves | M6 and M7 only | 100% (clk_core 4,903 um M6, 5,150 um M7) | the same |
| clk_core insertion delay SS / TT / FF, skew, skew at port registers | reported | 261.9 / 186.2 / 150.5 ps, 25.3 ps, 7.3 ps | the same |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 and M9 | the same |
| Static IR drop per rail | <= 3% | 1.48% (9.3 mV), estimate | 1.37% (8.6 mV), estimate |
| SLVT share | <= 28% of cells | 11.67% | the same |
| Power on the workload, goal | <= 98.0 mW at 1 GHz, <= 90.0 mW at 900 MHz | 94.71 mW, estimate | 87.35 mW, estimate |
| Cell area with the spares, goal | <= 13,000 um2 | 12,942.5 um2 | the same |
| Starting utilization | 53% +- 1 | 52.63% at the floorplan | the same |
| Cells | planned 75,000 synthesized and 100,000 placed, ceiling 100,000 synthesized | 73,437 synthesized, 88,314 placed and routed (2,220 spares) | the same |
| Wire length | reported | 427,584 um | the same |
| Throughput, rule / measured cycles | >= 0.98 | 0.9998 (24,552 / 24,557) | 0.9999 (24,073 / 24,075) |
| Latency, last record west to last beat east, worst tile | <= 96 cycles | 84 cycles | 84 cycles |
| Outline | 2:1, west to east, die area <= 30,320 um2, width / height 1.99 to 2.01 | 246.24 x 123.12 um (30,317 um2, 2.000) | the same |
| Router DRC, overflow | 0, 0 | 0, 0 | the same |
| DRC and LVS | kit deck, no class beyond a stock block's | 0 judged markers, LVS clean | the same |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Coverage, lines and branches | 90% | 99.71% and 99.85% (645 of 646 branches) | the same |

## Status

Closed:

- The RTL of every unit at full size (`LANES` = 8), the reference model and
  the twelve-run testbench, which passes at both grades' periods and runs
  to exit 0 in the four-state simulator. The lanes drop alpha below 1/255
  and keep the rest, and the bench holds two faint-splat cases to the
  standard blend. Assertions hold every crossing's held bus to its
  qualifier, and the bench asserts a core reset at every `clk_core` edge
  of a counter read.
- Every stage from synthesis through the spare stage to GDS and the
  hand-off release, each a make target.
- Release 1.6 is signed off at both grades. One
  `make signoff SIGNOFF_ARGS=--release` in a clean clone of `3e80102` gave
  SIGNOFF PASS with both configurations and the release bars, and every
  own and release check passed (run 18). Its goals are met at both grades.
- The own checks on the routed netlist: scan shift through all eight
  chains, four-state reset, SLVT share, the clock-route report (every
  trunk wire on M6 and M7), the placed-design check (pin edges,
  utilization, chain ends, the spare clusters and the revision ties),
  and the grade timing check on the extracted layout at both grades. Each
  is also planted as a fault in sign-off.

Open:

- Three mutants survive. Two change only power (an idle framebuffer read
  enable and a lane clock gate enable), and one only an input that the
  interface forbids (design review, R28 and R29). 2,098 of the 38,317 compare
  points between the netlist and the RTL rest on random cycles rather
  than a proof (run 18).
- The counter's 32-bit wrap is not simulated, and no run gives a register
  reset with the configuration toggle at 0 and a transfer in flight
  (design review, R64). The other points that the tests leave open are
  listed at the end of `doc/design_review.rst`.
- The lanes' 12-bit transmittance and colour terms are truncated at each
  update, so 200 overlapping splats at alpha 0.0078 give A = 208 and a
  colour of 190 where real arithmetic gives 202 (specification, section
  3.7; runs/18, section 2.1).
- The SRAMs have typical-only, abstract views (Liberty with a 10% and
  aging derate, abstract LEF, 1.2 mW and 3 mW per macro), so power, IR
  drop and every path through them are estimates.
- At 1 GHz the lanes' loop, products and pixel paths, the setup unit's
  products and sign stage, the event counters, `west_ready`, `east_ready`
  and the east outputs cannot take a spare gate on this layout, so a
  change on them at 1 GHz is an all-layer ECO (runs/18, section 5;
  specification, section 16.4). At 900 MHz every path family can take one.
- The `east_ready` path at 1 GHz ends in a hold cell (31.7 ps) that pads
  the short paths into `u_east_if.fill_q[4]`, and keeps +29.2 ps (runs/18,
  section 4). The SLVT share is 11.67%, over the budget of 9.5% in the
  specification, section 15.4.
- The models' hold arcs of the scan inputs take a 2.65 ps guard set on
  release 1.5's layout; on this one they lie within 2.77 ps of flat timing
  against the check's 3 ps. No metal-only change has yet been made on the
  base.
- The integration notes, section 12, list every open item that the chip
  sees, the limits of the Liberty models among them.

## Build and test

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
`make sim-four-state-bad`). It took 13.2 minutes on a clean clone of
`3e80102` with an empty `HOME`.

The main targets are listed below.

| Target | What it does |
|---|---|
| `make sim`, `make sim-four-state` | every run of the testbench that `design.json` lists, in the simulator that sign-off uses and in the four-state simulator |
| `make synth`, `make flow`, `make gds` | synthesis, the layout through detailed placement, the routed layout and its GDS |
| `make signoff` | the level from the sources to GDS and the release, then the sign-off of both grades, the own checks, the grade timing check and the release's checks at both grades |
| `make -j6 release` | the hand-off views, built side by side |
| `make clock-report`, `make path-families` | the clock-route report, and the worst setup slack of each path family at both grades |

`SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. The
command takes the two in separate runs. The sign-off runs on four cores
whatever `THREADS` is. A functional ECO given as patches in `eco/` is
signed off after it with `ECO_SIGNOFF_ARGS`, and with no patch there
`make signoff` prints that it was not run.

## Tools

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS signs a configuration off. The synthesis, place-and-route,
simulation and equivalence tools are listed in
[tools/README.rst](tools/README.rst) with their versions and the steps
they run. OpenROAD draws the picture and KLayout merges the GDS. The flow
also needs Verilator, Python 3 and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. `build/` should be a link to a scratch
folder, and a fresh clone makes it as a plain folder.

## Documents and releases

The specification with its floorplan and clocking, the interface, the
integration notes and the design review are in `doc/`. The release
history, with each release's commit, sign-off and rebuild commands, is in
[doc/releases.rst](doc/releases.rst). `runs/README.rst` holds the table
of runs, and each run's record lies beside it. `tools/` holds everything
specific to the four design tools, `tests/cases/` the bad inputs that
sign-off plants as faults, and `release/` each release's text views and
manifest.
