=================================================
Penobscot-RAST rasterizer tile: integration notes
=================================================

1 Block
=======

``rast_tile`` is a flat ASAP7 block that blends depth-sorted Gaussian
splats into 16x16-pixel tiles. It takes 128-bit records from the sort unit
at its west edge and delivers each tile to the frame compositor at its
east edge as 32 beats of 256 bits. A register port on its own clock holds
the background colour, the saturation threshold and the counters. The
function is given in the specification, and every port and register in the
interface specification.

The block contains eight lanes (``LANES = 8``), two ``fakeram_256x128``
list buffers and eight ``fakeregfile_64x64`` framebuffers. Its outline is a
246.24 x 123.12 um rectangle, long axis west to east, which release 1.6's
netlist fills to 52.6% at the floorplan. The routed block of release 1.6
holds 88,314 standard cells. Synthesis made 73,437 of them, and 2,220 are
spare cells (runs/18).

Release 1.6 is one layout for two speed grades of ``clk_core``: 1 GHz and
900 MHz. It is built to the 1 GHz constraints and signed off at both
grades with the release bars from a clean clone (runs/18). It is a new
layout of release 1.5's block with two faults of its RTL mended: the
lanes keep every alpha from 1/255 on and blend it rounded to 1/256, and
the held buses of the clock crossings change only with their qualifiers,
in reset too. Its outline, pins, register map, ID and constraints are
release 1.5's, and it carries the same spare cells and revision field for
changes in the metal layers. The figures in these notes come from run 18
unless another run is named. Earlier releases are described in section
8, and section 12 lists what stays open.

2 Ports and protocols
=====================

2.1 West port
-------------

A record is transferred at every ``clk_core`` edge at which
``west_valid`` and ``west_ready`` are both high. ``west_ready`` comes from
a register, ANDed with the ``core_rst_n`` pin, and does not depend on
``west_valid``. The sender may raise or drop ``west_valid`` in any cycle
and need not hold a record until it is taken.

The sender sends each tile's records together, sorted front to back. Two
flags in the record mark the tile boundaries.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bit
     - Flag
     - Use
   * - 127
     - ``tile_start``
     - 1 on the first record of a tile. After a core reset the block
       discards records until one arrives with this bit set.
   * - 126
     - ``tile_end``
     - 1 on the last record of a tile

An empty tile is one record with a zero subtile mask and both flags set.
The other fields are given in the interface specification, section 3.2.
The block accepts one record a cycle until the list buffer's writing SRAM
(256 records) is full, and a tile may be longer than that.

2.2 East port
-------------

A beat is transferred at every ``clk_core`` edge at which ``east_valid``
and ``east_ready`` are both high. Once ``east_valid`` is high, it and
``east_data`` hold until the beat is transferred, unless a core reset drops
``east_valid``. A tile leaves as 32 beats, and tiles leave in the order in
which their records arrived.

``east_first`` is a register that is high with beat 0 of every tile,
between tiles and during a core reset. The compositor should restart its
beat count on every beat transferred with ``east_first`` high. It then
stays aligned through a core reset that cuts a tile short, and drops the
short tile.

``east_ready`` is the one functional input that is not registered at the
edge. It drives the load enable of the east output register and the pop of
the east FIFO in the same cycle, because a registered ready cannot keep one
beat a cycle. The compositor should drive it from a flop near the
boundary. It may make ``east_ready`` depend on ``east_valid``, since
``east_valid`` does not depend on ``east_ready``.

2.3 Register port
-----------------

The requester drives ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` from ``clk_reg`` and holds them until it samples ``reg_ack``
high. ``reg_ack`` is a plain register and is high for one ``clk_reg``
cycle for each request. A read's data is on ``reg_rdata`` in that cycle.
The map and the latencies are given in the interface specification,
sections 5 and 6.

3 Clocks, modes and resets
==========================

3.1 Clocks
----------

The two clocks below are asynchronous to each other, and every crossing
between them is inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty
   * - ``clk_core``
     - 1 GHz (1.000 ns) or 900 MHz (1.111 ns), by grade
     - 100 MHz
     - Setup 33 ps, hold 8 ps
   * - ``clk_reg``
     - 100 MHz
     - 100 MHz
     - Setup 300 ps, hold 8 ps

Both clocks enter at the north edge centre. ``clk_core`` must run whenever
the counters are read. At other times it may stop, except that it must
have run for at least five cycles when a register reset begins, so that a
configuration transfer in flight is taken before the reset changes its
bus (specification, section 8.1). The block's clock
insertion delay to its registers is part of the chip's clock balance,
because the port budgets of section 4 are measured from the clock's mean
arrival at those registers. The ``clk_core`` insertion delay, the clock's
mean arrival at the registers, is given below (runs/18). It is the same at
both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion delay at the registers
     - 261.9 ps
     - 186.2 ps
     - 150.5 ps

The sign-off run measured 25.3 ps of clock skew and 7.3 ps of skew at the
port registers. Release 1.5's insertion delay was 270.0 ps at SS, and the
chip's clock balance must follow the new figures.

3.2 Modes
---------

The block has two modes, set by the pins below.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Mode
     - ``scan_en``, ``test_mode``
     - Use
   * - ``func``
     - Both held low
     - Normal operation. The scan ports carry no function, and each
       ``scan_out`` is 0.
   * - ``shift``
     - Both held high
     - Scan shift with both clocks at 100 MHz. The reset synchronizers are
       bypassed, and the reset pins act on the flops directly.

3.3 Resets
----------

Each domain has an active-low reset pin. Either may be asserted alone, in
any cycle, and the two may be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Requirement
   * - ``core_rst_n``
     - Driven from a ``clk_core`` register, so that it changes at most
       150 ps after the clock's mean arrival (input delay 0 to 150 ps).
       Held low for at least four ``clk_core`` cycles with the clock
       running.
   * - ``reg_rst_n``
     - Driven from a ``clk_reg`` register, with the register port's budget
       (input delay 0 to 5.0 ns). Held low for at least four ``clk_reg``
       cycles with the clock running.

``core_rst_n`` forces ``west_ready`` and ``east_valid`` low in the cycle in
which it falls, without waiting for an edge. Those paths are timed against
the ports' own output budgets, so its register must sit near the block. A
reset pin that changes at an arbitrary time could change these outputs
inside a neighbour's setup window. Each reset is released through a
two-flop synchronizer inside the block. What each port does during and
after each reset is given in the interface specification, section 9.

4 Port budgets
==============

The port budgets are below. They are the specification's limits, and they
are measured from the clock's mean arrival at the block's registers. They
are the same at both speed grades, so at 1 GHz the block keeps 111 ps less
of each ``clk_core`` port path than at 900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - ``west_*``
     - ``clk_core``
     - 500 ps
     - 500 ps
     - ``func``, ``shift``
   * - ``east_*``
     - ``clk_core``
     - 560 ps
     - 560 ps
     - ``func``, ``shift``
   * - ``reg_*``
     - ``clk_reg``
     - 5.0 ns
     - 5.0 ns
     - ``func``, ``shift``
   * - ``scan_*``, ``test_mode``
     - both, 100 MHz
     - 5.0 ns
     - 5.0 ns
     - ``shift``

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and every
output to drive a load of 10 fF. A stronger driver and a smaller load are
safe. A weaker driver, a larger load or a longer wire must be buffered
close to the pin or taken out of the budget outside. Inside the block,
``east_ready`` ends at the east FIFO's state registers, at the
``east_first`` register and at the enable of the east output register's
clock gate, whose clock pin lies earlier in the tree than the registers'.
These registers and the gate sit beside the east pins. Sign-off of
release 1.6 leaves these paths at least 29.4 ps to spare at 1 GHz at SS
with the grade's derates, and 111 ps more at 900 MHz. Every other functional output comes from a register, and
every other functional input is registered at the edge.

5 Pins, layers and power
========================

5.1 Pins
--------

The pins sit on the edges below, with the long axis west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ``west_valid``, ``west_data[127:0]``, ``west_ready``
   * - East
     - M4
     - ``east_valid``, ``east_data[255:0]``, ``east_first``,
       ``east_ready``
   * - North
     - M5
     - ``clk_core``, ``core_rst_n``, ``clk_reg``, ``reg_rst_n``,
       ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
   * - South
     -
     - None

The pin map gives each pin's direction, layer, position and budget.

5.2 Layers and supply
---------------------

The block's signals use M1 to M7 over its whole area, and M8 and M9 carry
its supply, so chip signals are not routed over it. Its clock trunks lie on
M6 and M7 alone. The supply grid uses the layers below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5
     - Vertical straps, dense over the SRAMs to join their M4 supply bars
   * - M6, M7
     - Via stacks only
   * - M8
     - Horizontal straps, 1.6 um wide at a 10.8 um pitch
   * - M9
     - Vertical straps, 1.6 um wide at a 10.8 um pitch, which are the
       ``VDD`` and ``VSS`` pins

The chip's grid connects to the M9 straps from above. The static IR drop
limit of 3% per rail (18.9 mV at 0.63 V) is the block's own, measured from
its M9 pins at the slow corner in ``func``. The drop of the chip's grid down
to those pins adds to it and must fit the chip's share of the supply
budget. The sign-off runs gave 1.48% (9.3 mV) at 1 GHz and 1.37% (8.6 mV)
at 900 MHz (runs/18), an estimate because it rests on the SRAMs' assumed
power (section 7).

6 Scan
======

Scan is full. Every flop but the two of each reset synchronizer is a
mux-scan flop, and the flops form eight chains. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the ``clk_core``
flops and are balanced, and chain 7 holds the ``clk_reg`` flops. The chains
hold 12,313 flops in all: chains 0 to 2 hold 1,736 flops each, chains 3
to 6 hold 1,735 and chain 7 holds 165 (runs/18). The 160 spare flops are
among them, 8 of them in chain 7, and shift like any other flop. The
clock tree stage orders the flops of each chain by leaf clock net. The
flops have inverting outputs, so a chain inverts its data once for each
flop. ``scan_en`` also drives the test enable of every clock gate, so
every gated flop shifts. The chip's test controller connects eight chains
for each tile, 32 for four tiles.

7 SRAM models
=============

The kit's SRAM macros have abstract LEF views and a typical Liberty view
alone. Sign-off therefore times them with 10% early and late derates in
place of the 5% OCV, with the grade's aging on top at the slow corner, and
takes their power as 1.2 mW for each ``fakeregfile_64x64`` and 3 mW for
each ``fakeram_256x128``. Every figure that rests on them is an estimate.
This covers the power, the IR drop and every timing path that starts or
ends at a macro.

8 Hand-off
==========

``make release`` builds the hand-off views from the routed block into
``build/release/``. The text views and ``MANIFEST.sha256``, which holds
the SHA-256 of every file of the hand-off, are kept in the repository, in
``release/1.6/`` for the current release and in ``release/1.5/`` to
``release/1.0/`` for the earlier ones. The GDS, the netlists and the SPEF
files stay out of the repository, and the manifests identify them.
Release 1.1 differs from release 1.0 in the Liberty models alone.

Release 1.6 is a new layout of release 1.5's block with two faults of
its RTL mended (specification, sections 3.3, 3.7 and 8). The lanes kept
no alpha below 2/256 and truncated the rest, so faint splats from 1/255 to
about 0.0098 were lost. They now drop alpha below 1/255 and blend the
rest rounded to 1/256, which changes the image wherever such splats
overlap. A core reset could change the counter snapshot bus while the
register block took it, and a register reset could change the register
side's held buses away from their toggles. Each now changes only with its
qualifier, and a counter read across a core reset returns 0 or the value
before it, as the interface states. For the chip, the register map, the
ID (0x5241_0208), the cycle behaviour, the outline, the power pins and
the constraints of both grades are those of release 1.5, and the LEF and
the pin map are equal to release 1.5's (and release 1.4's) byte for byte.
The GDS, the netlists, the SPEF, the Liberty models and the clock-route
report are new, and the SDCs differ from release 1.5's only in the
registers that they name as the references of the port budgets. The
spare clusters and the revision ties are release 1.5's, placed again by
the same rules on the new placement (worst cell-to-cluster distance
27.1 um against the limit of 30 um). A chip
that timed release 1.5 replaces its Liberty, SDC and parasitic files and
times again. Its floorplan, routes to the pins and software stay as they
are. ``clk_core`` may stop while the counters are not read, as long as it
has run for five cycles when a register reset begins (section 3.1).

Release 1.5 is the tape-out base, a new layout of release 1.4's block
that carries spare cells and a metal-programmable revision field
(specification, section 16), so that a later change of function can be
made in the metal and via layers alone. For the chip, the function, the
register map, the ID (0x5241_0208), the cycle behaviour, the outline, the
power pins and the constraints of both grades are those of release 1.4,
and the LEF and the pin map are equal to release 1.4's byte for byte. The
GDS, the netlists, the SPEF, the Liberty models and the clock-route
report are new, and the SDCs differ from release 1.4's only in the
registers that they name as the references of the port budgets. The
netlists hold 2,220 spare cells in 80 clusters, named
``spare_<cluster>_<kind>_<index>``, whose inputs are tied and whose
outputs are open. The 160 spare flops among them sit in the scan chains
(section 6). The ID's revision byte comes from 16 tie cells under
``u_reg_block.u_revision``. A chip that timed release 1.4 replaces its
Liberty, SDC and parasitic files and times again. Its floorplan, routes
to the pins and software stay as they are, and the views keep release
1.4's file names.

Release 1.4 is a new layout with release 1.3's function, for two speed
grades of ``clk_core``. For the chip, the outline, the LEF, the pin map,
the power pins, the interface, the register map, the cycle behaviour and
the port budgets are those of release 1.3; the LEF and the pin map are
equal byte for byte, so either grade takes the tile without a floorplan
or software change. The GDS, the netlists, the SPEF, the Liberty models
and the clock-route report are new. Each grade has its own timing views,
which differ in the ``clk_core`` period and in the crossing bounds of one
period:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Grade
     - Liberty (late and early, SS, TT, FF)
     - SDCs (SS, TT, FF)
   * - 1 GHz
     - ``rast_tile_1ghz_SS_late.lib`` (library
       ``rast_tile_1ghz_SS_late``) and so on
     - ``rast_tile_func_1ghz_SS.sdc``, ``rast_tile_shift_1ghz_SS.sdc`` and
       so on
   * - 900 MHz
     - ``rast_tile_SS_late.lib`` (library ``rast_tile_SS_late``) and so on
     - ``rast_tile_func_SS.sdc``, ``rast_tile_shift_SS.sdc`` and so on

Scan shift runs at 100 MHz at both grades, with the crossing bounds of the
grade. Both grades share the SPEF and the netlists. A chip at 1 GHz reads the first row; one at 900 MHz the second.
Every library has the cell ``rast_tile``. The setup arcs of ``core_rst_n``
and ``scan_in[*]`` carry the bound of their grade (1,000 or 1,111 ps).
A chip that timed release 1.3 replaces its Liberty, SDC and parasitic
files and times again; its floorplan and routes to the pins stay as they
are.

Release 1.2 is a new layout of the same block: the RTL gates wide data
registers and stores some registers inverted (specification, sections 7
and 9), and the layout has fewer cells and less power (runs/14). For the
chip, the outline, the LEF, the pin map, the power pins, the interface
and the cycle behaviour are those of release 1.1, and so is every delay,
limit and exception of the SDCs. The GDS, the netlists, the SPEF, the
Liberty models and the clock-route report are new, and each SDC names a
register of the new layout as the reference of its port budgets and one
copy fewer of the core reset synchronizer's output register. A chip that
timed release 1.1 replaces its Liberty, SDC and parasitic files and
times again; its floorplan and routes to the pins stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout of the block, merged with the kit's standard-cell layouts.
       The SRAMs are empty placeholder cells under their macro names, and
       the SoC supplies their GDS.
   * - LEF
     - Abstract with the outline, the signal pins, the M9 supply straps as
       pins, and obstructions over the whole block on M1 to M9
   * - Liberty
     - Timing models of the ports in ``func`` with the grade's derates: a
       late and an early library for each of the SS, TT and FF corners,
       ``rast_tile_SS_late.lib`` (library ``rast_tile_SS_late``),
       ``rast_tile_SS_early.lib`` (``rast_tile_SS_early``) and so on, each
       with the cell ``rast_tile`` (section 8.1). Release 1.0 had one
       library a corner, ``rast_tile_SS.lib`` and so on.
   * - Netlist
     - Verilog netlist of the routed block with the scan chains stitched,
       once with the physical-only cells (fill, tap, decap) and once
       without them
   * - SPEF
     - Parasitics of the routed block, one file for each corner. The kit
       has one set of extraction rules, so the three files are equal.
   * - SDC
     - Constraints of ``func`` and ``shift``, one file for each mode and
       corner, with the grade's derates and transition limits written in.
       The derates and the reference registers of the port budgets differ
       by corner.
   * - Pin map
     - Direction, edge, layer, position, clock domain and budget of each
       pin
   * - ``constraints/grade.tcl``
     - The grade's derates, transition limits and clock trunk layers, as
       the block's constraints source it
   * - Clock-route report
     - Trunk and leaf wire length per layer for each clock, with the
       verdict that every trunk wire lies on M6 and M7

The grade's late cell derates are below. Every corner derates cells and
nets early by 0.95 (the SRAMs by 0.90) and nets late by 1.05.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Corner
     - Standard cells, late
     - SRAMs, late
   * - SS (setup)
     - 1.113 (1.05 x 1.06) on data and clock paths
     - 1.166 (1.10 x 1.06)
   * - FF (hold)
     - 1.05 on data paths, 1.0815 (1.05 x 1.03) on clock paths
     - 1.10

The maximum transition is 90 ps on data nets and 60 ps on clock nets at
the slow corner.

The clock-route report of the sign-off layout gives the trunk wire below
(runs/18).

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 21 21

   * - Clock
     - Trunk nets
     - M2 to M5 (um)
     - M6 (um)
     - M7 (um)
   * - ``clk_core``
     - 260
     - 109.1
     - 4,902.7
     - 5,150.2
   * - ``clk_reg``
     - 2
     - 1.4
     - 43.5
     - 19.9

The trunk wire on M2 to M5 consists of short pieces within 3 um of the
nets' own pins, which the report counts as the vias down to them. Its
verdict is that every trunk wire lies on M6 and M7. The twelve nets of
``clk_core`` that feed tree buffers and clock gates alone are routed on M6
and M7 as well, and the report counts them as leaves, since they reach
clock gates (671 um).

Release 1.3 adds the counter ``REALIGN_DISCARDED`` at 0x28 and takes the
ID's revision to 0x02 (interface, sections 3.3 and 6; specification,
section 14). It is a functional ECO on release 1.2's routed layout: 430
cells were added and 182 removed in free sites, no cell of release 1.2
moved, and 976 nets were routed again (runs/15). For the chip, the
outline, the LEF, the pin map, the power pins, the port budgets and every
delay, limit and exception of the SDCs are those of release 1.2; the LEF
and the pin map are equal byte for byte. The GDS, the netlists, the SPEF,
the Liberty models and the clock-route report are new, and the SDCs name
other registers as the references of their port budgets. Software sees
the new register and the ID; a read of 0x28 now takes a counter read's
time. A chip that timed release 1.2 replaces its Liberty, SDC and
parasitic files and times again; its floorplan and routes to the pins
stay as they are.

The ECO's new gates read the core reset at the root of its tree, so the
path from ``core_rst_n`` is longer: its room under the 1,111 ps bound at
SS falls from 727.1 to 673.2 ps against ``clk_core`` and from 923.0 to
810.6 ps against ``clk_reg`` (TT 827.7 and 908.5 ps, FF 891.6 and
957.3 ps; runs/15, flat timing). A chip that bounds its own path to
``core_rst_n``, as section 8.1 describes, takes these figures. The other
arcs that move by more than 1 ps against release 1.2's models are the
hold arcs of ``west_data[127]`` (+10.5 ps at SS, +5.6 ps at FF), which now
also reaches the new discard register, the arcs of ``scan_in[3]``,
``[4]`` and ``[6]`` (up to 7.9 ps at SS), whose chains take new flops
near their start, the hold of ``west_valid`` (-1.8 ps at SS) and the
clock tree arc of ``clk_core`` (+1.5 ps at SS).

8.1 Reading the views
---------------------

Each SDC holds plain SDC commands alone, with every port budget resolved
against the register that carries the clock's mean arrival at that
corner, so a timer reads it as it stands. Read with the hand-off netlist,
the SPEF and the kit's Liberty, the twelve files reproduce the sign-off
runs' worst setup and hold slack of each mode, corner and grade within
1 ps (``make check-handoff-sdc``, runs/18). The derates act only in a timer's
on-chip-variation analysis, which OpenSTA uses by default.

The kit's clock gate cells (``ICG*``) carry a condition on their falling
clock arc. With ``scan_en`` held high in ``shift``, OpenSTA then passes no
rising edge through a gate and leaves the registers behind it untimed.
Every timing session of the release reads a run-time copy of the kit's
sequential Liberty with that one condition removed, as sign-off does
(``scripts/kit_liberty.py``). A chip that times the tile in OpenSTA or
OpenROAD must read the kit's Liberty the same way.

The Liberty models are two libraries a corner, written from the routed
layout and the ``func`` constraints of that corner in a timing session of
their own, with only that corner's Liberty and parasitics loaded:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Library
     - Use
   * - ``rast_tile_SS_late.lib``, ``_TT_late``, ``_FF_late``
     - ``rast_tile_SS_late`` and so on
     - Late (max) paths: each clock-to-output and pin-to-pin arc from the
       latest path, with the clock's late latency
   * - ``rast_tile_SS_early.lib``, ``_TT_early``, ``_FF_early``
     - ``rast_tile_SS_early`` and so on
     - Early (min) paths: each clock-to-output and pin-to-pin arc from the
       earliest path, with the clock's early latency

Both libraries of a corner hold one cell, ``rast_tile``, with the same
pins, the same setup and hold arcs and the same clock tree arcs; they
differ only in the delay tables of the outputs. A timer reads the pair of
the corner it analyses, the late library as its max library and the early
library as its min library, in OpenSTA:

.. code-block:: tcl

   read_liberty -max rast_tile_FF_late.lib
   read_liberty -min rast_tile_FF_early.lib

The arcs carry the grade's derates of that corner, so the tile's instances
take a cell derate of 1.0 at the chip (section 8.2). The arcs start at the
tile's clock pins: the models were written with each input's driving cell
replaced by the transition it gives, so no driver of the clock port is
counted into them, and the chip's clock tree up to the pin supplies the
latency. Each setup arc is the clock period less the setup uncertainty
less the worst slack of the paths from that input to the registers of its
clock inside the tile, and each hold arc the negated worst hold slack less
the hold uncertainty, both rounded up to 0.00001 ps, so that a chip that
adds the block's clock uncertainties reproduces the block's slack.

``make compare-model`` times every port twice at each corner, flat with
the hand-off netlist, SPEF and SDC, and through the two libraries in a
top that holds the tile as one instance, with the same constraints, and
compares the worst slack of each port and clock, for the libraries of
each grade. Model less flat slack, in ps, positive where the models are
optimistic, is below (runs/18). It is the same at both grades to 0.01 ps.

.. code-block:: text

       arc                               ports   min, ps   max, ps  largest at
   SS  input setup                         165     -0.50     -0.10  reg_wdata[10]
   SS  input hold                          174     -2.62      0.60  scan_in[1]
   SS  clock to output, late               292      0.66      2.64  reg_rdata[5]
   SS  clock to output, early              292     -0.29      1.14  west_ready
   TT  input setup                         165     -0.29      0.03  reg_wdata[15]
   TT  input hold                          174     -2.77      0.32  scan_in[2]
   TT  clock to output, late               292      0.32      1.14  reg_rdata[5]
   TT  clock to output, early              292     -0.28      0.72  west_ready
   FF  input setup                         165     -0.13      0.04  reg_req
   FF  input hold                          174     -2.71      0.21  scan_in[2]
   FF  clock to output, late               292      0.43      0.91  reg_rdata[5]
   FF  clock to output, early              292     -0.25      0.46  west_ready
   SS  input setup, max_delay ports         10     -2.29     -0.17  scan_in[5]
   TT  input setup, max_delay ports         10     -2.31     -0.19  scan_in[5]
   FF  input setup, max_delay ports         10     -2.09     -0.19  scan_in[5]

Release 1.0's single-arc models gave the early clock to output up to
+101.27 ps at SS and +44.10 ps at FF (``east_first``), and the bounded
ports from -503.61 to +228.60 ps at SS (runs/11). Release 1.1's models
stayed within 2.74 ps (runs/12).

Every port without a bound lies within 3 ps of flat timing either way.
The largest optimistic differences are the late clock to output of
``reg_rdata[5]`` (+2.64 ps at SS) and the early one of ``west_ready``
(+1.14 ps at SS). A Liberty pin carries the routed net behind it as one
lumped load, which alone left a bounded port's setup arc up to 0.07 ps
optimistic, so each of those arcs takes a guard of 0.25 ps, and none is
optimistic. The hold arcs of the bounded ports take a guard of 2.65 ps,
set on release 1.5's layout, where the scan inputs' scalar hold arcs read
0.0 to 5.3 ps optimistic without it. On this layout they lie from
2.77 ps pessimistic to 0.60 ps optimistic with it.

The ports that the SDC bounds by ``set_max_delay -ignore_clock_latency``,
``core_rst_n`` and ``scan_in[*]``, carry the bound in their setup arcs: a
timer that checks such an arc against the clock's period finds the slack
that the bound leaves, measured from the clock's edge at the tile's clock
pin. The bound is one ``clk_core`` period of the grade. The room that
each bound leaves the chip's own path to the port, flat and through the
models, at SS / TT / FF (runs/18):

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 30 30

   * - Port
     - Clock
     - Grade
     - Flat, SS / TT / FF (ps)
     - Models, SS / TT / FF (ps)
   * - ``core_rst_n``
     - ``clk_core``
     - 1 GHz
     - 544.08 / 675.31 / 731.47
     - 543.77 / 675.12 / 731.28
   * - ``core_rst_n``
     - ``clk_core``
     - 900 MHz
     - 655.08 / 786.31 / 842.47
     - 654.77 / 786.12 / 842.28
   * - ``core_rst_n``
     - ``clk_reg``
     - 1 GHz
     - 743.53 / 821.04 / 855.76
     - 743.36 / 820.85 / 855.55
   * - ``core_rst_n``
     - ``clk_reg``
     - 900 MHz
     - 854.53 / 932.04 / 966.76
     - 854.36 / 931.85 / 966.55
   * - ``scan_in[0]`` to ``[6]``, the least
     - ``clk_core``
     - 1 GHz
     - 812.38 / 875.62 / 908.32
     - 811.69 / 874.84 / 907.62
   * - ``scan_in[0]`` to ``[6]``, the least
     - ``clk_core``
     - 900 MHz
     - 923.38 / 986.62 / 1,019.32
     - 922.69 / 985.84 / 1,018.62
   * - ``scan_in[7]``
     - ``clk_reg``
     - 1 GHz
     - 919.80 / 944.89 / 958.65
     - 919.59 / 944.66 / 958.42
   * - ``scan_in[7]``
     - ``clk_reg``
     - 900 MHz
     - 1,030.80 / 1,055.89 / 1,069.65
     - 1,030.59 / 1,055.66 / 1,069.42

The models' room is the smaller at every port and corner, by 0.17 to
2.30 ps.

Three things remain for the chip to constrain itself:

* The bound is measured from the clock's arrival at the tile's clock pin,
  where the SDC's ``-ignore_clock_latency`` ignores the clock latency at
  both ends. The arc holds the bound, or a tighter one, while the register
  that launches ``core_rst_n`` or ``scan_in`` is clocked no earlier than
  the tile's clock pin. Where it is clocked earlier, the chip must bound
  the path to the port itself.
* The ``clk_reg`` arcs of ``core_rst_n`` and ``scan_in[7]`` carry the
  bound of the grade against ``clk_reg``'s 10 ns period. A chip that takes
  ``clk_core`` and ``clk_reg`` as asynchronous does not time these arcs,
  and must bound its own path from the ``clk_core`` register that drives
  ``core_rst_n`` with ``set_max_delay -ignore_clock_latency`` of the room
  above (at SS 743.4 ps at 1 GHz and 854.4 ps at 900 MHz). The port's
  input delay of at most 150 ps (section 3.3) already meets it.
* The arcs carry the derates, so the tile's instances take a cell derate
  of 1.0 (section 8.2), and the chip's clock uncertainties are added to
  them as the block's are.

The comparison drives the clock ports with the transitions that their
assumed drivers give rather than with the driving cells, so that both
sides see the clock at the tile's clock pin at the edge.

8.2 The grade script
--------------------

``constraints/grade.tcl`` applies the grade. It picks its derates by the
corner role in ``SIGNOFF_ROLE`` or ``CORNER_ROLE`` (slow, typical or fast),
and with neither set it applies both the slow and the fast role, the
larger derate winning. Its derates include the 5% OCV, so they replace a
chip's own OCV derates rather than add to them. It sets a maximum
transition of 90 ps on the design and on each clock's data path and 60 ps
on each clock's clock path, and names M6 and M7 as the clock trunk layers
for the layout flow. At the chip it is sourced once a timing session,
after the clocks are created and the Liberty is read, with the session's
role set first. Tiles timed through their Liberty models already carry the
derates in their arcs, so their instances take a cell derate of 1.0. The
90 ps and 60 ps limits and the trunk layers apply to the chip's own nets
in the same way.

9 Results
=========

The sign-off figures of release 1.6 at both grades are below (runs/18).
Slack is in ps at SS, TT and FF, and hold is the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func``, 1 GHz
     - +29.4
     - +140.2
     - +159.2
   * - Setup slack, ``func``, 900 MHz
     - +140.4
     - +251.2
     - +270.2
   * - Setup slack, ``shift``, 1 GHz bounds
     - +287.4
     - +455.8
     - +530.1
   * - Setup slack, ``shift``, 900 MHz bounds
     - +398.4
     - +566.8
     - +641.1
   * - Hold slack
     - +21.1
     - +11.7
     - +6.0

The block's own timing check of the grade on the extracted layout gave
+26.1 ps of setup slack at 1 GHz and +137.1 ps at 900 MHz at SS, and
+6.3 ps of hold slack at FF, with a worst clock transition of 51.7 ps and
a worst data transition of 84.8 ps at SS. The power on the bench's
sustained workload is 94.7 mW at 1 GHz and 87.3 mW at 900 MHz, of which
63.7 and 59.1 mW are in the SRAMs, an estimate (section 7). Release 1.5
drew 94.0 and 86.7 mW. The throughput is 0.9998 of the rule at 1 GHz
and 0.9999 at 900 MHz, and a tile's last beat leaves 84 cycles after its
last record is accepted at both grades, against a limit of 96.

10 Bringing the tile up
=======================

The tile is brought up as follows:

1. Run both clocks, with ``test_mode`` and ``scan_en`` low.
2. Hold ``core_rst_n`` and ``reg_rst_n`` low for at least four cycles of
   their clocks, then release them in either order.
3. Write BACKGROUND (0x04) and SAT_THRESHOLD (0x08) if the reset values
   (black, and 8/2048) are not wanted, waiting for ``reg_ack`` after each.
4. Wait until ``west_ready`` is high and four ``clk_reg`` periods have
   passed since the last write's acknowledge. A tile sent earlier may use
   the reset values.
5. Send tiles, the first with ``tile_start`` set. Reading ID (0x00) gives
   ``LANES`` in its low byte.

The register block sends its values to the core after every reset, so
``west_ready`` rises even when no configuration is written. The bound on
that delay after a core reset is given in the interface specification,
section 8.3. It is 4 ``clk_reg`` and 11 ``clk_core`` periods: with
``clk_reg`` at 100 MHz, 52.2 ns or 47 ``clk_core`` cycles at 900 MHz, and
51.0 ns or 51 cycles at 1 GHz. A controller that counts cycles must count
those of its grade.

11 Use in the SoC
=================

The SoC carries four tiles. Each tile has its own sort-unit channel at its
west edge and its own channel to the frame compositor at its east edge,
and the four tiles share no state. They can share ``clk_core``,
``clk_reg`` and the reset pins, and each register port needs its own
range in the chip's register decode.

A tile carries no screen position. Tiles leave a block in the order in
which their records arrived, so the compositor places each tile by the
order in which the sort unit sent it to that block. Neither the sort unit
nor the compositor needs to be reset with a tile. A core reset loses every
tile in flight, and the ports do not show how many, so the compositor
cannot place the tiles that follow by their order, and the frame in
progress is redrawn from its first tile. After a core reset of one tile,
the tile discards records until the next one with ``tile_start`` set, and
the compositor restarts its beat count on the next beat with
``east_first`` high and drops the short tile. From release 1.3,
``REALIGN_DISCARDED`` (0x28) tells software how many records the tile has
discarded since its last core reset.

12 Open items
=============

The block has the known misses and open items below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Reason
   * - The ``east_ready`` path keeps a hold cell at 1 GHz
     - Its worst path, to ``u_east_if.fill_q[4]``, reads +29.2 ps at SS by
       ``make path-families`` and ends in a hold cell of 31.7 ps that pads
       the short paths into that register (runs/18, section 4). Sign-off
       reads +29.4 ps against the goal of +20 ps. The chip's own
       ``east_ready`` path must keep to its 560 ps budget.
   * - About 5,000 inverters stand behind the flops' QN outputs
     - The kit's scan flop has only a QN output, and the proofs pair
       registers by value. Registers that copy one another alternate in
       polarity in the RTL, and the inverters that remain feed logic
       (design review, R25 and R34).
   * - SRAM figures are estimates
     - The kit's SRAMs have typical-only, abstract views, so their power,
       the IR drop and every path through them rest on assumed figures
       (section 7).
   * - Three mutants of the RTL survive the testbench
     - A stuck framebuffer read enable and a stuck lane clock-gate enable
       change the power alone, and no port shows them. A counter-read state
       bit differs only when ``reg_req`` falls before ``reg_ack``, which the
       interface forbids (runs/18, design review R28, R29 and R39).
   * - 2,098 of the 38,317 compare points between the final netlist and
       the RTL rest on random cycles
     - The equivalence check settled them by 20,000 random cycles, not by
       a proof (runs/18).
   * - The crossing check took the two crossings of kind ``other`` from
       ``core_rst_n`` as listed
     - It did not verify them, and it searched ``func`` alone (runs/18).
   * - Behaviour after a core reset is shown only in part
     - The testbench cannot see which framebuffer half the first tile after
       a core reset uses, and shows it only through the image. In release
       1.2 software cannot tell how many records a core reset discarded,
       because they count only in RECORDS_ACCEPTED; release 1.3 counts
       them in REALIGN_DISCARDED, whose 32-bit wrap the bench does not
       reach.
   * - The models' scan-input hold arcs take a guard of 2.65 ps
     - The guard was set on release 1.5's layout, where the arcs without it
       read 0.0 to 5.3 ps optimistic. On this layout they lie from 2.77 ps
       pessimistic to 0.60 ps optimistic with it, inside the 3 ps of the
       model comparison, at both grades (section 8.1, runs/18).
   * - Release 1.3 read the core reset at the root of its tree
     - Its ECO's new gates loaded the output of the reset's test-mode
       multiplexer, which took about 110 ps off the room of ``core_rst_n``
       and off the setup slack of ``shift`` (runs/15). Releases 1.4 to
       1.6 are new layouts of the merged RTL and do not carry this. The
       ECO stage's step to a nearer copy of a net still follows buffers
       only.
   * - The bounds on ``core_rst_n`` and ``scan_in`` hold from the tile's
       clock pin
     - They are carried for a launching register clocked no earlier than
       the tile's clock pin, and a chip that takes the two clocks as
       asynchronous must bound its path to ``core_rst_n`` itself
       (section 8.1).
   * - The grade timing check extracts with the flow's own extractor
     - Only its derates, limits and pin selection are independent of the
       flow.
   * - No own script repeats the skew and insertion delay at the port
       registers or the utilization
     - The sign-off command's clocks and placement checks judge them.
   * - Many faint splats over one pixel drift from real arithmetic
     - The lanes keep every alpha from 1/255 on, but ``T`` and the
       colour term are truncated at each update (specification, section
       3.7). 200 splats at alpha 0.0078 over one pixel give ``A`` = 208
       and a white colour of 190 over black, where real arithmetic gives
       202 (runs/18, section 2.1).
   * - No metal-only change has yet been made on the base
     - The use of the spares, the scan shift of a changed layout and
       sign-off's ``[frozen]`` comparison with ``keep = ["base_layers",
       "pins", "outline"]`` against this base are not yet shown
       (specification, section 16.7).
