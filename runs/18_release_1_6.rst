..
   ---------------------------------------------------------------------------
   18_release_1_6.rst: release 1.6, alpha cut and held crossing buses
   ---------------------------------------------------------------------------

==========================================================
Run 18: release 1.6, the alpha cut and the held buses
==========================================================

1 Run
=====

Release 1.6 mends two faults of release 1.5's RTL in one new layout. The
lanes dropped every alpha below 2/256 and truncated the rest, and the
8-bit exponential table ended in entries of 1 and 2, so contributions
with alpha from 1/255 to about 0.0098 were lost. A core reset cleared the
counter snapshot bus at every ``clk_core`` edge of the reset, while the
register side takes that bus on the synchronized acknowledge alone. The
outline, the pins, the register map, the ID (0x5241_0208) and the
constraints of both grades are release 1.5's. The goals are release
1.5's.

The record of both configurations (``runs/signoff.csv``, rows
``rast_tile_1ghz`` and ``rast_tile``) was written on the working build of
the final layout with ``signoff run CONFIG --record --only
size,placement,bench,slack,power,routing,constrained,exceptions,goals``.

A fresh clone of commit ``3e80102``, with an empty ``HOME`` and an empty
``build/``, ran ``make -j4 signoff THREADS=4 SIGNOFF_THREADS=7
SIGNOFF_ARGS=--release`` in 132 minutes. It built synthesis, the
layout, the views and the release from the sources, signed the layout off
at 1 GHz and at 900 MHz with the release bars, and ran every own and
release check. Its verdicts:

.. code-block:: text

   PASS  rebuilt      28 of 28 items passed
   PASS  faults       13 of 13 items passed, 918 s
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rast_tile_1ghz: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  faults       13 of 13 items passed, 914 s
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rast_tile: 30 passed; not applicable: lock, frozen, antenna, levels
   scan_shift: PASS 8 chains, 12313 flops, 3536 cycles, in 183 s
   reset_x: PASS control outputs known at 2878 clk_core and 320 clk_reg samples
   slvt_share: PASS 11.67% SLVT
   Layout check: all passed          (make check-layout-final)
   grade_timing: PASS                (1 GHz +26.1 ps SS, 900 MHz +137.1 ps, FF hold +6.3 ps)
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps   (each grade)
   pin_agreement: PASS 21 ports, 486 pins, agree in the pin map, the LEF, both netlists and 12 Liberty files
   pins_unchanged: PASS 488 LEF pins and the pin map equal the frozen release's
   model_timing: PASS 2799 port checks of the 900 MHz grade at SS TT FF
   model_timing: PASS 2799 port checks of the 1 GHz grade at SS TT FF
   eco: no patch in eco/, so the functional ECO was not run

The lock check has nothing to compare in a clone without the locked
copies beside it; ``signoff lock`` passes in the working tree. Every stage
DEF of the clone equals the working build's byte for byte, and
``rebuilt`` found the release equal to ``release/1.6``. The LEF and the pin
map equal release 1.5's byte for byte, and the SDCs differ from release
1.5's only in the reference registers of the port budgets. ``.ci/run``
passed on another clean clone of ``3e80102`` with an empty ``HOME`` in
13.2 minutes.

2 The faults and their repair
=============================

2.1 Alphas near the cut-off
---------------------------

A tile of 200 records at opacity 2 over a Gaussian of sigma 128 pixels
(``E`` below 0.0035 at every pixel) and one record at full opacity whose
pixel (3, 1) has ``E`` = 5.0 were sent to the RTL of release 1.5 and of
release 1.6. The standard front-to-back blend in real arithmetic gives
``A`` = 202 at every pixel of the first and ``A`` = 2 (1.72) at (3, 1) of
the second.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Standard blend
     - Release 1.5
     - Release 1.6
   * - 200 records at opacity 2, ``A`` at every pixel
     - 202
     - 0
     - 208
   * - The same, R, G and B (white over black)
     - 202
     - 0
     - 190
   * - One record at full opacity, ``A`` at (3, 1)
     - 2
     - 0
     - 2

The lanes form alpha from a 12-bit table value ``ev`` (16 times
``round(256 exp)`` below entry 178, ``round(4096 exp)`` from there), drop
it when ``opacity * ev < 4096``, which is alpha below 1/255 of the table's
value, and round ``(opacity * ev + 2048) / 4096`` to ``alpha8``. Each
entry has at most 8 significant bits, so the table stores 8 bits and a
range flag, and the lane keeps its 8x8 product and rounds it at bit 8 or
bit 12 (specification, sections 3.3 and 3.7). The remaining gap of the
first case comes from the update's truncation of ``T`` at each of the 200
updates (``A`` 6 levels high) and of ``ca`` to 1/16 of a level (31 for
31.875), which section 3.7 bounds and which the requirements' 12-bit
transmittance keeps. Rounding ``T`` would let the colour sums grow while
``T`` stands still, which the proof of section 3.6 that they cannot
overflow excludes.

One synthesized lane grew by 116 cells and 12.9 um2; the whole netlist by
1,465 cells (73,447) and 147.7 um2 in the synthesis estimate. The alpha
stage keeps +177.4 ps at 1 GHz with ideal clocks and no derate in the
synthesis of one lane (+171.7 ps before).

2.2 The counter snapshot across a core reset
--------------------------------------------

``perf_counters`` cleared ``cnt_data_q`` and ``cnt_ack_q`` at every
``clk_core`` edge of a core reset. A reset that falls less than one
``clk_core`` period before the register edge that takes a snapshot
changed the bus under that edge, and each bit could take the old value,
0 or a metastable level. In reset the acknowledge now follows the
synchronized request, and ``cnt_data`` is cleared only at an edge at
which the two differ. A snapshot taken before the reset stays on the bus,
and a request that reaches the core in its reset is answered with 0. The
register side's configuration bus and ``cnt_select`` took their reset
values at a register reset whatever the toggle's level, and now change in
reset only at the edge that returns the toggle or the request to 0.

The assertions ``cnt_data_held``, ``cfg_bus_held`` and
``cnt_select_held`` in ``rast_tile.sv`` fail when a held bus changes at an
edge that keeps its qualifier. On release 1.5's crossing logic
``cnt_data_held`` failed in ``core_reset`` and ``core_reset_write``,
``cfg_bus_held`` in ``registers`` and ``reg_reset``, and
``cnt_select_held`` in ``registers``. The read results alone never showed
the fault, since the simulation has no delays.

3 Tests
=======

The bench gained the checks below, folded into existing runs. Each was
seen to fail on release 1.5's RTL or on a broken copy.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Check
     - Failure on the bad input
   * - ``arithmetic``
     - The 200-record tile: ``A`` within 8 levels of the standard
       blend at every pixel, R, G and B from 38.7 levels below it to 1
       above (section 3.7's truncations over 200 updates)
     - ``faint stack: pixel (0,0) A 0, expected 194 to 210`` on release
       1.5's lanes
   * - ``arithmetic``
     - The single record: ``A`` = 2 at (3, 1), 0 below 0.9/255 and at
       least 1 from 1.1/255 on
     - ``faint single: pixel (3,1) A 0, expected 2 to 2``
   * - ``core_reset``
     - A core reset of 4 or 20 cycles at each ``clk_core`` edge from a
       ``clk_reg`` period before a TILES_COMPLETED read's request to past
       its acknowledge (66 edges at 1.111 ns, 73 at 1.000 ns), after one
       and after two reads so that the toggle meets the reset at both
       levels. Each read returns 0 or the count before the reset, and the
       assertions watch the buses.
     - ``cnt_data_held`` on release 1.5's ``perf_counters``
   * - ``reg_reset``
     - ``clk_core`` stopped as a register reset begins, then a
       TILES_COMPLETED read, which must wait until ``clk_core`` runs and
       return the count (interface, section 5.2)
     - ``read acknowledged while clk_core was stopped`` on a register
       block that does not wait for the outstanding answer

At 1.111 ns the sweep's 132 reads returned 0 in 69 cases and the count in
63. The reference model follows the new arithmetic, and a record's
subtile masking follows the saturation delay of section 4.3. The bench
passes its twelve runs in both simulators at both grades' periods.

Sign-off's coverage and mutant checks on the bench as committed
(``signoff run signoff/rast_tile_1ghz.toml --only
lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  coverage     7 of 7 items passed      lines 99.71%, branches 99.85%
   PASS  mutants      2 of 2 items passed      28 of 30, control 19 of 20
   survivor 10 (all): rtl/sram_2p_64x64.sv:16: ...read_enable stuck at 1
   survivor 22 (all): rtl/lane.sv:77: g_lane[2].u_lane.gate_enable stuck at 1
   survivor 102 (control): rtl/reg_block.sv:160: bit 0 of the value after
       'if (counter_idle) begin' stuck at 0, in the logic of u_reg_block.state_q

The survivors are release 1.5's three (design review, R28 and R29). The
one point left uncovered is the core reset seen while a read waits for an
outstanding answer (``reg_block.sv`` line 178), which needs ``clk_core``
stopped across a register reset and a core reset together. Before the
test of the stopped clock, the waiting state was reached by no run, its
five points were uncovered and two more mutants in it survived.

An independent review of the change is recorded in the design review,
R59 to R65.

4 Layouts
=========

Each layout was judged by the flow's timing after the tree and the ECO
stage. The slack is the flow's at SS with the grade's derates, at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - Placement, ps
     - Tree, ps
     - After the ECO stage, ps
     - Standard cells (flow)
   * - Release 1.5 (run 17)
     - -130.2
     - +10.4
     - +31.2
     - 86,745
   * - A: the new netlist, release 1.5's flow
     - -120.4
     - -24.2
     - +45.1
     - 94,663
   * - B: the shared reset inverter at ``core_rst_n``, the port gates
       at their ports (``affeefb``)
     - -104.6
     - +11.3
     - +42.2, one clock pin at 64.3 ps
     - 88,237
   * - C: clock nets of buffers and clock gates on the trunk layers
       (``2060a06``)
     - -104.6
     - +11.3
     - +26.1
     - 88,056

In layout A, global placement, which is not timing driven, put the
inverter that carries ``core_rst_n`` to the reset gates of both
``west_ready`` and ``east_valid`` 95 um east of the pin. Anywhere between
the two gates gives that net the same length, but the path to
``west_ready`` then ran 280 um and missed setup by 24.2 ps at the tree
stage (``east_valid`` by 8.0 ps). With a failing path before detailed
routing, the route stage's repair sized all cells together: 7,581 buffers
in and 5,076 cells resized, for 13,472.1 um2 of cells (counted from the
DEF as sign-off counts them), over the goal of 13,000 um2. Layout B places
the inverter beside the pin and each gate beside its port after global
placement (``flow/global_place.tcl``).

In layout B the tree builder had hung two clock gates on a net of its
upper levels (``clknet_leaf_12_clk_core``, five level-6 buffers and two
gates over 70 um). Counted as a leaf because it reaches a clock gate, the
net was routed on M2 to M5, and its far pin reached 64.3 ps at SS after
extraction, over the 60 ps limit, with its driver at BUFx16f and then at
BUFx24. The ECO ran three rounds and left it. Layout C routes such nets,
which feed tree buffers and clock gates alone, on the trunk layers
(twelve nets here). No clock pin then exceeds 55 ps, and the ECO stage
finds nothing to mend. Layout C was taken. Its spare stage placed the
80 clusters by release 1.5's rules (``make check-layout-final``: 2,220
cells, worst cell-to-cluster distance 27.1 um, chains 1,736 x 3, 1,735 x 4
and 165). The picture shows its spare cells alone over the outline and
the SRAMs (``make spare-picture``).

.. image:: 18_spares.png

Its worst path at 1 GHz is ``east_ready`` to ``u_east_if.fill_q[4]``
(+29.2 ps by ``make path-families``), which carries a hold cell
(``hold11015``, BUFx4, 31.8 ps) on a gate that it shares with the short
``east_ready`` paths into the east interface, as in release 1.5.

5 Path families
===============

Worst setup slack by family at SS with the derates (``make
path-families``), in ps. A family can take one spare gate where its slack
is at least 75 ps at 1 GHz (68 ps with an SLVT twin) and 95 ps at 900 MHz
(specification, section 16.4).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Family
     - 1.5, 1 GHz
     - 1.6, 1 GHz
     - 1.5, 900 MHz
     - 1.6, 900 MHz
   * - Lane ``wr_word`` and the forwarded multiply
     - +46.8
     - +45.3
     - +157.8
     - +156.3
   * - Lane ``px_data_n``
     - +52.5
     - +43.3
     - +163.5
     - +154.3
   * - ``u_setup`` products
     - +41.0
     - +43.6
     - +152.0
     - +154.6
   * - ``u_setup`` sign stage
     - +82.9
     - +66.9
     - +193.9
     - +177.9
   * - Lane products and lookup
     - +43.7
     - +48.6
     - +154.7
     - +159.6
   * - Event counters
     - +129.3
     - +47.5
     - +240.3
     - +158.5
   * - Broadcasts
     - +296.8
     - +319.6
     - +407.8
     - +430.6
   * - Saturation reduction
     - +301.2
     - +286.0
     - +412.2
     - +397.0
   * - SRAM reads, estimate
     - +590.3
     - +581.5
     - +701.3
     - +692.5
   * - West inputs
     - +102.6
     - +150.6
     - +213.6
     - +261.6
   * - ``west_ready``
     - +56.7
     - +57.0
     - +167.7
     - +168.0
   * - ``east_ready``
     - +30.8
     - +29.2
     - +141.8
     - +140.2
   * - East outputs and the core reset
     - +33.8
     - +41.0
     - +144.8
     - +152.0
   * - Crossings
     - +269.0
     - +300.1
     - +380.0
     - +411.1
   * - Register port
     - +4,537.5
     - +4,532.1
     - +4,537.5
     - +4,532.1

At 1 GHz the broadcasts, the saturation reduction, the SRAM reads, the
west inputs, the crossings and the register port can take a spare gate on
this layout. The event counters (+47.5 ps, from +129.3 ps on release 1.5)
and the ``u_setup`` sign stage (+66.9 ps) no longer can. At 900 MHz every
family can. No endpoint lies under +20 ps at 1 GHz.

6 Figures
=========

Figures of the sign-off runs at both grades, from the one layout:

.. code-block:: text

   figure                                        1 GHz                      900 MHz
   setup slack, func, SS / TT / FF, ps           +29.4 / +140.2 / +159.2    +140.4 / +251.2 / +270.2
   setup slack, shift, SS / TT / FF, ps          +287.4 / +455.8 / +530.1   +398.4 / +566.8 / +641.1
   hold slack, SS / TT / FF, ps                  +21.1 / +11.7 / +6.0       the same
   grade timing check, setup SS / hold FF, ps    +26.1 / +6.3               +137.1 / +6.3
   worst transition, data / clock, SS, ps        84.8 / 51.7                the same
   power on the workload, mW, estimate           94.71                      87.35
     SRAMs                                       63.68                      59.11
     clock tree                                  5.30                       4.80
     leakage                                     2.90                       2.91
   throughput, rule / measured cycles            24,552 / 24,557 (0.9998)   24,073 / 24,075 (0.9999)
   latency, worst tile, cycles                   84                         84
   synthesized cells                             73,437
   placed standard cells                         88,314 (2,220 spares)
   cell area, um2                                12,942.5
   SLVT share                                    11.67% (make slvt-share)
   floorplan utilization                         52.63%
   wire length, um                               427,584
   clk_core insertion delay, ps                  261.9 SS, 186.2 TT, 150.5 FF (mean arrival at the registers)
   clock skew / skew at port registers, ps       25.3 / 7.3
   static IR drop, estimate                      1.48% (9.3 mV)             1.37% (8.6 mV)
   mutants caught                                28 of 30, 19 of 20         28 of 30, 19 of 20
   coverage, lines / branches                    99.71% / 99.85%            the same
   rtl compare points on random cycles           2,098 of 38,317

Release 1.5 (run 17) drew 94.04 and 86.71 mW with 87,003 placed cells,
12,800.9 um2 and 414,775 um of wire. The wider table and the rounding add
116 cells and 12.9 um2 to each lane in synthesis; the layout grew by
1,311 cells and 141.6 um2, and the power by 0.67 mW at 1 GHz.

7 Not checked
=============

The ``east_ready`` path ends in a hold cell (section 4). The SLVT share is
over the budget set before release 1.4's first layout. The models' hold
arcs of the scan inputs keep the guard of 2.65 ps set on release 1.5's
layout and lie within 2.77 ps of flat timing against the check's 3 ps.
The 200-splat case is held to 8 levels of ``A`` and to a loose colour
bound, since the update's truncations put it 6 levels high and 12 levels
low in colour (section 2.1). The counter's 32-bit wrap is not simulated,
and no run gives a register reset with the configuration toggle at 0 and
a transfer in flight (R64). The power-up order in which a core reset ends
before the first ``clk_reg`` edge leaves the acknowledges unknown in
four-state simulation (R62), and the bound that needs ``clk_core`` running
when a register reset begins (R63) rests on a timing argument. 2,098 of the ``rtl`` check's 38,317 compare points rest on
random cycles, the alpha registers of the lanes among them.
The three mutant survivors are release 1.2's (R28, R29). No metal-only
change was made on this base, so the spares' use and the ``[frozen]``
comparison with ``keep = ["base_layers", "pins", "outline"]`` are not yet
shown. Figures that rest on the SRAMs' typical-only views (power, IR
drop, paths through them) are estimates.
