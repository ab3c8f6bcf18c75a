..
   ---------------------------------------------------------------------------
   16_release_1_4.rst: release 1.4, the 1 GHz speed grade
   ---------------------------------------------------------------------------

================================================
Run 16: release 1.4, the 1 GHz speed grade
================================================

1 Run
=====

Release 1.4 is one layout of the tile with release 1.3's function, outline
and pins, built to a 1 GHz ``clk_core`` and signed off at 1 GHz and at
900 MHz (specification, section 15). The budget of section 15.3 was
derived from release 1.3's layout and committed before the first 1 GHz
layout (``6e9c4e7``). Three layouts followed (section 3).

The record of both configurations (``runs/signoff.csv``, rows
``rast_tile_1ghz`` and ``rast_tile``) was written on the working build of
the third layout with ``signoff run CONFIG --record --only
size,placement,bench,slack,power,routing,constrained,exceptions,goals``,
and the 1 GHz configuration's again with ``--only
slack,exceptions,constrained,sdc`` once its scan shift bounds followed the
grade (``ff1d687``), since the command takes ``--record`` and
``--release`` in separate runs.

A fresh clone of commit ``b38b4d6``, with an empty ``HOME`` and an empty
``build/``, ran ``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release``. It
built synthesis, the layout, the views and the release from the sources;
every stage DEF equals the working build's byte for byte, and
``rebuilt`` found the release equal to ``release/1.4``. Its sign-off of
the 1 GHz configuration with the release bars passed every check but
``faults``, which failed two entries (6 of 8):

.. code-block:: text

   FAIL  faults       6 of 8 items passed, 959 s
         fail clock_trunk_off_layer: the command exited with 0 and did not print
              'piece(s) of trunk wire lie off M6 and M7'
         error grade_no_aging: the command fails without the fault: make[1]: ***
              [scripts/checks.mk:61: grade-timing] Error 1
   SIGNOFF FAIL rast_tile_1ghz (not signed off): 29 passed; failed: faults;
         not applicable: lock, frozen, antenna, levels

Both were faults of the project's own checks, not of the design. The
grade timing check took the Liberty flavours from the SDC files alone,
and since the driving cell (``BUFx4_ASAP7_75t_R``) moved into the shared
bodies ``func_common.tcl`` and ``shift_common.tcl`` no session read the
RVT library (STA-0453 in every session); the working build had passed
only because its ``shift.sdc`` still named the cell. The bad input of
``clock_trunk_off_layer`` copied the root net's longest trunk segment to
M4, which in this layout is 2.6 um long and lies within the report's 3 um
allowance near a pin, so the report rightly passed it. Commit ``986d7fa``
reads the shared bodies in the check and takes the longest M6 or M7
segment of any clock tree net of at least 10 um (53.0 um here) for the bad
input. It changes no input of the layout, the views or the release.

The clone's 900 MHz sign-off was stopped. A clone of ``986d7fa`` was
given the first clone's build (layout, views and release; its sign-off
folders left out) and ran, with an empty ``HOME``, the sign-off of both
configurations with the release bars and every own and release check of
``make signoff``.

2 Verdict
=========

The sign-offs with the release bars on the clone of ``986d7fa``, notes
left out, 900 MHz first:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      28 of 28 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  placement    4 of 4 items passed, 338 s
   PASS  crossings    15 of 15 items passed, 453 s
   PASS  parasitics   3 of 3 items passed, 836 s
   PASS  electrical   13 of 13 items passed, 836 s
   PASS  slack        48 of 48 items passed, 838 s
   PASS  corners      11 of 11 items passed, 838 s
   PASS  grid         7 of 7 items passed, 1111 s
   PASS  routing      6 of 6 items passed, 1142 s
   PASS  rtl          7 of 7 items passed, 1205 s
   PASS  coverage     7 of 7 items passed, 1321 s
   PASS  power        4 of 4 items passed, 1328 s
   PASS  macros       11 of 11 items passed, 1522 s
   PASS  bench        16 of 16 items passed, 1601 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  constrained  19 of 19 items passed, 1637 s
   PASS  clocks       16 of 16 items passed, 1637 s
   PASS  exceptions   3 of 3 items passed, 1637 s
   PASS  sdc          23 of 23 items passed, 1637 s
   PASS  gatesim      24 of 24 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 2226 s
   PASS  mutants      2 of 2 items passed, 2359 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1067 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rast_tile: 30 passed; not applicable: lock, frozen, antenna, levels

And at 1 GHz:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      28 of 28 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  bench        16 of 16 items passed, 400 s
   PASS  crossings    15 of 15 items passed, 418 s
   PASS  electrical   13 of 13 items passed, 900 s
   PASS  parasitics   3 of 3 items passed, 902 s
   PASS  slack        48 of 48 items passed, 904 s
   PASS  corners      11 of 11 items passed, 904 s
   PASS  power        4 of 4 items passed, 1164 s
   PASS  rtl          7 of 7 items passed, 1190 s
   PASS  grid         7 of 7 items passed, 1229 s
   PASS  coverage     7 of 7 items passed, 1330 s
   PASS  macros       11 of 11 items passed, 1510 s
   PASS  routing      6 of 6 items passed, 1820 s
   PASS  ir           2 of 2 items passed, 1896 s
   PASS  constrained  19 of 19 items passed, 1913 s
   PASS  clocks       16 of 16 items passed, 1913 s
   PASS  exceptions   3 of 3 items passed, 1914 s
   PASS  sdc          23 of 23 items passed, 1914 s
   PASS  gatesim      24 of 24 items passed, 2114 s
   PASS  drc          3 of 3 items passed, 2319 s
   PASS  mutants      2 of 2 items passed, 2452 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1010 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rast_tile_1ghz: 30 passed; not applicable: lock, frozen, antenna, levels

The own and release checks of ``make signoff`` on the same clone. The
1 GHz hand-off SDCs were read back against the 1 GHz sign-off of the
``b38b4d6`` clone, whose layout and constraints are the same files:

.. code-block:: text

   scan_shift: PASS 8 chains, 12145 flops, 3490 cycles, in 152 s
   reset_x: PASS control outputs known at 2878 clk_core and 320 clk_reg samples, data known with valid (1 samples), in 2 s
   slvt_share: PASS 12.07% SLVT
   own-checks: PASS
   PASS utilization at floorplan           52.23% (target 53 +- 1.0)
   Layout check: all passed
   grade_timing: PASS func/SS   setup        +132.0 ps  u_east_if.fill_q[4]$_DFFE_PP_/D
   grade_timing: PASS func/FF   hold           +7.1 ps  u_reg_block.addr_q[5]$_DFF_P_/D
   grade_timing: PASS func_1ghz/SS setup         +21.0 ps  u_east_if.fill_q[4]$_DFFE_PP_/D
   grade_timing: PASS func_1ghz/FF hold           +7.1 ps  u_reg_block.addr_q[5]$_DFF_P_/D
   grade_timing: PASS
   pin_agreement: PASS 21 ports, 486 pins, agree in the pin map, the LEF, both netlists and 12 Liberty files
   pins_unchanged: PASS 488 LEF pins and the pin map equal the frozen release's
   model_timing: PASS 2799 port checks of the 900 MHz grade at SS TT FF; ports without a bound within 3.0 ps either way, ports under a max_delay bound never optimistic
   model_timing: PASS 2799 port checks of the 1 GHz grade at SS TT FF; ports without a bound within 3.0 ps either way, ports under a max_delay bound never optimistic
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps        (900 MHz)
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps        (1 GHz)

The clone has no lock to compare with, so ``lock`` is not applicable
there; in the working checkout ``signoff lock`` passes. The release bars
passed with nothing open: faults 8 of 8 at each grade, the three planted
only at a release among them, ``rebuilt`` 28 of 28 and ``record`` 20 of
20 against the figures that the working build wrote.

3 Layouts
=========

3.1 First layout: few-cell repairs
----------------------------------

The plan's first layout (``d7c2020``) synthesized the merged RTL to the
1 GHz constraints (71,913 cells, worst slack by the synthesis estimate
-169.3 ps, against -113.9 ps for release 1.2's netlist at 900 MHz) and ran
the flow of release 1.3 with one change: the tree stage's SLVT pass took
``-few_cells``, so that SLVT went only to failing paths. The few-cell
repairs changed no cell at placement or after the tree:

.. code-block:: text

   placement  repair_design  WNS  -120.5 ps   498 endpoints
              repair LVT     WNS  -120.5 ps   0 removed, 0 resized, 0 inserted
              repair SLVT    WNS  -120.5 ps   0 resized, SLVT 0.00%
   tree       repair LVT     func_slow setup -123.0 ps   1,168 endpoints within the 50 ps margin
              repair SLVT    func_slow setup -112.9 ps   SLVT 0.00%

The worst paths were the lanes' ``wr_word`` (1,042 ps of logic, all LVT
and unsized), ``u_setup``'s products and the lanes' products. The tool's
report of failing paths found ``east_ready`` reaching the east interface's
beat count 229 um away, and ``core_rst_n`` reaching ``east_valid`` with
-111.1 ps. Synthesis for balance rather than area did not help: four
tries gave -151.7 ps by the estimate and one try at high effort -198.0 ps,
against -169.3 ps.

Four tree stages were run from this placement, each with another setup
repair after the tree (-149.3 ps before any repair):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Repair after the tree
     - Setup, ps
     - SLVT
     - Cells
     - Area, um2
   * - Every move, LVT only, 20 ps margin
     - +20.1
     - 0%
     - 99,458
     - 13,890.1
   * - Few cells LVT, then Vt swaps and sizing, 20 ps margin
     - -4.4
     - 12.87%
     - 82,128
     - 12,372.0
   * - LVT sizing, then Vt swaps and sizing, 20 ps margin
     - -10.9
     - 14.51%
     - 82,071
     - 12,472.4
   * - Few cells LVT, then Vt swaps and sizing, 35 ps margin
     - -5.3
     - 13.53%
     - 82,294
     -

Every move without SLVT met the goal with 17,600 more cells and broke the
area goal of 13,000 um2. Vt swaps and sizing alone came within 5 ps with
under 1% more area; the remaining misses were port paths: ``east_ready``
to the east data gate's enable (-7.9 ps) and ``core_rst_n`` to
``east_valid`` (+6.7 ps).

3.2 Second layout: east control in a 40 x 40 um box
---------------------------------------------------

The second layout (``5956a1e``) took the Vt swaps and sizing at a 20 ps
margin and placed the east interface's control registers and data gate in
a box from (205, 55) to (245, 95) um. The tree stage reached +6.2 ps with
11.4% SLVT, the global-route repair +23.8 ps and the final ECO stage
+30.7 ps in the flow's timing. Sign-off (slack, electrical and power
only) read +29.1 ps at 1 GHz SS, from ``east_ready`` to the data gate's
enable, +6.6 ps of hold at FF and 93.48 mW. The layout picture showed the
box empty of other cells: the detailed placer keeps cells that are not in
a region's group out of it, so 1,600 um2 of the core held 30 cells.

3.3 Third layout: a 10 x 20 um box
----------------------------------

The third layout (``c5d161a``) shrank the box to (228, 65) to (238, 85) um,
8 um inside the east edge. The tree stage reached +15.2 ps with 12.3%
SLVT and the ECO stage +19.1 ps in the flow's timing. Sign-off reads
+22.3 ps at 1 GHz SS, 2.3 ps over the goal. Its worst path:

.. code-block:: text

   east_ready (in)                              879.1   560 ps budget after 316.4 ps of clock
   input6298/Y   BUFx6f_ASAP7_75t_SL             897.6
   _080234_/Y    INVx1_ASAP7_75t_SL              908.6
   hold7065/Y    HB2xp67_ASAP7_75t_L             949.6   hold cell, 40.9 ps
   _080861_/Y    AND2x2_ASAP7_75t_SL             975.4
   ...           7 more cells, all SLVT
   u_east_if.fill_q[4]/D                        1173.1   required 1192.2 (flow's timing, +19.1)

The hold cell sits on the branch of ``east_ready`` that the fill count
shares with a short path to a register in the box; without it the path
would keep about +60 ps. It was left, since the goal is met.

The 1 GHz configuration's sign-off then failed its ``sdc`` check on this
layout: ``limits/shift: set_max_delay: 1.111 (at most 1)``. The scan
shift constraints still bounded the crossings by 1,111 ps. They now follow
the grade as the functional ones do (``shift_1ghz.sdc``), and the flow
builds with the 1 GHz file. Every stage DEF of the rebuilt layout equals
the third layout's byte for byte.

4 Path families
===============

Worst setup slack by family at SS with the derates
(``scripts/path_families.py``, with each release's extracted parasitics;
release 1.3 from run 15's layout), in ps:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Family
     - 1.3, 1.111 ns
     - 1.3, 1.000 ns
     - 1.4, 1.000 ns
     - 1.4, 1.111 ns
   * - Lane ``wr_word`` and the forwarded multiply
     - +89.8
     - -21.2
     - +47.4
     - +158.4
   * - Lane ``px_data_n``
     - +102.2
     - -8.8
     - +70.5
     - +181.5
   * - Lane products and lookup
     - +80.0
     - -31.0
     - +54.0
     - +165.0
   * - ``u_setup`` products
     - +94.4
     - -16.6
     - +40.5
     - +151.5
   * - ``u_setup`` sign stage
     - +70.1
     - -40.9
     - +74.4
     - +185.4
   * - Event counters
     - +88.8
     - -22.2
     - +103.3
     - +214.3
   * - Broadcasts
     - +354.7
     - +243.7
     - +259.0
     - +370.0
   * - Saturation reduction
     - +357.9
     - +246.9
     - +268.1
     - +379.1
   * - SRAM reads, estimate
     - +725.2
     - +614.2
     - +611.0
     - +722.0
   * - West inputs
     - +288.5
     - +177.5
     - +123.8
     - +234.8
   * - ``west_ready``
     - +170.9
     - +59.9
     - +68.1
     - +179.1
   * - ``east_ready``
     - +98.8
     - -12.2
     - +21.6
     - +132.6
   * - East outputs and the core reset
     - +139.7
     - +28.7
     - +45.9
     - +156.9
   * - Crossings
     - +354.1
     - +243.1
     - +290.5
     - +401.5
   * - Register port
     - +4,549.9
     - +4,549.9
     - +4,535.5
     - +4,535.5

Endpoints under +20 ps at 1 GHz fell from 430 to none. No stage was
added, so the latency stays 84 cycles.

5 Threshold voltages
====================

SLVT cells by stage (``scripts/vt_by_stage.py``). Every SLVT cell comes
from the Vt swaps and sizing after the tree:

.. code-block:: text

   stage                              place       cts     route     final
   standard cells (CORE)              78626     82472     83680     83874
   SLVT cells                             0     10135     10132     10132
   SLVT share, %                       0.00     12.29     12.11     12.08

   swapped to SLVT after the tree     10,117 (9,142 at the same size)
   added as SLVT                          18

The script traces each final SLVT cell other than a flop to the units
where its paths start and end. Against the budget of specification
section 15.4:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Family
     - Budget
     - Cells
     - Over
   * - Lanes (logic from lane to lane, and the lanes' flops)
     - 6,000
     - 7,922 (7,523 and 399)
     - 1,922
   * - ``u_setup`` (logic and flops)
     - 1,500
     - 1,730 (1,663 and 67)
     - 230
   * - ``east_ready``, the counters and the register block's inputs
     - 300
     - 258
     -
   * - Other paths and flops
     - none
     - 222
     - 222
   * - Total
     - 7,800 (9.5%)
     - 10,132 (12.08%)
     - 2,332

The share is under the specification's limit of 28% (``make slvt-share``:
12.07% over the cells it counts). The budget was set before the first
layout, from release 1.3's SLVT cells on the same families. At 1 GHz the
Vt swaps reached about 30% more cells on the lanes' paths than it
allowed; sizing in LVT first needed more SLVT, not less (section 3.1).

6 Figures
=========

Figures of the sign-off runs at both grades, from the one layout:

.. code-block:: text

   figure                                        1 GHz                     900 MHz
   setup slack, func, SS / TT / FF, ps           +22.3 / +150.8 / +169.2   +133.3 / +261.8 / +280.2
   setup slack, shift, SS / TT / FF, ps          +279.3 / +450.3 / +522.6   +390.3 / +561.3 / +633.6
   hold slack, SS / TT / FF, ps                  +20.8 / +12.7 / +7.0      the same
   grade timing check, setup SS / hold FF, ps    +21.0 / +7.1              +132.0 / +7.1
   worst transition, data / clock, SS, ps        84.3 / 51.6               the same
   power on the workload, mW, estimate           93.84                     86.51
     standard cells and clock tree               30.16                     27.41
     SRAMs                                       63.67                     59.10
     clock tree                                  5.24                      4.74
     leakage                                     2.85                      2.86
   throughput, rule / measured cycles            24,552 / 24,557 (0.9998)  24,073 / 24,075 (0.9999)
   latency, worst tile, cycles                   84                        84
   synthesized cells                             71,903
   placed standard cells                         83,956
   cell area, um2                                12,508.9
   SLVT share                                    12.07% (make slvt-share)
   floorplan utilization                         52.23%
   wire length, um                               416,373
   clk_core insertion delay, SS, ps              284.0 (mean arrival at the registers; TT 205.9, FF 169.1)
   clock skew / skew at port registers, ps       17.8 / 7.7
   static IR drop, estimate                      1.48% (9.3 mV)            1.37% (8.6 mV)

Release 1.3 (run 15) drew 85.77 mW at 900 MHz with 81,093 placed cells,
12,370.1 um2 and a wire length of 399,972 um.

The worst setup paths at 1 GHz, SS, from sign-off's timing of the
``func`` mode:

.. code-block:: text

   slack, ps  endpoint                                  startpoint
   +22.3      u_east_if.fill_q[4]/D                      east_ready
   +37.2      u_east_if.u_data_gate.u_icg/ENA            east_ready
   +40.5      u_setup.s3_y_product_q[1][39]/D            u_setup.s2_sig_c_q[2]
   +44.1      u_east_if.fill_q[0]/D                      east_ready

The worst hold path at FF is +7.0 ps, from ``reg_addr[6]`` into
``u_reg_block.addr_q[6]``. The worst shift setup path runs from
``core_rst_n`` into ``u_core_in_reset_sync.stage1_q`` under the crossing
bound of the grade.

7 Not checked
=============

No make signoff ran from one clean clone to SIGNOFF PASS at both grades:
the clean clone of ``b38b4d6`` built the layout and release and failed
the faults check as above, and the passing sign-offs ran on a clone of
``986d7fa`` with that build. The two commits differ only in the grade
timing script, the trunk fault's bad input and ``make
clock-report-bad``.

The 1 GHz grade's worst path keeps 2.3 ps over its goal, and carries a
41 ps hold cell on a branch that it shares with a hold path; that cell was
not moved. The SLVT share is 2,332 cells over the budget set before the
first layout. Sign-off's coverage at 1 GHz found one branch of
``reg_block.sv`` (line 163, an ``else``) not taken, 635 of 636, where the
bench at 900 MHz takes it. The counter's 32-bit wrap is not simulated.
2,089 of the ``rtl`` check's 38,177 compare points rest on random cycles.
The three mutant survivors are release 1.2's (R28, R29). Figures that
rest on the SRAMs' typical-only views (power, IR drop, paths through
them) are estimates.
