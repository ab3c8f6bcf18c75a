..
   ---------------------------------------------------------------------------
   14_release_1_2.rst: release 1.2, area and power recovery
   ---------------------------------------------------------------------------

============================================
Run 14: release 1.2, area and power recovery
============================================

1 Run
=====

Release 1.2 recovers area and power from release 1.1 on the same outline,
pins and constraints. A fresh clone of commit ``39dfcb2``, with an empty
``HOME`` and an empty ``build/``, ran
``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--record``: synthesis, the
layout, the GDS, the release views, the whole sign-off, the own checks on
the final netlist and the final DEF, the grade timing check and the
release's checks (72 minutes). The record was written to
``runs/signoff.csv`` in the same run.

The causes acted on are those of run 13. The figures of section 5 marked
with an asterisk are the flow's own timing of its extracted wires at the
ECO stage; the others are sign-off's.

2 Verdict
=========

The sign-off command's lines, notes left out but for the equivalence
proof's, and the lines of the project's own and release checks:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  grid         7 of 7 items passed, 379 s
   PASS  crossings    15 of 15 items passed, 645 s
   PASS  parasitics   3 of 3 items passed, 767 s
   PASS  electrical   13 of 13 items passed, 772 s
   PASS  slack        48 of 48 items passed, 774 s
   PASS  corners      11 of 11 items passed, 774 s
   PASS  power        4 of 4 items passed, 1070 s
   PASS  coverage     7 of 7 items passed, 1100 s
   PASS  constrained  19 of 19 items passed, 1255 s
   PASS  clocks       16 of 16 items passed, 1255 s
   PASS  exceptions   3 of 3 items passed, 1255 s
   PASS  rtl          7 of 7 items passed, 1256 s
           note: not a full proof: 2081 of 38075 compare points rest on 20000 random cycles
   PASS  sdc          23 of 23 items passed, 1256 s
   PASS  bench        16 of 16 items passed, 1379 s
   PASS  routing      6 of 6 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  macros       11 of 11 items passed, 1666 s
   PASS  gatesim      24 of 24 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 2209 s
   PASS  mutants      2 of 2 items passed, 2393 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        8 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 101 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rast_tile (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
   own-checks: PASS
   cell_count: FAIL 80845 placed standard cells at final, at most 78350
   grade_timing: PASS
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps
   pin_agreement: PASS 21 ports, 486 pins, agree in the pin map, the LEF, both netlists and 6 Liberty files
   model_timing: PASS 2799 port checks at SS TT FF; ports without a bound within 3.0 ps either way, ports under a max_delay bound never optimistic

The only open item of the command is the goal on cell area, 12,340 um2
against 12,200, and the only failed own check is ``make cell-count``,
80,845 placed cells against 78,350; both are listed in ``signoff/pending``,
so ``make signoff`` exits with an error. The goals on power (85.76 mW
against 86.3), setup (+80.9 ps against +40) and hold (+6.5 ps against
+5) pass, and so does every limit of the specification. Mutants: 28 of 30
and 19 of 20, the three survivors of R28 and R29. The layout check of CI
prints the floorplan utilization, 51.33% against 53% +- 1, as OPEN, since
``signoff/pending`` lists it.

The release's LEF and pin map equal release 1.1's, byte for byte. Its
manifest equals ``release/1.2/MANIFEST.sha256`` (``rebuilt`` 16 of 16).
The SHA-256 of each stage's DEF begins as below, and a build of the same
commit on the working checkout gave the same files.

.. code-block:: text

   c3ea11862a4e7b4d  6_place.def
   d74a88b92552aef5  7_cts.def
   be2e3698669183b1  8_route.def
   5005eded484f1de4  9_eco.def
   bee21715929790a3  final.def

3 Before and after
==================

Release 1.1 is run 12; release 1.2 is this run. The standard cells of the
final layout by purpose, taps, end caps and fill aside, are given below.

.. code-block:: text

   purpose                                 release 1.1   release 1.2
   synthesis: logic and registers               54,969        52,368
   synthesis: buffers and inverters             19,149        15,136
   transition and load                           6,475         7,377
   hold                                          3,034         3,231
   timing: buffers                                 856             0
   timing: rebuilt logic                           790           678
   clock tree                                      773         1,076
   scan                                            554           444
   port buffers                                    462           463
   tie cells                                  (in logic)          72
   placed standard cells                        87,062        80,845

The main figures are below.

.. code-block:: text

   figure                                      release 1.1   release 1.2
   placed standard cells                            87,062        80,845
   cell area, um2                                 12,836.7      12,340.4
   synthesized cells                                74,798        68,441
   power on the workload, mW, estimate               89.28         85.76
   setup slack, func, SS / TT / FF, ps       +82.2 / +223.0 / +255.6   +80.9 / +245.0 / +270.7
   hold slack, SS / TT / FF, ps               +23.5 / +14.2 / +7.4      +20.7 / +12.2 / +6.5
   grade timing check, setup SS / hold FF, ps    +74.6 / +8.3    +72.0 / +6.6
   wire length, um                                 404,486       395,481
   vias                                            776,306       742,876
   hold cells                                        3,034         3,231
   SLVT share of the cells                            2.1%          7.2%
   clock gates                                           9            45
   clk_core insertion delay at SS, ps                242.4         272.5
   clock skew / skew at port registers, ps      17.7 / 7.1    21.7 / 8.0
   static IR drop, estimate                          1.37%         1.37%

The workload's power by group, in mW, from sign-off's power check and
``scripts/power_groups.py``, is given below (release 1.1 from run 13).

.. code-block:: text

   group                         release 1.1 mW   release 1.2 mW
   clock tree                             5.175            4.447
   clock gates                            0.015            0.033
   registers                             13.817           11.150
   logic                                  6.460            7.004
   buffers and inverters                  4.116            3.673
   hold cells                             0.589            0.328
   standard cells and clock tree         30.172           26.635
   SRAMs, Liberty and the specification's 15.6 mW   59.1     59.1
   all                                   89.28            85.76

The registers' power fell most in the units whose wide registers now load
only when they take data: the east interface from 1.533 to 0.130 mW, the
list buffer from 0.619 to 0.141 mW and the west interface from 0.254 to
0.151 mW. With their drain stages gated, the lanes' registers fell from
7.980 to 7.354 mW. Logic draws 0.54 mW more, 0.32 mW of it internal and
0.15 mW leakage, while the share of SLVT cells rose from 2.1% to 7.2%;
that rise was not traced further.

4 Changes and their causes
==========================

RTL (design review R33 and R34; specification, sections 7 and 9).
Thirty-six data register gates behind ``clock_gate`` clock the east FIFO
entries and output register, the list buffer's write data and queue
entries, the west hold register and each lane's drain, convert and pixel
stages only at the edges that load them, and their enable multiplexers
are gone. The lanes' copy chains alternate in polarity under ``*_n``
names, so the flops' QN outputs feed the next copy directly. Synthesis of
the changed RTL gave 71,061 cells against 74,808. An independent review of
the change ran it in lockstep with release 1.1's and found five points of
low severity, all in the documents or in the bench's reach (R35 to R39).
Each FIFO and queue entry is a register of its own block: written as an
array from several gated clocks, it became a memory cell that sign-off's
mutant proofs could not model, and two proved mutants then counted as
survivors.

Synthesis aims at area and keeps the best of four builds by its estimate:
68,451 cells and a worst estimated slack of -113.9 ps, against 68,567 and
-127.3 ps for one build aimed at area and 71,061 cells for one build
without that aim.

Layout. The scan enable gets a tree of its own, kept from the timing
repairs (run 13's 1,058 cells on ``scan_en`` became 482). Runs of eight
constant SRAM pins share one tie cell (552 ties became 72). The setup
repairs at placement and the tree stage's LVT pass change only the cells
of failing paths; sized all together, the placement's SLVT pass upsized
14,300 cells. The tree stage's hold repair may take HB2 to HB4 delay
cells, which give an SRAM input its 50 ps in one or two cells (hold cells
of that stage 2,690 to 2,050, of the final layout 4,170 to 3,600, at the
layout of section 5). The clock tree's skew is held to 15 ps. The pins
are placed from release 1.1's pin map: placed from the new netlist, 469
of 486 had moved.

5 Attempts on the cell and area goals
=====================================

The layouts below were built in turn on the working build, each from the
one before, and judged at the tree stage and at the final layout. Until
the last row the pins were placed from the netlist, so those figures
compare with each other rather than with release 1.2.

.. code-block:: text

   layout                                               cells   area um2  setup ps  hold ps
   release 1.1 (run 12)                                87,062   12,836.7     +82.2     +7.4
   data register gates, complements, area synthesis    82,513   12,493.3     +56.4     +5.2
   + scan enable tree, shared ties, few-cell repair    81,821   12,466.7     +49.9*    +8.9*
   + delay cells for hold, 15 ps skew                  81,079   12,430.9     +57.2*    +8.1*
   + best of four syntheses, few-cell SLVT pass        80,853   12,409.8     +81.7*    +6.9*
   pins of release 1.1, full SLVT pass at the tree     80,845   12,340.4     +80.9       +6.5

   * the flow's figure at the ECO stage; the others are sign-off's

Tried and not taken, each on the layout of its time:

* Scan chains ordered by clock arrival, latest first, so that no link is
  captured after it is launched: 420 fewer hold cells at the tree stage,
  but the long links took 700 more buffers for their slew. A nearest-next
  order that allowed 5 ps of rise saved 38 hold cells and was dropped.
* ``repair_timing -recover_power`` after the tree stage's setup repair:
  31 um2 less at that stage, 505 more cells and 50 um2 more in the final
  layout, through hold cells.
* The drain and convert stages on one gate, so that their direct links
  stay in one branch: the changed RTL synthesized to 1,382 more cells.
* The lanes' captured ``u`` and ``d`` back in true polarity, which their
  multipliers' inverters did not need: synthesis then missed its estimate
  by 180 ps, and placement added 964 timing buffers.
* Every stage's hold repair with delay cells: the route stage padded
  narrow ends with HB1 and gave no gain; the SRAMs fed one tree level
  higher put their buffers behind clock gates whose output slew reached
  146 ps.

What remains: 3,231 hold cells, of which 726 at the SRAM inputs and 404 on
scan links at the tree stage, where the grade's 5 ps hold margin and the
SRAMs' 50 ps hold set them; 7,377 buffers for the 90 ps limit, most on the
long buses from the lanes to the east FIFO, from the west port to the list
buffer's SRAMs and into the multipliers; about 5,000 inverters behind QN
outputs that feed logic, which synthesis places whatever the register's
polarity; and 4,466 um2 of scan flops. Both goals stay open in
``signoff/pending``.

6 Not checked
=============

The release bars were not applied: two goals of the release are open,
and the bars allow nothing open, so ``--release`` could only fail on them.
The three faults that sign-off plants only at a release (the swapped scan
inputs, the short LEF bus and the early library with late arcs) were
therefore not planted in this run; their checks passed on the good views.
The lockstep runs of the design review (R35 to R39) compared the changed
RTL with release 1.1's in simulation, not by a proof. The rise of the SLVT
share and of the logic's power was not traced. The attempts of section 5
ran before the pins were fixed to release 1.1's, so their figures compare
with each other only.
