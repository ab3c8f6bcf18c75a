==========================================
Penobscot-RAST rasterizer tile: releases
==========================================

1 Releases
==========

``rast_tile`` blends depth-sorted Gaussian splats into 16x16-pixel tiles.
It is one flat level on ASAP7, signed off to the automotive ten-year
grade. The tile reaches chip integration as a release. A release is one
commit, together with the routed layout that a clean build of that commit
gives, the views that ``make release`` builds from the layout into
``build/release/``, and the sign-off run that judged them. The folder
``release/X.Y/`` keeps the text views of release X.Y and its
``MANIFEST.sha256``, which holds the SHA-256 of every file of the hand-off.
The GDS, the netlists and the SPEF are kept out of the repository and are
identified by their sums. Sign-off's ``[[rebuilt]]`` check compares the
committed views and manifest with those just built.

The releases are listed below. The commit of each release is the one that
adds its run record.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 30 22

   * - Release
     - Commit
     - Sign-off configuration
     - Verdict
     - Run record
   * - 1.0
     - ``302be50``
     - ``signoff/rast_tile.toml`` (900 MHz)
     - SIGNOFF PASS with the release bars
     - ``runs/11_release_signoff.rst``
   * - 1.1
     - ``52f36b7``
     - ``signoff/rast_tile.toml`` (900 MHz)
     - SIGNOFF PASS with the release bars
     - ``runs/12_release_1_1.rst``
   * - 1.2
     - ``aeb3202``
     - ``signoff/rast_tile.toml`` (900 MHz)
     - SIGNOFF OPEN on the cell-area goal, not signed off
     - ``runs/14_release_1_2.rst``
   * - 1.3
     - ``5347860``
     - ``signoff/rast_tile_eco.toml`` (900 MHz), after release 1.2's
       ``signoff/rast_tile.toml``
     - ECO: SIGNOFF PASS with the release bars
     - ``runs/15_release_1_3.rst``
   * - 1.4
     - ``495a979``
     - ``signoff/rast_tile_1ghz.toml`` (1 GHz) and
       ``signoff/rast_tile.toml`` (900 MHz)
     - SIGNOFF PASS at both grades with the release bars
     - ``runs/16_release_1_4.rst``
   * - 1.5
     - ``ca775c8``
     - ``signoff/rast_tile_1ghz.toml`` (1 GHz) and
       ``signoff/rast_tile.toml`` (900 MHz)
     - SIGNOFF PASS at both grades with the release bars
     - ``runs/17_release_1_5.rst``
   * - 1.6
     - ``9a47d93``
     - ``signoff/rast_tile_1ghz.toml`` (1 GHz) and
       ``signoff/rast_tile.toml`` (900 MHz)
     - SIGNOFF PASS at both grades with the release bars
     - ``runs/18_release_1_6.rst``

1.1 Views
---------

Every release holds the views below. Their use by the chip is given in the
integration notes, section 8.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Files
   * - GDS
     - ``rast_tile.gds``. The SRAMs are empty placeholder cells under their
       macro names, and the SoC supplies their GDS.
   * - LEF abstract
     - ``rast_tile.lef``
   * - Netlist
     - ``rast_tile.v`` without and ``rast_tile_physical.v`` with the
       physical-only cells
   * - Liberty, with the grade's derates
     - A late and an early library for each corner from release 1.1, one
       set for each grade from release 1.4 (see the next table)
   * - SPEF
     - ``rast_tile_SS.spef``, ``rast_tile_TT.spef`` and
       ``rast_tile_FF.spef``, equal because the kit has one set of
       extraction rules
   * - SDC, with the grade written in
     - One file for each mode and corner (see the next table)
   * - Pin map
     - ``rast_tile_pins.csv``
   * - Tightening script
     - ``constraints/grade.tcl``
   * - Clock-route report
     - ``rast_tile_clock_route.rpt``

The releases differ in their Liberty and SDC files as shown below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Release
     - Liberty
     - SDC
   * - 1.0
     - ``rast_tile_SS.lib``, ``_TT``, ``_FF``
     - ``rast_tile_func_SS.sdc``, ``rast_tile_shift_SS.sdc`` and so on
   * - 1.1 to 1.3
     - ``rast_tile_SS_late.lib``, ``rast_tile_SS_early.lib`` and so on
     - As release 1.0
   * - 1.4
     - As release 1.1 for 900 MHz, and ``rast_tile_1ghz_SS_late.lib``,
       ``rast_tile_1ghz_SS_early.lib`` and so on for 1 GHz
     - As release 1.0 for 900 MHz, and ``rast_tile_func_1ghz_SS.sdc``,
       ``rast_tile_shift_1ghz_SS.sdc`` and so on for 1 GHz
   * - 1.5
     - As release 1.4
     - As release 1.4

2 Figures
=========

The main figures of each release are given below, from its run record.
Slack is sign-off's, in the func mode with the grade's derates, at SS for
setup and at FF for hold. Power is on the bench's workload and is an estimate, because it rests on
the SRAMs' assumed power.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 18 22 10 12

   * - Release
     - Placed cells
     - Cell area, um2
     - Power, mW
     - Setup slack, ps
     - Hold slack, ps
     - Wire, um
   * - 1.0
     - 87,062
     - 12,836.7
     - 89.28
     - +82.2
     - +7.4
     - 404,486
   * - 1.1
     - 87,062
     - 12,836.7
     - 89.28
     - +82.2
     - +7.4
     - 404,486
   * - 1.2
     - 80,845
     - 12,340.4
     - 85.76
     - +80.9
     - +6.5
     - 395,481
   * - 1.3
     - 81,093
     - 12,370.1
     - 85.77
     - +80.7
     - +6.5
     - 399,972
   * - 1.4
     - 83,956
     - 12,508.9
     - 93.84 at 1 GHz, 86.51 at 900 MHz
     - +22.3 at 1 GHz, +133.3 at 900 MHz
     - +7.0
     - 416,373
   * - 1.5
     - 87,003
     - 12,800.9
     - 94.04 at 1 GHz, 86.71 at 900 MHz
     - +33.5 at 1 GHz, +144.5 at 900 MHz
     - +6.6
     - 414,775
   * - 1.6
     - 88,314
     - 12,942.5
     - 94.71 at 1 GHz, 87.35 at 900 MHz
     - +29.4 at 1 GHz, +140.4 at 900 MHz
     - +6.0
     - 427,584

Releases 1.0 to 1.3 run ``clk_core`` at 900 MHz. Releases 1.4 to 1.6 are
one layout each, built to 1 GHz and signed off at 1 GHz and at 900 MHz.

3 Rebuilding a release
======================

Each release stays buildable from its own commit. The commit is checked
out on its own, in a fresh clone or in a worktree, and its ``build/`` must
be empty when the make command starts. A fresh clone makes ``build/`` as a
plain folder. In a worktree it is made a link to an empty scratch folder.
Each release's section gives its commands.

``make signoff`` builds synthesis, the layout, the GDS, the clock-route
report and the release from the sources, and then runs the sign-off
command, the own checks, the grade timing check and the release's checks.
All of them run even when an earlier one fails, and the command exits
with an error if any failed. The runs of sections 4 to 8 started with an
empty ``HOME`` as well as an empty ``build/``.

The points below hold for every release.

* ``SIGNOFF_ARGS=--release`` applies the release bars, which allow
  nothing open. ``SIGNOFF_ARGS=--record`` writes the figures to
  ``runs/signoff.csv`` and so changes the checkout. The sign-off command
  takes the two in separate runs, so a release run with the release bars
  compares with a record written before it.
* The sign-off command runs on four cores whatever ``THREADS`` is
  (``SIGNOFF_THREADS``). A whole sign-off of the block needs about 36 GB at
  four cores.
* The lock check needs the locked limits of the release's time. Without
  them it is not applicable, as in runs 15 and 16.
* ``make release`` alone builds the release's views.

4 Release 1.0
=============

4.1 Change
----------

Release 1.0 is the first hand-off of the tile, at 900 MHz. Its layout is
that of run 09, from the RTL frozen at ``b1973d2`` and changed by the
second reading in ``7a1659b``, ``6b9122e`` and ``761aaa4`` (design review,
R15 to R19), with the placed cells cut from 102,463 to 87,062 at their
causes (R20 to R25). It adds ``make release`` and the release's own
checks: the hand-off SDCs read back in a fresh timer (``make
check-handoff-sdc``), the pins of every view (``make check-pins``) and the
Liberty models against flat timing (``make compare-model``). The goals
were the specification's limits, whose aspect goal ``17d3988`` corrected to
read the die's measured width and height.

4.2 Sign-off
------------

A fresh clone of ``17d3988`` ran
``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release`` (82 minutes). Every
check passed but ``record``, because ``runs/signoff.csv`` did not yet
hold the corrected goal's figure ``aspect_ratio``. The record was written
in the same clone by ``signoff run signoff/rast_tile.toml --record
--only size,placement,bench,slack,power,routing,constrained,exceptions,goals``
and committed as ``65e3a25``. On that commit,
``make signoff THREADS=4 SIGNOFF_ARGS=--release`` on the built layout and
release gave SIGNOFF PASS (31 passed, faults 7 of 7, record 20 of 20), and
every own and release check passed (60 minutes). Commit ``302be50``
changes documents alone after ``65e3a25``.

4.3 Rebuild
-----------

.. code-block:: sh

   git worktree add ../rast-1.0 302be50
   cd ../rast-1.0
   ln -s /path/to/empty/scratch build
   make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release

The configuration is ``signoff/rast_tile.toml``. At ``302be50`` the record
already holds ``aspect_ratio``, so run 11's record step is not repeated.
The stage DEFs' SHA-256 are listed in run 11's record for comparison.

5 Release 1.1
=============

5.1 Change
----------

Release 1.1 changes the Liberty models alone. Each corner has a late and
an early library, and the early library's clock-to-output arcs come from
the earliest path. The setup arcs of ``core_rst_n`` and ``scan_in[*]``
carry the bound that the block's SDC sets on them. ``make compare-model``
judges every arc class against flat timing at SS, TT and FF and fails on
any arc that it cannot match. The layout, the RTL, the LEF, the netlists,
the SPEF, the SDCs, the pin map and the clock-route report equal release
1.0's byte for byte, and the two manifests differ only in the Liberty
rows.

5.2 Sign-off
------------

A fresh clone of ``5550277`` ran
``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release`` (74 minutes). It gave
SIGNOFF PASS (31 passed, faults 8 of 8, record 20 of 20), and every own
and release check passed, ``compare-model`` with 2,799 port checks among
them. Commits ``3fd6c97`` and ``52f36b7`` change documentation alone.

5.3 Rebuild
-----------

.. code-block:: sh

   git worktree add ../rast-1.1 52f36b7
   cd ../rast-1.1
   ln -s /path/to/empty/scratch build
   make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release

The configuration is ``signoff/rast_tile.toml``.

6 Release 1.2
=============

6.1 Change
----------

Release 1.2 recovers area and power on release 1.1's outline, pins and
constraints, from the causes that run 13 found. In the RTL, 36 clock gates
clock the wide data registers only at the edges that load them, and the
lanes' copy chains alternate in polarity (design review, R33 to R39).
Synthesis aims at area and keeps the best of four builds, and the layout
adds a scan enable tree, shares tie cells, repairs failing paths alone,
takes delay cells for hold, holds the clock skew to 15 ps and places the
pins from release 1.1's pin map. Its goals were power at most 86.3 mW,
cell area at most 12,200 um2, setup slack at least +40 ps, hold slack at
least +5 ps and at most 78,350 placed cells (``make cell-count``).

6.2 Sign-off
------------

A fresh clone of ``39dfcb2`` ran
``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--record`` (72 minutes), which
also wrote the record to ``runs/signoff.csv``. It gave SIGNOFF OPEN with
the cell-area goal open (12,340 against 12,200 um2), and
``make cell-count`` failed (80,845 against 78,350 placed cells). Both
were listed in ``signoff/pending``, so the make command exited with an
error. The release bars were not applied, since they allow nothing open,
and release 1.2 is not signed off. Commit ``aeb3202`` adds the record and
run 14's documents to ``39dfcb2``.

6.3 Rebuild
-----------

.. code-block:: sh

   git worktree add ../rast-1.2 aeb3202
   cd ../rast-1.2
   ln -s /path/to/empty/scratch build
   make signoff

The configuration is ``signoff/rast_tile.toml``. Without
``SIGNOFF_ARGS`` the record check compares the figures with the record
that ``aeb3202`` holds, while run 14's own command,
``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--record``, writes the record
afresh. Run 14 ended in SIGNOFF OPEN with ``make cell-count`` failing, so
make exited with an error. Run 15 built release 1.2 again from the frozen
sources at ``5ac3eef``, and its stage DEFs equalled run 14's byte for
byte.

7 Release 1.3
=============

7.1 Change
----------

Release 1.3 adds the counter ``REALIGN_DISCARDED`` at 0x28, which counts
the records that the block discards while it realigns after a core reset,
and takes the ID's revision to 0x02, so the ID reads 0x5241_0208
(interface, sections 3.3 and 6; specification, section 14; design review,
R40 to R43). The change is a functional ECO on release 1.2's routed
layout: 430 cells added and 182 removed in free sites, no cell of release
1.2 moved, and 976 nets routed again. The LEF and the pin map equal
release 1.2's byte for byte. Its goals were at most 600 cells added and
2,000 nets rerouted, with release 1.2's goals on setup, hold and power.

7.2 Sign-off
------------

A fresh clone of ``5ac3eef`` ran
``make -j4 signoff THREADS=4 ECO_SIGNOFF_ARGS=--release`` (145 minutes).
The ECO's record (rows ``rast_tile_eco`` of ``runs/signoff.csv``) had been
written before, by ``signoff run signoff/rast_tile_eco.toml --record`` on
the working build of the same layout. The ECO's sign-off with the release
bars gave SIGNOFF PASS (31 passed, faults 8 of 8, record 20 of 20), and
its own and release checks passed. Release 1.2's sign-off in the same run
gave run 14's SIGNOFF OPEN, and ``make cell-count`` failed as before, so
the make command exited with an error. Commits ``7f9672b`` and
``5347860`` change documentation alone.

7.3 Rebuild
-----------

.. code-block:: sh

   git worktree add ../rast-1.3 5347860
   cd ../rast-1.3
   ln -s /path/to/empty/scratch build
   make -j4 signoff THREADS=4 ECO_SIGNOFF_ARGS=--release

The command first builds release 1.2 from the frozen sources and signs it
off with ``signoff/rast_tile.toml``, without the release bars. It then
runs the ECO stage. ``make eco-src`` applies ``eco/rtl.patch``,
``eco/tb.patch`` and ``eco/model.patch`` to copies under
``build/eco/src``, ``make eco-synth`` synthesizes the patched RTL like the
frozen build's recorded choices, ``make eco-plan`` finds the cones to
copy, and ``make eco-layout`` applies them to ``build/flow/final.odb``.
The ECO's views and release are built under ``build/eco/``, and
``make eco-signoff`` signs them off with ``ECO_SIGNOFF_ARGS`` and
``signoff/rast_tile_eco.toml``, whose ``[frozen]`` table holds the ECO to
release 1.2's routed DEF. The release 1.3 verdict is that of the ECO's
sign-off. The make command exits with an error because of release 1.2's
open cell-area goal and ``make cell-count``.

8 Release 1.4
=============

8.1 Change
----------

Release 1.4 is one new layout with release 1.3's function, outline and
pins, built to a 1 GHz ``clk_core`` and signed off at 1 GHz and at
900 MHz (specification, section 15; design review, R44 to R47). Release
1.3's patches are merged into ``rtl/``, ``tb/`` and ``model/``. The layout
takes SLVT cells only on the paths under the 1 GHz goal, by Vt swaps and
sizing after the clock tree, and places the east interface's control
beside its pins. Its goals were setup slack at least +20 ps at 1 GHz and
+40 ps at 900 MHz, hold slack at least +5 ps, power at most 98.0 mW at
1 GHz and 90.0 mW at 900 MHz, and cell area at most 13,000 um2
(specification, section 15.7).

8.2 Sign-off
------------

The record of both configurations was written before, on the working
build, by ``signoff run CONFIG --record --only
size,placement,bench,slack,power,routing,constrained,exceptions,goals``,
and the 1 GHz configuration's again with ``--only
slack,exceptions,constrained,sdc`` once its scan shift bounds followed the
grade. A fresh clone of ``b38b4d6`` then ran
``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release``. It built the
layout, the views and the release, which ``rebuilt`` found equal to
``release/1.4``, and its 1 GHz sign-off failed ``faults`` (6 of 8) on two
faults of the project's own check and test case. Commit ``986d7fa`` fixed
them without changing any input of the layout or the release. A clone of
``986d7fa``, given the first clone's build, ran the sign-off of both
configurations with the release bars and every own and release check. Both
gave SIGNOFF PASS (30 passed, faults 8 of 8, rebuilt 28 of 28, record
20 of 20), and every own and release check passed. Commit ``5e27134``
completes run 16's record with the 1 GHz verdict.

No single make command ran from one clean clone to SIGNOFF PASS at both
grades for this release. Between ``986d7fa`` and ``495a979``, commit
``e210926`` changes the ``ci`` target of the Makefile and the README, and
``d4ff636`` and ``495a979`` change documentation alone.

8.3 Rebuild
-----------

.. code-block:: sh

   git worktree add ../rast-1.4 495a979
   cd ../rast-1.4
   ln -s /path/to/empty/scratch build
   make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release

The layout is built once, to ``constraints/func_1ghz.sdc`` and
``constraints/shift_1ghz.sdc``. These are the Makefile's defaults of
``SDC`` and ``SHIFT_SDC``, and they must not be overridden. The command
signs the layout off with ``signoff/rast_tile_1ghz.toml`` and then with
``signoff/rast_tile.toml``, whose modes read ``constraints/func.sdc`` and
``constraints/shift.sdc``. It then runs the own checks, the placed-design
check, the grade timing check at both grades, and the release's checks on
the views of both grades. ``eco/`` holds no patch, so the ECO stage is not
run.

9 Release 1.5
=============

9.1 Change
----------

Release 1.5 is the tape-out base. Its layout carries 80 spare clusters,
60 on a 20 um grid over the rows and 20 at the control units, with 2,220
spare cells and 263.6 um2 in all, placed after global placement by
``flow/spares.tcl``. The ID register's revision byte now comes from eight
metal-programmable tie pairs (``rtl/revision_bit.sv`` behind
``rtl/revision_field.sv``, instance
``u_reg_block.u_revision``), so that a later change of function, and the
revision with it, can be made in the metal and via layers alone
(specification, section 16; design review, R48 to R58). Everything that the chip
sees is release 1.4's: the function, the register map, the ID
(0x5241_0208), the outline, the LEF pins and the pin map, the constraints
of both grades and the limits. The goals are those of release 1.4 at both
grades, with the cell area counted with the spares (specification,
section 16.8).

9.2 Sign-off
------------

A fresh clone of ``02889d4`` ran ``make signoff SIGNOFF_ARGS=--release``
with ``-j4 THREADS=4 SIGNOFF_THREADS=7`` (124 minutes), which built the layout, the views and the release and signed
them off with ``signoff/rast_tile_1ghz.toml`` and
``signoff/rast_tile.toml``. Both gave SIGNOFF PASS (30 passed, faults 13 of 13,
rebuilt 28 of 28, record 20 of 20), and every own and release check passed. The
record was written before on the working build of the same layout with
``signoff run CONFIG --record --only
size,placement,bench,slack,power,routing,constrained,exceptions,goals``.
The run is run 17
(``runs/17_release_1_5.rst``).

9.3 Rebuild
-----------

.. code-block:: sh

   git worktree add ../rast-1.5 02889d4
   cd ../rast-1.5
   ln -s /path/to/empty/scratch build
   make -j4 signoff THREADS=4 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--release

As for release 1.4, the layout is built once to the 1 GHz constraints and
signed off at both grades. The spare stage runs between global placement
and scan stitching (``make spares``). ``release/1.5/`` keeps the text
views and manifest (28 files), and ``rebuilt`` compares them with the views
just built.

10 Release 1.6
==============

10.1 Change
-----------

Release 1.6 mends two faults of release 1.5's RTL in a new layout. The
lanes drop alpha below 1/255 and blend every other alpha rounded to
1/256, from a 12-bit exponential table (specification, sections 3.3 and
3.7), where release 1.5 dropped every alpha below 2/256, truncated the
rest and lost contributions from 1/255 to about 0.0098. The held buses of
the clock crossings change only at an edge that flips their qualifier, in
a core or register reset too (section 8), where a core reset could
change the counter snapshot bus while the register block took it. The
image changes wherever faint splats contribute. The register map, the
ID (0x5241_0208), the cycle behaviour, the outline, the LEF pins and the
pin map, the constraints of both grades, the limits, the goals, the spare
clusters and the revision field are release 1.5's. The layout flow
places the shared reset inverter of the port gates at ``core_rst_n`` and
the gates at their ports, and routes clock nets that feed tree buffers
and clock gates alone on the trunk layers (runs/18, section 4).

10.2 Sign-off
-------------

A fresh clone of ``3e80102`` ran ``make signoff SIGNOFF_ARGS=--release``
with ``-j4 THREADS=4 SIGNOFF_THREADS=7`` (132 minutes), which built the
layout, the views and the release and signed them off with
``signoff/rast_tile_1ghz.toml`` and ``signoff/rast_tile.toml``. Both gave
SIGNOFF PASS (30 passed, faults 13 of 13, rebuilt 28 of 28, record 20 of
20), and every own and release check passed. The record was written
before on the working build of the same layout with ``signoff run CONFIG
--record --only
size,placement,bench,slack,power,routing,constrained,exceptions,goals``.
The run is run 18 (``runs/18_release_1_6.rst``).

10.3 Rebuild
------------

.. code-block:: sh

   git worktree add ../rast-1.6 3e80102
   cd ../rast-1.6
   ln -s /path/to/empty/scratch build
   make -j4 signoff THREADS=4 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--release

``release/1.6/`` keeps the text views and manifest (28 files), and
``rebuilt`` compares them with the views just built.
