..
   ---------------------------------------------------------------------------
   13_release_1_1_diagnosis.rst: power and cells of release 1.1 by cause
   ---------------------------------------------------------------------------

=========================================================
Run 13: power and cells of release 1.1 by group and cause
=========================================================

1 Run
=====

This run reads the layout of release 1.1 as run 12 built it (commit
``5550277``, a clean clone) and changes nothing. The power figures come
from that run's sign-off power check: the activity of the bench's
``test=workload`` run, mode ``func``, corner SS, with the routed layout's
extracted wires. ``scripts/power_groups.py`` splits the check's
``power/instances.tsv`` by cell group, with the groups of
``scripts/cell_classes.py`` and the hold repairs' cell lists:

.. code-block:: text

   python3 scripts/power_groups.py SIGNOFF_OUT/power/instances.tsv build/flow/final.def \
       --hold build/flow/7_cts/hold_cells.txt build/flow/8_route/hold_cells.txt \
              build/flow/9_eco/hold_cells.txt

The SRAMs' figures are estimates, because their views are abstract and
typical only. Sign-off adds the specification's 15.6 mW for the macros
(section 11) to the 43.5 mW that their Liberty gives, so the workload's
89.28 mW hold 59.1 mW of SRAMs and 30.2 mW of standard cells and clock
tree.

2 Power by group
================

The workload's power by group, in mW, is given below.

.. code-block:: text

   group                      cells   internal  switching    leakage   total mW
   SRAMs (Liberty alone)         10     42.157      0.069      1.289     43.515
   clock tree                   773      1.845      3.312      0.017      5.175
   clock gates                    9      0.007      0.008      0.000      0.015
   registers                  12115     12.718      0.778      0.321     13.817
   logic                      43635      3.568      2.371      0.521      6.460
   buffers and inverters      27496      1.163      2.684      0.269      4.116
   hold cells                  3034      0.313      0.243      0.033      0.589
   all                        87072     61.771      9.463      2.450     73.685

Registers draw 46% of the standard cells' power, almost all of it as
internal power at the clock pin, about 1 uW a flop for every flop that is
clocked each cycle. Their power by unit and clock is below.

.. code-block:: text

   unit                     clock         cells   total mW    uW a cell
   g_lane[*]                gated          6344      7.980        1.258
   u_setup                  free clock     2003      2.346        1.171
   u_east_if                free clock     1556      1.533        0.985
   u_tile_ctrl              free clock      857      0.820        0.956
   u_list_buffer            gated           694      0.619        0.891
   u_west_if                free clock      261      0.254        0.972
   u_perf_counters          free clock      235      0.240        1.022
   u_reg_block              free clock      149      0.019        0.125

The lanes' gates are open for 96.3% of the workload, and the pipeline's
valid bits are high for 86.4% of it, so the lanes' clock power is mostly
spent. The drain's valid bits are high for 9.6% of the workload, yet the
drain, convert and pixel stages (82 flops a lane) are clocked with the
lane.

3 Cells by purpose
==================

The final layout's standard cells by purpose, taps, end caps and fill
aside, are given below (as in run 09).

.. code-block:: text

   synthesis: logic and registers          54,969
   synthesis: buffers and inverters        19,149
   transition and load                      6,475
   hold                                     3,034
   timing: buffers                            856
   timing: rebuilt logic                      790
   clock tree                                 773
   scan                                       554
   port buffers                               462
   placed standard cells                   87,062

Of the 12,115 flops, 3,627 load under an enable through a multiplexer
that reads their own output, on a clock without a gate or behind a gate
that is open far more often than they load. They are the east output
FIFO (1,553), the list buffer's queue and write data (686), the tile
control's flags (697), the west skid buffer (258), the counters (224),
setup (132) and the register block (81).

Synthesis leaves 7,283 inverters behind the scan flops' QN outputs: 4,591
feed only logic, 2,103 only other flops and 589 both. The largest groups
feeding only flops are the lanes' copy chains of the colour (capture,
product, lookup, 576 in all), the opacity (128), the address (144) and
the drain's background (192).

4 Polarity and the register-pairing proof
=========================================

Synthesis was run with its register policy free and without the rule that
keeps each register's polarity, on the RTL of release 1.1. 3,257
registers then store the complement of their value, and 81 are removed
or merged; the netlist has 1,006 cells fewer and 5,954 QN inverters.
The equivalence checker proves this netlist equal to the RTL, but only
with registers free, not paired one to one. Sign-off's ``rtl`` check,
which pairs registers, fails on it:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 366 s
           fail registers: 9623 of 11315 registers' next states differ from the RTL
           fail macros: 67 of 1430 macro inputs differ from the RTL
           note: 596 registers of the RTL have no partner
           note: 557 registers of the final netlist have no partner

That netlist also merges and removes registers, so the run shows that
the check refuses such a netlist, not how much each cause contributes.
A change of polarity is therefore made in the RTL, under names that end
in ``_n`` (design review R25).

5 Causes acted on
=================

The causes below are acted on, with the gain expected before the change.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Cause
     - Action
     - Expected gain
   * - Wide registers that load rarely, under an enable multiplexer, on a
       clock without a gate of its own
     - A clock gate for each east FIFO entry and for the east output
       register, for the list buffer's write data and each queue entry,
       for the west hold register, and for each lane's drain, convert and
       pixel stages (RTL, behind ``clock_gate``)
     - About 2,000 multiplexers and 2 mW of register and clock power
   * - Inverters between flops that copy each other, behind QN
     - Stages of the lanes' copy chains alternate in polarity, named
       ``*_n``
     - About 1,500 inverters
   * - Synthesis leaves 19,149 buffers and inverters and sizes for a
       period that the layout beats by 80 ps
     - Synthesis aims at area among builds that meet the same
       constraints
     - About 2,500 cells
   * - Hold cells at the SRAM inputs and on scan links; the scan enable
       tree; cells sized up on paths with room
     - Layout changes, judged at the tree stage
     - Not estimated before the runs

The tile control's flags and the counters are left as they are. Their
enables are per group of eight bits or per counter, so a gate would
replace few multiplexers, and the counters load in most cycles.
