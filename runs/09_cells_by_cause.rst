..
   ---------------------------------------------------------------------------
   09_cells_by_cause.rst: the layout's added cells and hold cells by cause
   ---------------------------------------------------------------------------

========================================================
Run 09: the layout's added cells and hold cells by cause
========================================================

1 Run
=====

The layout of run 08 (commit ``ded839b``) was rebuilt on a new machine
with ``make gds clock-report THREADS=8``. Its DEF after every stage equals
that of run 08, and the same stages rebuilt on four threads gave the same
final DEF again. Every figure below labelled "before" is from that layout,
with the reports of this run added to its scripts in a copy. The changes
of commits ``d547d9e`` and ``556fd79``
were then judged stage by stage, mostly at placement, at the tree stage
and at global routing, in copies of the build, and taken into the flow one
cause at a time. The layout "after" is the build of ``556fd79``. Timing is
the flow's own, on its extracted wires, with the grade's derates (setup
at SS, hold at FF), unless sign-off is named.

``scripts/cell_classes.py`` counts the instances of every stage's DEF by
purpose, from the names that the layout steps give to the cells they add
and from the lists of cells that each hold repair writes
(``7_cts/hold_cells.txt``, ``8_route/hold_cells.txt``,
``9_eco/hold_cells.txt``). The tree stage's ``7_cts/hold_buffers.rpt``
charges each hold cell to the earliest hold path through it, over the
three scenes, by the class of that path's start and end points.

2 Cells by purpose
==================

The table gives the standard cells of the final layout by purpose, without
taps, end caps and fill.

.. list-table::
   :header-rows: 1

   * - Purpose
     - Before
     - After
   * - Synthesis: logic and registers
     - 53,050
     - 54,969
   * - Synthesis: buffers and inverters
     - 17,981
     - 19,149
   * - Timing repair: buffers
     - 12,842
     - 856
   * - Timing repair: rebuilt logic
     - 3,577
     - 790
   * - Transition and capacitance repair
     - 4,682
     - 6,475
   * - Hold
     - 8,544
     - 3,034
   * - Clock tree
     - 773
     - 773
   * - Scan (enable tree and output buffers)
     - 550
     - 554
   * - Port buffers
     - 464
     - 462
   * - Placed standard cells
     - 102,463
     - 87,062

Synthesis gives 74,798 cells, so the layout now adds 12,264 in place of
27,665. The synthesized cells that remain fell by 2,700 in the first
layout, where the repairs rebuilt and resized them, and by about 500 now.

The ten net groups with the most added buffers and inverters in the final
layout are below. A group is the net of an original driver, or for an
unnamed net the first named register or cell that its logic reaches.

.. list-table::
   :header-rows: 1

   * - Net group
     - Before
     - After
   * - Logic into the lanes' second forwarding word ``wr2_word``
     - 1,893
     - 1,109
   * - ``scan_en`` tree
     - 1,328
     - 1,058
   * - From the lanes' pixel register ``px_data``
     - 532
     - 360
   * - From the lanes' framebuffer read register ``rd_q``
     - 434
     - 353
   * - From the lanes' captured row term ``capture_u``
     - 379
     - 241
   * - ``west_data``
     - 169
     - 234
   * - From the column broadcast ``u_setup.bc_x_q``
     - 140
     - 151
   * - Logic into the lanes' forwarding address ``wr2_address``
     - 145
     - 110
   * - From the lanes' colour term ``alpha_color``
     - 114
     - 102
   * - From the row broadcast ``u_setup.bc_u_q``
     - 108
     - 81

The saturation reduction and the reset nets take fewer than 60 each.

3 Hold cells by start and end point
===================================

The tree stage's hold repair, by the class of the path through each cell:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Before
     - After
   * - Register
     - Register data pin
     - 2,600
     - 296
   * - Register
     - SRAM input
     - 2,480
     - 1,059
   * - Register
     - Scan input
     - 1,223
     - 277
   * - West inputs
     - Register data pin
     - 264
     - 359
   * - Register port inputs
     - Register data pin
     - 67
     - 67
   * - Scan ports
     - Scan input
     - 13
     - 15
   * - ``core_rst_n``
     - Clears, registers, ports, clock gates
     - 31
     - 3
   * - ``reg_rst_n``
     - Clears
     - 3
     - 3
   * - East input
     - Register data pin
     - 3
     - 2
   * - No hold path through the cell
     -
     - 66
     - 0
   * - All
     -
     - 6,754
     - 2,081

Global routing's repair then added 1,729 cells before and 916 after, most
of them for hold, and the ECO stage none before and 22 after.

4 Causes and fixes
==================

**Timing repair at placement.** For 170 failing endpoints (WNS -73.9 ps
after the transition repair), placement's setup repair sized every cell
together, as the router's repair does by default before detailed routing.
It added 14,576 buffers, removed 1,956, and upsized 17,742 cells, most on
paths that met, for +77.3 ps. The upsized cells made the early paths
between registers faster, and 2,600 of them took hold cells at the tree
stage. The repair now changes only the cells of failing paths. On LVT it
reached -35.5 ps without adding cells, and the SLVT pass then gave
+68.3 ps with 2.25% SLVT cells, 876 buffers inserted and 655 removed.

**SRAM inputs.** The SRAM models ask for 50 ps of hold at every input, at
every corner, and each SRAM was clocked with the registers around it. The
paths into and out of the SRAMs keep 429 to 767 ps of setup slack at SS.
Each SRAM now hangs one tree level above its nearest leaf buffer, about
45 ps earlier at SS and 25 ps at FF. The read data still leaves 218 ps
after the clock, so the SRAM outputs need no hold cells.

**Scan links.** The chains are stitched by place after global placement,
before the tree exists, and 3,828 of their 12,103 links joined flops on
different leaf nets. 1,390 of those took hold cells. The tree stage now
reorders every chain so that the flops of a leaf net follow each other, in
the order in which the walk first reaches the net. 763 links still cross
leaf nets. The scan shift check passes on the reordered chains (12,111
flops, 3,480 cycles).

**The asserting reset.** The constraints timed the asserting edge through
the reset synchronizers' clears into all the logic behind them. The hold
cells on the pin's branch, for removal at the synchronizer, then lay on
the tree stage's worst setup path, from ``core_rst_n`` to the lanes' clock
gate enables (+23.5 ps). With the four-cycle minimum pulse, a register
that takes the asserting edge early, late or metastable is reset at the
next edges, so the clear-to-output arcs are now left untimed, as the timer
does by default. Recovery and removal stay timed. The scan bypass still
gives a timed path from the pin to every synchronous reset, since the case
analysis of ``test_mode`` does not block a mux's data arc. Sign-off's
constrained, exceptions and sdc checks passed on the new constraints.

**The scan enable's margin.** The tree stage repairs the scan enable's
nets with the case analysis lifted. Its 20% slew margin applied to every
net and added 2,600 buffers. Without it, the routed layout had 133 pins
over 85 ps, and one ECO round of 34 cells repaired them. The ECO holds
data nets to 85 ps, because sign-off's extraction read a scan enable pin
at 92.1 ps that the flow's read at 88.7 ps.

**Inverters behind QN flops.** Synthesis leaves 7,283 inverters on the QN
outputs of the 12,115 flops. 4,591 feed only logic, mostly AND-OR cells
(AO32, AO222, OA222, AO332), which have no inverted input in the kit, and
2,057 feed only other registers. Each register must hold the RTL's value,
because the equivalence proof and sign-off's RTL check pair registers by
value, and the kit's only scan flop has QN alone. A synthesis without the
polarity rule gave the same netlist, since the register policy already
keeps the values. They stay, and RTL area work comes after the release.

**Tried and left out.** Removing the 1,025 synthesis buffers before global
placement, as the placer suggests, left the legalized placement 5.6 ns
short, and repair met it only with 5.3% SLVT cells and 800 fewer cells.
The tree stage then failed on a scan output buffer, and the trial was not
taken further. The transition repair at placement (5,978 buffers) follows
from the 2,726 nets that synthesis leaves over 90 ps by its fan-out
estimate, and stays.

5 Stage figures
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - Before: setup, hold, cells
     - After: setup, hold, cells
   * - Placement
     - +77.3, -, 95,078
     - +68.3, -, 81,736
   * - Tree, after hold repair
     - +38.4, +5.7, 100,180
     - +70.0, +5.3, 85,552
   * - Global routing, before its repair
     - +45.6, -11.9, 100,180
     - +68.2, +1.0, 85,552
   * - ECO, final
     - +59.0, +8.2, 101,909
     - +74.6, +8.5, 86,508

The flow counts cells of the CORE class, which leaves out 554 cells that
the placement check counts. The grade timing check on the final layout:

.. code-block:: text

   grade_timing: PASS func/SS   setup         +74.6 ps  u_setup.s3_x_product_q[0][31]$_DFF_P_/D
   grade_timing: PASS func/SS   clock_slew     51.6 ps  clkbuf_sram9435/Y, 0 of 13699 clock pins over 60.0
   grade_timing: PASS func/SS   data_slew      84.9 ps  _141604_/A, 0 other pins over 90.0
   grade_timing: PASS func/FF   hold           +8.3 ps  u_reg_block.rdata_q[29]$_DFF_P_/SI

Run 10 signs this layout off.
