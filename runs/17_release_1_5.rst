..
   ---------------------------------------------------------------------------
   17_release_1_5.rst: release 1.5, the tape-out base
   ---------------------------------------------------------------------------

=============================================
Run 17: release 1.5, the tape-out base
=============================================

1 Run
=====

Release 1.5 is a new layout of release 1.4's tile that carries spare
cells and a metal-programmable revision field (specification, section
16), so that a later change of function can be made in the metal and via
layers alone. The function, the register map, the ID (0x5241_0208), the
outline, the pins and the constraints of both grades are release 1.4's.
Section 16 was derived from release 1.4's floorplan and placement and
committed before the first layout (``eafd235``).

The record of both configurations (``runs/signoff.csv``, rows
``rast_tile_1ghz`` and ``rast_tile``) was written on the working build of
the final layout with ``signoff run CONFIG --record --only
size,placement,bench,slack,power,routing,constrained,exceptions,goals``.

A fresh clone of commit ``02889d4``, with an empty ``HOME`` and an empty
``build/``, ran ``make -j4 signoff THREADS=4 SIGNOFF_THREADS=7
SIGNOFF_ARGS=--release`` in 124 minutes. It built synthesis, the
layout, the views and the release from the sources, signed the layout off
at 1 GHz and at 900 MHz with the release bars, and ran every own and
release check. Its verdicts:

.. code-block:: text

   PASS  rebuilt      28 of 28 items passed
   PASS  faults       13 of 13 items passed, 973 s
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rast_tile_1ghz: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  faults       13 of 13 items passed, 947 s
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rast_tile: 30 passed; not applicable: lock, frozen, antenna, levels
   scan_shift: PASS 8 chains, 12305 flops, 3534 cycles, in 152 s
   reset_x: PASS control outputs known at 2878 clk_core and 320 clk_reg samples
   slvt_share: PASS 11.99% SLVT
   Layout check: all passed          (make check-layout-final)
   grade_timing: PASS                (1 GHz +29.0 ps SS, 900 MHz +140.0 ps, FF hold +6.7 ps)
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps   (each grade)
   pin_agreement: PASS 21 ports, 486 pins, agree in the pin map, the LEF, both netlists and 12 Liberty files
   pins_unchanged: PASS 488 LEF pins and the pin map equal the frozen release's
   model_timing: PASS 2799 port checks of the 900 MHz grade at SS TT FF
   model_timing: PASS 2799 port checks of the 1 GHz grade at SS TT FF
   eco: no patch in eco/, so the functional ECO was not run

The lock check has nothing to compare in a clone without the locked
copies beside it; ``signoff lock`` passes in the working tree. Every stage
DEF of the clone equals the working build's byte for byte, and
``rebuilt`` found the release equal to ``release/1.5``. ``.ci/run`` passed
on another clean clone of ``02889d4`` with an empty ``HOME`` in 12.2
minutes.

2 Spares
========

``flow/spares.tcl`` runs between global placement and scan stitching. It
legalizes the placement, maps the free sites of every row, and places each
cluster's cells in the free sites nearest its target. The placed-design
check (``make check-layout-final``) reads the placed and final DEFs:

.. code-block:: text

   PASS spare cells by cluster        60 grid and 20 control clusters, 2220 cells
        spare cells by type           flop 160 nand2 320 nor2 320 aoi22 160 oai22 160 xor2 160
                                      ao22 160 inv 240 buf 160 hold 160 tielo 80 tiehi 80
                                      nand2_slvt 20 nor2_slvt 20 inv_slvt 20
   PASS spare cluster within 30 um    worst 26.20 um (u_east_if.data_q_n[94] to g39),
                                      99th percentile 19.36 um, 78828 cells
   PASS spare ties and open outputs   4340 inputs on their own cluster's ties, 1900 outputs open
   PASS spare flops in scan chains    160 flops, per chain 28 22 16 22 24 20 20 8;
                                      SE on scan_en, CLK on the cluster's clock
   PASS revision byte, placed DEF     0x02 from 8 read nets and 8 stubs
   PASS revision byte, final DEF      0x02 from 8 read nets and 8 stubs

The stock is below. Leakage is the kit's Liberty value of the cells.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Spare cells, clusters
     - None
     - 2,220 in 80 clusters
   * - Spare cell area
     - None
     - 263.6 um2
   * - Spare leakage (Liberty, TT / SS)
     - None
     - 1.6 / 14.7 uW
   * - Worst distance from a cell to a cluster
     - None
     - 26.2 um (99% within 19.4 um)
   * - Floorplan utilization
     - 52.23%
     - 52.14%
   * - Placed density at placement (cells, taps, macros)
     - 54.78%
     - 55.57%
   * - Placed density, final (sign-off)
     - 57.19%
     - 58.15%

The floorplan utilization moved only with the synthesized netlist (71,982
cells by synthesis, against 71,903), whose ID now reads 16 tie cells; the
spares arrive after the floorplan. The picture below shows the spares
alone over the outline and the SRAMs with their halos (``make
spare-picture``): flops blue, LVT gates green, ties orange, SLVT twins
purple, the revision ties red.

.. image:: 17_spares.png

The chains hold 1,735, 1,735 and five of 1,734 flops on ``clk_core`` and
165 on ``clk_reg``, the 160 spare flops among them. ``make scan-shift``
shifted all eight chains through the final netlist (12,305 flops,
mismatches 0).

3 Layouts
=========

Each layout was judged by the flow's timing after the tree and the ECO
stage, and by the worst paths of the tree stage:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - Tree, after hold repair, ps
     - After the ECO stage, ps
     - Standard cells (flow)
     - Sign-off at 1 GHz, ps
   * - Release 1.4 (run 16)
     - +15.2
     - +19.1
     - 83,874
     - +22.3
   * - A: spares, release 1.4's flow (``836a3c8``, with the
       read-net count of ``67d67bb``)
     - +10.5
     - +25.7
     - 85,881
     - not run
   * - B: tree-stage hold repair off setup paths within 50 ps
       (``f7faed5``)
     - +10.4
     - +27.8
     - 86,642
     - +28.2
   * - C: the route stage's hold repair as well (``392996d``)
     - +10.4
     - +31.2
     - 86,745
     - +33.5

In layout A the east interface's worst path into ``u_tile_ctrl`` carried
two cells that the setup repair of the tree stage had added for hold, a
BUFx2 and a BUFx4 (58 ps together) at the ``east_ready`` input, on every
path from the pin. The hold step of the tree and route stages now holds
the nets of the worst path to each endpoint within 50 ps of setup from a
first hold repair, takes out any hold cell (of any repair) that still sits
on such a path, holds that path's nets too and repairs again, and lets a
last repair take what only those nets can mend. Layout B moved 2 cells at
the tree stage, layout C 11 more at the route stage.

Two trials were not taken. The revision bit written without generate
blocks (design review R53) gave another synthesis result (72,255 cells)
whose tree stage missed ``core_rst_n`` to ``west_ready`` by 60.9 ps. A
margin of 80 ps in place of 50 ps held 3,801 nets at the tree stage and
gave +34.4 ps on ``east_ready`` by the flow's extraction against +29.0 ps,
with six hold cells on its worst path instead of four.

4 The east_ready path
=====================

Release 1.4's worst path at 1 GHz (``make path-families`` on run 16's
layout and parasitics) carried a 40.9 ps hold cell on the branch that the
fill count shares with a short path:

.. code-block:: text

   east_ready (in)                               878.4
   input6298/Y      BUFx6f_ASAP7_75t_SL   18.4   896.8
   _080234_/Y       INVx1_ASAP7_75t_SL    11.0   907.8
   hold7065/Y       HB2xp67_ASAP7_75t_L   40.9   948.7
   _080861_/Y       AND2x2_ASAP7_75t_SL   25.7   974.3
   ...              7 more cells                 1170.5
   u_east_if.fill_q[4]/D                  slack +21.6

Release 1.5's worst ``east_ready`` path (same script, this layout):

.. code-block:: text

   east_ready (in)                               861.3
   hold11143/Y      BUFx2_ASAP7_75t_L     24.3   885.6
   input6342/Y      BUFx4_ASAP7_75t_L     39.5   925.1
   _107962_/Y       AND3x4_ASAP7_75t_SL   35.7   960.8
   _107963_/Y       INVx1_ASAP7_75t_SL    21.2   982.0
   _107964_/Y       AND2x4_ASAP7_75t_SL   25.4  1007.4
   hold11176/Y      BUFx2_ASAP7_75t_L     24.9  1032.3
   _107965_/Y       INVx1_ASAP7_75t_SL    15.5  1047.7
   _120745_/Y       AO32x1_ASAP7_75t_L    41.5  1089.2
   hold9030/Y       BUFx4_ASAP7_75t_L     33.7  1122.9
   hold11166/Y      BUFx4_ASAP7_75t_L     32.7  1155.6
   u_east_if.first_q/D                    slack +30.8

The 40.9 ps cell and the setup repair's two input cells are gone, and the
family gained 9.2 ps. The path still carries four hold cells, 115.6 ps in
all: the short paths from ``east_ready`` into the east interface's
registers (``stall``, ``tile_done``, the beat count) pass the same input
and the same gates, and at FF they end 32 to 34 ps above their hold
requirement with these cells. A repair on their own branches alone found
no point that left this path out.

5 Path families
===============

Worst setup slack by family at SS with the derates
(``make path-families``, with each release's extracted parasitics), in
ps. A family can take one spare gate where its slack is at least 75 ps at
1 GHz (68 ps with an SLVT twin) and 95 ps at 900 MHz (specification,
section 16.4).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Family
     - 1.4, 1 GHz
     - 1.5, 1 GHz
     - 1.4, 900 MHz
     - 1.5, 900 MHz
   * - Lane ``wr_word`` and the forwarded multiply
     - +47.4
     - +46.8
     - +158.4
     - +157.8
   * - Lane ``px_data_n``
     - +70.5
     - +52.5
     - +181.5
     - +163.5
   * - ``u_setup`` products
     - +40.5
     - +41.0
     - +151.5
     - +152.0
   * - ``u_setup`` sign stage
     - +74.4
     - +82.9
     - +185.4
     - +193.9
   * - Lane products and lookup
     - +54.0
     - +43.7
     - +165.0
     - +154.7
   * - Event counters
     - +103.3
     - +129.3
     - +214.3
     - +240.3
   * - Broadcasts
     - +259.0
     - +296.8
     - +370.0
     - +407.8
   * - Saturation reduction
     - +268.1
     - +301.2
     - +379.1
     - +412.2
   * - SRAM reads, estimate
     - +611.0
     - +590.3
     - +722.0
     - +701.3
   * - West inputs
     - +123.8
     - +102.6
     - +234.8
     - +213.6
   * - ``west_ready``
     - +68.1
     - +56.7
     - +179.1
     - +167.7
   * - ``east_ready``
     - +21.6
     - +30.8
     - +132.6
     - +141.8
   * - East outputs and the core reset
     - +45.9
     - +33.8
     - +156.9
     - +144.8
   * - Crossings
     - +290.5
     - +269.0
     - +401.5
     - +380.0
   * - Register port
     - +4,535.5
     - +4,537.5
     - +4,535.5
     - +4,537.5

On the base, at 1 GHz the counters, the ``u_setup`` sign stage, the
broadcasts, the saturation reduction, the SRAM reads, the west inputs,
the crossings and the register port can take a spare gate. The lanes'
loop, pixel and product paths, ``u_setup``'s products, ``west_ready``,
``east_ready`` and the east outputs cannot, so a change on them at 1 GHz
is an all-layer ECO. Against section 16.4, the sign stage now can and
``west_ready`` no longer can, even with an SLVT twin. At 900 MHz every
family can. No endpoint lies under +20 ps at 1 GHz.

6 Threshold voltages
====================

SLVT cells by stage (``scripts/vt_by_stage.py``):

.. code-block:: text

   stage                              place       cts     route     final
   standard cells (CORE)              80790     84685     86701     86745
   SLVT cells                            60     10435     10433     10433
   SLVT share, %                       0.07     12.32     12.03     12.03

   swapped to SLVT after the tree     10,357 (9,355 at the same size)
   added as SLVT                          18

The 60 SLVT cells at placement are the control clusters' twins. Against
the budget of specification section 15.4, by the units where the paths of
each SLVT cell other than a flop start and end:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Family
     - Budget
     - Cells
     - Over
   * - Lanes (logic from lane to lane)
     - 6,000
     - 7,728
     - 1,728
   * - ``u_setup``
     - 1,500
     - 1,688
     - 188
   * - ``east_ready``, the counters and the register block's inputs
     - 300
     - 257
     - None
   * - Spare twins
     - None
     - 60
     - 60
   * - Other, and 517 flops
     - None
     - 700
     - 700

In all, 10,433 SLVT cells (12.03% by the flow's count, 11.99% by
``make slvt-share``), 2,633 over the budget of 7,800 and within the
specification's limit of 28%.

7 Figures
=========

Figures of the sign-off runs at both grades, from the one layout:

.. code-block:: text

   figure                                        1 GHz                      900 MHz
   setup slack, func, SS / TT / FF, ps           +33.5 / +138.5 / +158.3    +144.5 / +249.5 / +269.3
   setup slack, shift, SS / TT / FF, ps          +259.9 / +430.3 / +505.9   +370.9 / +541.3 / +616.9
   hold slack, SS / TT / FF, ps                  +21.6 / +11.6 / +6.6       the same
   grade timing check, setup SS / hold FF, ps    +29.0 / +6.7               +140.0 / +6.7
   worst transition, data / clock, SS, ps        84.8 / 51.5                the same
   power on the workload, mW, estimate           94.04                      86.71
     SRAMs                                       63.67                      59.10
     clock tree                                  5.20                       4.70
     leakage                                     2.90                       2.91
   throughput, rule / measured cycles            24,552 / 24,557 (0.9998)   24,073 / 24,075 (0.9999)
   latency, worst tile, cycles                   84                         84
   synthesized cells                             71,972
   placed standard cells                         87,003 (2,220 spares)
   cell area, um2                                12,800.9
   SLVT share                                    11.99% (make slvt-share)
   floorplan utilization                         52.14%
   wire length, um                               414,775
   clk_core insertion delay, ps                  270.0 SS, 195.1 TT, 159.5 FF (mean arrival at the registers)
   clock skew / skew at port registers, ps       23.9 / 9.2
   static IR drop, estimate                      1.48% (9.3 mV)             1.36% (8.6 mV)
   mutants caught                                28 of 30, 19 of 20         28 of 30, 19 of 20
   coverage, lines / branches                    100% / 99.84%              100% / 100%
   rtl compare points on random cycles           2,091 of 38,286

Release 1.4 (run 16) drew 93.84 and 86.51 mW with 83,956 placed cells,
12,508.9 um2 and 416,373 um of wire. The spares' flops, on the clock tree,
and the hold cells account for most of the 0.21 mW more at 1 GHz; the
leakage rose by 0.05 mW.

8 Not checked
=============

The ``east_ready`` path keeps four hold cells (section 4). The SLVT share
is 2,633 cells over the budget set before release 1.4's first layout. The
models' hold arcs of the scan inputs take a guard of 2.65 ps, set on this
layout (without it they read 0.0 to 5.3 ps optimistic at both grades), and
lie within 2.65 ps of flat timing against the check's 3 ps. The counter's 32-bit wrap is not
simulated. 2,091 of the ``rtl`` check's 38,286 compare points rest on random
cycles. Sign-off's coverage at 1 GHz found one branch of ``reg_block.sv``
(line 177, an ``else``) not taken, as at release 1.4. The three mutant survivors are release 1.2's (R28, R29).
No metal-only change was made on this base, so the spares' use and the
``[frozen]`` comparison with ``keep = ["base_layers", "pins",
"outline"]`` are not yet shown. Figures that rest on the SRAMs'
typical-only views (power, IR drop, paths through them) are estimates.
