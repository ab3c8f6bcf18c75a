..
   ---------------------------------------------------------------------------
   15_release_1_3.rst: release 1.3, the realignment discard counter by ECO
   ---------------------------------------------------------------------------

==============================================================
Run 15: release 1.3, the realignment discard counter by ECO
==============================================================

1 Run
=====

Release 1.3 adds ``REALIGN_DISCARDED`` as a functional ECO on release
1.2's routed layout (specification, section 14). A fresh clone of commit
``5ac3eef``, with an empty ``HOME`` and an empty ``build/``, ran
``make -j4 signoff THREADS=4 ECO_SIGNOFF_ARGS=--release``: synthesis and
the layout of release 1.2 from the frozen sources, its release, its
sign-off and own checks, then the patched sources, the two syntheses of
the ECO, the ECO stage, the ECO's views and release, its sign-off with the
release bars and its own checks (145 minutes, beside a CI run). The ECO's record
(``runs/signoff.csv``, rows ``rast_tile_eco``) was written before, by
``signoff run signoff/rast_tile_eco.toml --record`` on the working build
of the same layout, since the command takes ``--record`` and
``--release`` in separate runs.

2 Verdict
=========

The ECO's sign-off with the release bars, notes left out, and the lines
of its own and release checks:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      16 of 16 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 200 s
   PASS  frozen       6 of 6 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 361 s
   PASS  placement    4 of 4 items passed, 418 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  grid         7 of 7 items passed, 749 s
   PASS  parasitics   3 of 3 items passed, 912 s
   PASS  electrical   13 of 13 items passed, 912 s
   PASS  slack        48 of 48 items passed, 915 s
   PASS  corners      11 of 11 items passed, 915 s
   PASS  macros       11 of 11 items passed, 932 s
   PASS  crossings    15 of 15 items passed, 937 s
   PASS  coverage     7 of 7 items passed, 990 s
   PASS  bench        16 of 16 items passed, 1151 s
   PASS  power        4 of 4 items passed, 1257 s
   PASS  rtl          7 of 7 items passed, 1438 s
           note: not a full proof: 2077 of 38177 compare points rest on 20000 random cycles
   PASS  constrained  19 of 19 items passed, 1483 s
   PASS  clocks       16 of 16 items passed, 1483 s
   PASS  exceptions   3 of 3 items passed, 1484 s
   PASS  sdc          23 of 23 items passed, 1484 s
   PASS  routing      6 of 6 items passed, 1658 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  gatesim      24 of 24 items passed, 1861 s
   PASS  drc          3 of 3 items passed, 2089 s
   PASS  mutants      2 of 2 items passed, 2238 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       8 of 8 items passed, 457 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rast_tile_eco: 31 passed; not applicable: lock, antenna, levels
   frozen_except: the list of 182 removed cells is current
   scan_shift: PASS 8 chains, 12145 flops, 3490 cycles, in 212 s
   reset_x: PASS control outputs known at 2878 clk_core and 320 clk_reg samples, data known with valid (1 samples), in 2 s
   slvt_share: PASS 7.13% SLVT
   own-checks: PASS
   grade_timing: PASS
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps
   pin_agreement: PASS 21 ports, 486 pins, agree in the pin map, the LEF, both netlists and 6 Liberty files
   pins_unchanged: PASS 488 LEF pins and the pin map equal the frozen release's
   model_timing: PASS 2799 port checks at SS TT FF; ports without a bound within 3.0 ps either way, ports under a max_delay bound never optimistic

Release 1.2's sign-off in the same run gave the verdict of run 14,
SIGNOFF OPEN with the cell-area goal alone open, and ``make cell-count``
failed on its goal of 78,350 placed cells, as in run 14; both are listed
in ``signoff/pending``, so ``make signoff`` exits with an error.

The clone has no lock to compare with, so ``lock`` is not applicable
there; in the working checkout ``signoff lock`` passes and the ECO's
record run passed its ``lock`` check. The release bars passed with
nothing open: faults 8 of 8, the three planted only at a release among
them, ``rebuilt`` 16 of 16 and ``record`` 20 of 20 against the figures
that the working build wrote.

The stage DEFs of release 1.2 equal run 14's byte for byte, and the ECO's
DEF equals the working build's (SHA-256 below).

.. code-block:: text

   d74a88b92552aef5  7_cts.def
   be2e3698669183b1  8_route.def
   5005eded484f1de4  9_eco.def
   bee21715929790a3  final.def           release 1.2, the ECO's start
   db9c300cfd05c3ce  eco/flow/final.def  release 1.3

3 Before and after
==================

Release 1.2 is run 14; release 1.3 is this run. The ECO's own figures,
from sign-off's ``frozen`` check against release 1.2's routed DEF:

.. code-block:: text

   figure              result   goal
   cells_added            430   <= 600
   cells_removed          182   listed in [frozen] except
   cells_resized            0
   cells_moved              0
   nets_rerouted          976   <= 2,000 (estimate 1,000, specification 14.5)

The cells added are 297 logic cells and 34 flops from the patched
synthesis, 84 buffers for the transition limit and 15 hold buffers. The
stage itself changed the pins of 759 nets, 331 of them new; sign-off's
count of rerouted nets takes in the neighbours that the router moved as
well.

.. code-block:: text

   figure                                         release 1.2             release 1.3
   placed standard cells                               80,845                  81,093
   cell area, um2                                    12,340.4                12,370.1
   synthesized cells                                   68,441                  68,829
   power on the workload, mW, estimate                  85.76                   85.77
   setup slack, func, SS / TT / FF, ps     +80.9 / +245.0 / +270.7  +80.7 / +244.2 / +270.4
   setup slack, shift, SS / TT / FF, ps    +470.9 / +619.7 / +688.0 +360.5 / +544.6 / +631.1
   hold slack, SS / TT / FF, ps             +20.7 / +12.2 / +6.5     +20.7 / +12.2 / +6.5
   grade timing check, setup SS / hold FF, ps    +72.0 / +6.6            +71.6 / +6.6
   worst transition at SS, data / clock, ps       84.9 / 52.2             84.9 / 52.2
   wire length, um                                    395,481                 399,972
   vias                                               742,876                 747,491
   SLVT share of the cells                              7.2%                    7.13%
   clk_core insertion delay at SS, ps                  272.5                   272.6
   clock skew / skew at port registers, ps         21.7 / 8.0              21.7 / 8.7
   static IR drop, estimate                            1.37%                   1.37%
   scan chains 0 to 6 / chain 7, flops        1,707-1,708 / 157       1,712-1,713 / 157
   room of core_rst_n at SS, clk_core / clk_reg, ps  727.1 / 923.0         673.2 / 810.6

The scan shift simulation flushes all eight chains of the ECO netlist
(1,777 to 3,333 bits a chain, no mismatch), the four-state reset
simulation finds no unknown control output, and the LEF pins and pin map
equal release 1.2's byte for byte. The hand-off SDCs read back in a fresh
timer match sign-off's slack within 1 ps, and the Liberty models agree
with flat timing (2,799 port checks; within 3.42 ps of flat timing at the
bounded ports, never optimistic there, and within 2.72 ps elsewhere).

The shift mode's worst setup path and the room of ``core_rst_n`` both fell
by about 110 ps. The shift path now runs from ``core_rst_n`` through its
test-mode multiplexer (``_085638_``), two hold buffers and the reset
tree's first inverter to ``u_core_in_reset_sync.stage1_q``. The plan
connects 26 of the new gates to the multiplexer's output net and 8 to the
inverter's, the root of the core reset's tree, because the ECO stage's
step to a nearer copy follows buffers only and the tree below passes
through inverters. Every bound still holds with room: 810.6 ps of the
1,111 ps bound against a 150 ps input delay at most.

4 The change and the ECO
========================

The RTL patch (``eco/rtl.patch``) adds ``realign_discard_q`` to
``west_if``, the event register and the 32-bit counter
``realign_discarded_q`` to ``perf_counters``, code 6 of the snapshot's
select, and the counter range to 0x28 and the ID's revision 0x02 in
``reg_block`` (specification, section 14). The bench and model patches
check the counter wherever the bench checks the counters (design review,
R40 to R43).

Synthesis of the patched RTL follows the frozen build's choices. The
frozen RTL is first built again with the frozen script's settings, which
gives the frozen netlist byte for byte, and its choices of operators and
polarities are recorded; the patched RTL is then built like it. A first
synthesis without the recorded choices gave 68,488 cells and a netlist
whose multipliers in ``u_setup`` differ from the layout's in structure:
sign-off's ``equiv`` left 18 of their registers undecided. Built like the
frozen choices, the patched netlist has 68,839 cells, and ``equiv``
proves every register.

``scripts/eco_plan.py`` then compares the two netlists register by
register in the three changed units. Of their registers' input pins, 364
differ in structure; 323 of these are proved alike by ABC's ``cec``
after agreeing under 65,536 random patterns, and 41 change: the 32 data
inputs of ``cnt_data_q`` and 9 of ``reg_block`` (``state_q``, ``ack_q``,
``cnt_req_q``, ``cnt_select_q``, ``rdata_q[9:8]``). Their cones, and those
of the 34 new flops, are copied down to the first nets that the layout
already carries. A net found by its value under the random patterns alone
is taken only when ABC proves it alike: of 35 such nets, 17 were refuted.
Taking them unproved, as a first plan did, left 9 registers of
``reg_block`` that sign-off's ``equiv`` found different.

.. code-block:: text

   plan (build/eco/plan.rpt)
   registers added     34
   pins proved alike   323 (structure differs; values alike in 8 rounds of 8192 patterns)
   value matches       18 proved, 17 refuted
   pins rewired        41
   logic cells added   297
   nets added          331
   layout nets read    280

``flow/eco_change.tcl`` applies the plan to release 1.2's routed database
(``build/flow/final.odb``). It takes the fill out and locks every start
cell, adds the cells and connections, removes the 182 cells that only the
replaced cones read, and places each new cell at the mean position of the
cells it connects to before legalizing it into free sites. Twenty-nine
cells landed up to 7.2 um from that position, next to the dense counters.
Each new flop hangs on the nearest ``clk_core`` leaf with at most 22
sinks (leaves 262 to 265 near the counters, 147 and 154 for the event
registers), and joins chains 0 to 6, the shortest first, between the two
neighbours whose link passes nearest. Repair then works on the touched
nets alone, with the start cells and the other nets held; it added 84
buffers for the transition limit, most on the scan links to the chains
that run far from the counters, and 15 hold buffers. The touched nets lose
their wires and are routed again, globally and in detail, with no router
violation left. Fill goes back into the gaps.

.. code-block:: text

   stage log (build/eco/flow/logs/eco.log), setup / hold worst slack in ps
   placed           func_slow  setup    22.0   hold  16.6
   placed           shift_fast setup   657.0   hold  -4.8     slew misses 402
   routed           func_slow  setup    71.6   hold  20.9
   routed           func_fast  setup   242.0   hold   6.6
   routed           shift_fast setup   630.7   hold   6.6     slew misses 0

Two faults of the first ECO layouts were found by sign-off and fixed in
the stage: start cells next to the new ones moved by a site or two,
because repair legalizes around the cells it adds (the start cells now
stay locked from the start to the fill), and new registers were written
to the DEF as bus bits, which broke the extraction of 94 nets (they now
take the escaped names that the database gives the others).

5 The SLVT share of release 1.2
===============================

Run 14 left untraced why the SLVT share rose from 2.1% (release 1.1) to
7.2% (release 1.2) and the logic drew 0.54 mW more. The stage DEFs of runs
12 and 14 were read again with ``scripts/vt_by_stage.py`` and the
sign-off power reports with ``scripts/slvt_power.py``; the base layout was
not changed for it.

.. code-block:: text

   stage         release 1.1 cells  SLVT   share    release 1.2 cells  SLVT   share
   6_place                  81,736  1,839   2.25%              76,022      7   0.01%
   7_cts                    85,552  1,839   2.15%              79,251  5,791   7.31%
   8_route                  86,474  1,839   2.13%              80,553  5,789   7.19%
   final                    86,508  1,839   2.13%              80,763  5,789   7.17%

Release 1.1's SLVT cells all came from the placement stage's SLVT pass,
which sized every cell together and left placement at +68.3 ps. In
release 1.2 that pass changes only the cells of failing paths, and it
changed none: placement ended at -65.0 ps, 26 endpoints failing, 24 of
them ``wr_word`` of lanes 0, 2 and 4. The netlist also started slower
(-254.1 ps against -226.2 ps when legalized), and the two causes were not
separated. The tree stage then began at -83.4 ps (release 1.1: +17.0 ps),
its few-cell LVT pass reached -79.5 ps, and its SLVT pass, which sizes
every cell within 50 ps of failing, resized 19,761 cells: 5,761 became
SLVT, 5,583 of them at the same size, against 101 endpoints that actually
failed. No later stage added an SLVT cell in either release; hold and
clock tree cells are all LVT.

The swapped cells sit on the same path families as in release 1.1, about
three times as many: 4,710 on paths from lane registers to lane registers
and 940 inside ``u_setup``, with ``wr_word`` (1,681 cells), ``px_data_n``,
``product_low`` and ``product_high`` the largest end points and ``rd_q``,
``blend_forward`` and ``forward_q`` the largest start points (cones through
the logic; a cell counts under every group it reaches). Set back to their
LVT twins of the same size, the tree stage's database reads -25.7 ps with
443 endpoints under 50 ps, of which 36 fail.

The logic's SLVT cells draw 2.071 mW in release 1.2 against 0.594 mW. By
the Liberty ratios of each cell's LVT twin, the extra draw of SLVT over
LVT rose by about 0.59 mW (0.41 internal, 0.18 leakage), which accounts
for the logic's rise of 0.54 mW. This is an estimate from the libraries,
not a second power run, and it leaves out the pass's upsizing.

6 Not checked
=============

The counter's 32-bit wrap is not simulated, since it takes 2\ :sup:`32`
dropped records. The three mutants that survive are release 1.2's (R28,
R29); no mutant of the new logic survived. The four-state simulator
reports the ``adjacent_slots`` assertion of ``lane.sv`` before the bench
asserts the reset, in release 1.2 as in release 1.3, and its runs exit
with 1 although each ends in BENCH PASS; sign-off runs the bench in
Verilator. The plan's comparison of register cones covers the three units
whose RTL changed; that no other register's function changed rests on the
RTL (specification, section 14.2) and on sign-off's ``equiv`` and ``rtl``
checks of the whole netlist, where 2,077 of the ``rtl`` check's 38,177
compare points rest on random cycles (run 14: 2,081 of 38,075). The SLVT trace of section 5
reconstructs the state before the tree stage's SLVT pass without a saved
database, and its power split is an estimate from the libraries. Figures
that rest on the SRAMs' typical-only views are estimates.
