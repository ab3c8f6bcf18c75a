=============================================
Penobscot-RAST rasterizer tile: design review
=============================================

1 Review of the plan
====================

Before design work, the plan was reviewed by engineers who had no part in
it and were given only the requirements, the plan and the limits. They
worked concrete cases through it and reported only faults they could
show, each with its failing case. The plan was then fixed. The findings
are below. The last column names the bench run that is to cover each one
(``tb/rast_tile_tb.sv``, selected by ``+test=NAME``) or the run whose
record in runs/ answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Tile N's last record saturates subtile 15 while tile N+1 already
       issues into the other half. The late flags mask subtile 15 for all
       of tile N+1, or tile N's all-saturated bit discards tile N+1's list.
       A background change at tile N+1's start splits tile N's drain
       between two backgrounds.
     - High
     - Every piece of per-tile state is kept per framebuffer half and
       carries the half bit (specification, section 4.1).
     - ``saturation``, ``long_lists``
   * - R2
     - The list buffer went to the reader only at ``tile_end`` or when
       full. Alternating tiles of 200 records and 1 record ran at between
       0.78 and 0.88 of the rule, and a tile whose first record arrived 200
       cycles before its last took 116 cycles of latency.
     - High
     - The SRAMs swap as soon as the reader's is empty, whatever the
       writer's fill, and "nothing ahead" is defined (sections 1.2, 6.1).
     - ``long_lists``, ``workload``, ``latency``
   * - R3
     - A 12-bit centre could not carry a Gaussian centred beyond 128
       pixels. Sigma 53 pixels centred at x = -140 still gives alpha 0.031
       at column 0, but -140 clamps to -128 (alpha 77% too high) or wraps
       to +116.
     - High
     - 15-bit centres, from -1024 to +1023.9375 pixels (section 2.2).
     - ``long_lists``
   * - R4
     - ``core_rst_n`` falls between edges and the synchronous reset acts
       only at the next edge, at which the sort unit sees ``west_ready``
       high and counts a record that the skid buffer then drops.
       ``east_valid`` and ``reg_ack`` behave alike.
     - High
     - The three outputs are ANDed with the asynchronously asserted reset,
       and that path is bounded (section 7).
     - ``core_reset``, ``reg_reset``
   * - R5
     - After two writes the toggle is back at 0, so a register reset alone
       leaves the core on the written values while reads return the reset
       values. After a core reset alone, the first tile can drain with the
       reset background before the copy arrives.
     - High
     - The register block sends its values after its own reset, and
       ``west_ready`` stays low after a core reset until a copy has
       arrived (section 8.1).
     - ``core_reset``, ``core_reset_write``, ``reg_reset``
   * - R6
     - The update stage's budget assumed a register launch, but the SRAM
       read data fed its mux. A clock to output of 218 ps, 254 ps with
       derates, leaves about 700 ps for the mux, the 12x8 product and the
       colour multiply-adds, not 870 ps.
     - High
     - The read data is registered before the update stage, and
       forwarding covers every pending write (section 5).
     - Placed timing at the slow corner with the aging derate, worst
       update-stage path (runs/02)
   * - R7
     - A blend read reaches the port a fixed number of cycles after issue,
       so a drain read in the cycle of the hold collides with an earlier
       group's read. Moved later with room checked at the hold, the drain
       sends 5 beats in 12 cycles, and latency grows to about 136 cycles.
     - Medium
     - The drain reads in the hole nine cycles after the held issue slot,
       with room checked for that cycle (sections 4.5, 5).
     - ``backpressure``, ``workload``
   * - R8
     - A registered ``east_ready`` tells the block of a transfer only after
       the edge, so it shows beat 0 twice or halves the rate. The drain
       then takes 64 cycles and latency reaches 116.
     - Medium
     - ``east_ready`` drives the output register's load enable and the
       FIFO pop directly (interface, section 2).
     - ``backpressure``
   * - R9
     - Strict drain priority left a bubble in every pair of short tiles.
       One-record tiles of one subtile ran at 38 cycles a tile against the
       rule's 34 (0.89), and empty tiles at 0.88.
     - Medium
     - Issue waits for a drain only while it waits for the draining half
       or has nothing to issue, and tiles drain in order (section 4.5).
     - ``long_lists``, ``workload``
   * - R10
     - A small Gaussian on a fresh group is dropped in lane 0 and written
       in lanes 1 to 7. The group's flag clears, and lane 0's word still
       holds a tile from two tiles back.
     - Medium
     - Every lane writes its word back for every issued group
       (section 4.4).
     - ``saturation``
   * - R11
     - From a random start a clock gate's enable is 0 at the first reset
       edge, so a list buffer pointer or a lane's valid bits keep random
       values and an unsent tile leaves east.
     - Medium
     - The synchronized reset is ORed into the enable of every clock
       gate in front of registers with a reset (section 7). The data
       register gates of R33 have no reset behind them.
     - Gate-level simulation from random starts in sign-off,
       ``core_reset``
   * - R12
     - The 1,412 SRAM inputs need about 30 ps more hold each at the fast
       corner, about three buffers each. That is 4,200 cells against 3,000
       planned for all buffers.
     - Medium
     - 5,500 buffers planned, halos sized for them, and early SRAM
       clocking left open (section 10.4).
     - Hold-buffer count after repair (runs/04)
   * - R13
     - The throughput goal allowed 5% loss. A sequencer losing one cycle
       between 32-cycle records passes at 0.971.
     - Medium
     - The specification's limit is a ratio of at least 0.98 over at least
       20,000 rule cycles (section 6.2).
     - ``workload``
   * - R14
     - ``cells = 100000`` in the limits was read as a planned size of
       100,000 cells.
     - Not adopted
     - None. The value is a ceiling at twice the 50,000 estimate, because
       synthesis settings alone move the count by about half. ``LANES``
       sets the planned size at the first synthesis.
     - First synthesis's cell count (runs/01)

Section numbers in the table refer to the specification unless they say
otherwise.

2 Changes made to the plan after its review
===========================================

The design changed the plan in the places below. Each change was reasoned
through from the failing case shown, and none has had a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 44 8 26

   * - Change
     - Failing case that motivated it
     - Severity
     - Test or run
   * - Six beats of east storage in place of a two-entry skid buffer
     - A drain read's credit returns six cycles after the read (SRAM read,
       read data, conversion, push, transfer east, then the registered
       count). With two beats of storage and a registered room signal, the
       drain sends two beats in six cycles. A tile then drains in about 96
       cycles, and the latency case reaches about 148 cycles against 96.
     - High
     - ``latency``, ``workload``, ``backpressure``
   * - A drain credit counter in place of a room check on the east FIFO
     - A room signal that counts only the beats in the FIFO misses the
       reads of the last four cycles, which are still in the conversion
       pipeline. When ``east_ready`` falls with the FIFO nearly full, those
       beats overflow it and are lost.
     - High
     - ``backpressure``
   * - A configuration want level, with the core comparing the toggle with
       its acknowledge level, in place of a toggle flipped after reset
     - A core reset alone clears the core's record of the last toggle.
       Edge detection then sees a false edge when the toggle is 1 and no
       edge when it is 0. In the second case the core never receives a
       configuration and ``west_ready`` stays low, since the register
       block, which was not reset, has no reason to flip its toggle.
     - High
     - ``core_reset``, ``reg_reset``
   * - Synchronizers without reset
     - A synchronizer reset with its own domain shows, for two cycles
       after that reset, a level that the other side is not driving. With
       levels compared on both sides this only starts a redundant transfer
       or delays one. The reset would also put a gate in front of the first
       stage, where the crossing check reports it and where it lengthens
       the bounded path.
     - Low
     - ``core_reset``, ``reg_reset``, the crossing check in sign-off
   * - The core's acknowledge follows the toggle during a core reset, in
       place of a reset to 0
     - With the acknowledge reset to 0 and the toggle at 1, the core took
       the bus left from before the reset as soon as the reset ended. A
       register written during the core reset did not reach the first
       tile (bench run ``core_reset_write`` failed, runs/03).
     - High
     - ``core_reset_write``

3 Second reading of the plan
============================

A second reading of the plan against the requirements raised the cases
below, each without a run behind it. Each was then given a directed test,
an assertion or a timing check and run on the design. The table gives the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Outcome
     - Change
     - Test or run
   * - R15
     - A core reset alone in mid-tile. The sort unit goes on with the rest
       of the tile, which the core then blends as a tile of its own. The
       compositor goes on counting beats, so the next tile's beats
       complete the cut tile and every later tile is displaced.
     - Held, fixed
     - Record bit 127 is ``tile_start``, and after a core reset the core
       discards records until one carries it. The new output
       ``east_first`` marks the first beat of every tile (specification,
       section 7).
     - ``core_reset``
   * - R16
     - A tile that claims a half while the previous tile in that half is
       still draining converts that tile's last beats with its own
       background, and a fresh-flag reset at the end of the drain wipes
       the new tile's first Gaussians.
     - Did not hold
     - None. A half is claimed only three edges after its last drain
       read, the background travels with each drain read, and the flags
       are reset in between (sections 4.1, 4.5).
     - ``backpressure``
   * - R17
     - The binary16 rounding of a thin splat's conic makes ``E`` negative
       near its axis, where the true exponent is small and positive. The
       design dropped such pixels, which leaves holes along the splat.
     - Held, fixed
     - A negative ``E`` is taken as 0 in the lane and the reference model
       (section 3.8).
     - ``arithmetic``
   * - R18
     - A reset pin that falls at an arbitrary time changes ``west_ready``,
       ``east_valid`` or ``reg_ack`` inside the running neighbour's setup
       window. The bound of one period on the path said nothing about
       when it arrives relative to the neighbour's edge.
     - Held, fixed
     - Each reset pin is driven from a register on its own clock.
       ``west_ready`` and ``east_valid`` are ANDed with ``core_rst_n``
       itself, and that path is timed against their output budgets.
       ``reg_ack`` became a plain register, because the register port's
       5 ns budgets each way leave no room for a path through the block
       (section 7, integration notes, section 2).
     - Sign-off timing in both modes, the bench's check in the time step
       of each core reset (``core_reset``), and an acknowledge at the
       edge before a register reset (``reg_reset``)
   * - R19
     - Nothing showed that the extracted layout meets the aging derates
       and the 60 ps clock transition, which the sign-off command does not
       judge at the slow corner.
     - Held, fixed
     - An own timing script on the extracted layout, run by
       ``make signoff``, times both corners with the grade's derates and
       holds every clock pin to 60 ps at the slow corner (section 12). On
       the previous layout it found two clock pins at 64 ps, and the ECO
       stage now upsizes the drivers of such nets.
     - ``make grade-timing``

4 Closure of the layout and the tests
=====================================

The layout and the tests were then read for what a receiving team would
reject: cells that the flow adds without a stated cause, mutants that the
bench leaves alive, and figures that no goal judges. Each finding below
comes with its failing case and the run that shows the change
(runs/09).

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Outcome
     - Change
     - Test or run
   * - R20
     - Placement's setup repair sized every cell together. For 170
       failing endpoints at 74 ps it added 14,500 buffers and upsized
       17,700 cells on paths that met, and the faster early paths then
       took 2,600 hold cells between registers.
     - Held, fixed
     - The repair changes only the cells of failing paths, and SLVT takes
       the rest. Hold cells between registers fell to 295, the layout by
       12,800 cells, and setup at global routing rose from +45.6 to
       +60.9 ps at SS.
     - runs/09
   * - R21
     - Each SRAM was clocked with the registers around it, so its inputs'
       50 ps hold time took 2,480 hold cells, while the paths into and out
       of the SRAMs keep over 400 ps of setup slack.
     - Held, fixed
     - Each SRAM hangs one tree level above its nearest leaf buffer, about
       25 ps earlier at FF. The SRAM inputs took 1,055 hold cells.
     - runs/09
   * - R22
     - The scan chains were stitched by place before the clock tree
       existed. A third of their links joined flops on different leaf
       nets, whose skew took 1,236 hold cells in shift.
     - Held, fixed
     - The tree stage reorders each chain so that the flops of one leaf
       net follow each other (763 links between leaf nets remain). Scan
       links took 283 hold cells, and the scan shift check passes on the
       reordered chains.
     - runs/09, ``make scan-shift``
   * - R23
     - The asserting reset was timed through the synchronizers'
       asynchronous clears into all the logic behind them. Its hold cells
       on the pin's branch lengthened the worst setup path of the tree
       stage, from ``core_rst_n`` to the lanes' clock gate enables, to
       +23.5 ps.
     - Held, fixed
     - The clear-to-output arcs are left untimed, as the timer does by
       default. The four-cycle minimum reset pulse (specification,
       section 7) resets again every register that takes the asserting
       edge early, late or metastable. Recovery and removal at the clears
       stay timed. Hold cells from the reset pins fell from 34 to 6.
     - runs/09, sign-off timing
   * - R24
     - The repair of the scan enable's nets kept a 20% slew margin that
       applies to every net, and added 2,600 buffers.
     - Held, fixed
     - The repair keeps no margin, and the ECO stage repairs the nets
       that the extracted wires take over 90 ps.
     - runs/09, ``make grade-timing``
   * - R25
     - Synthesis leaves about 7,300 inverters behind the QN outputs of
       the flops. The kit's scan flop has only QN, each register must
       hold the RTL's value for the proofs that pair registers, and most
       readers are AND-OR cells that have no inverted input in the kit.
     - Open
     - None then. A Q-output scan flop, which the kit lacks, or registers
       that hold the complement, which the register-pairing proofs refuse
       (run 13), would remove them. R34 removes part of them in the RTL.
     - runs/09, runs/13
   * - R26
     - Records that the core drops while it realigns after a core reset
       count only in ``RECORDS_ACCEPTED``. A core that also counted them
       as discarded, or added their subtiles to ``SUBTILES_ISSUED``,
       passed the bench, which read those counters within ranges.
     - Did not hold
     - None in the design. The west cut rounds run with saturation off
       and read every counter exactly (interface, section 3.3).
     - ``core_reset``
   * - R27
     - The clamp of R17 also acts on a conic that is not positive
       definite, where ``E`` is at or below 0 at every pixel. Only random
       records compared with the model covered it.
     - Did not hold
     - None in the design. Conics with a = c = -1 or -infinity and
       \|b\| of at most 0.5 are checked pixel by pixel at alpha 253,
       against the formulas of section 3.8 and against the model.
     - ``arithmetic``
   * - R28
     - A counter read that finds a snapshot outstanding after a core reset
       waits in a state of its own. Nothing checked its latency bound, and
       a mutant that sends the read back to the idle state passed every
       run.
     - Did not hold
     - None. The read is acknowledged at E + 5, within E + 7 (interface,
       section 5.2). The mutant differs only when ``reg_req`` falls before
       ``reg_ack``, which the interface forbids, so it stays a survivor.
     - ``reg_reset``. Since the core answers every request in its reset,
       the state is reached only after a register reset with ``clk_core``
       stopped (runs/18).
   * - R29
     - A stuck framebuffer read enable (lane 6) and a stuck lane clock
       gate enable (lane 2) survive the mutant check. Neither changes an
       output: an extra read loads ``rd_q`` only in a cycle in which no
       stage uses it, and an extra clock edge loads every valid bit with
       the 0 it holds, while each data register is read only under its
       own valid bit.
     - Open
     - The specification now states both rules (section 7). The bench
       cannot see them, because it may not reach inside the design, so
       both stay survivors, changing power alone.
     - ``mutants`` in sign-off
   * - R30
     - The latency goal named ``bench_max_latency_cycles``, which the
       bench does not print. The sign-off command derives it as the
       largest ``latency_cycles`` over the runs, and judged it at 84
       against 96, also with the limits as they were.
     - Did not hold
     - The goal now names ``bench_latency_cycles``, the worst tile of the
       ``latency`` run.
     - ``goals`` in sign-off
   * - R31
     - The outline's aspect goal divided ``width_um`` by ``height_um``,
       figures that no sign-off check measures, so the goal could not be
       judged, and a release run with it failed on that item alone.
     - Held, fixed
     - The goal now divides ``die_width_um`` by ``die_height_um``, the
       die's measured width and height (246.24 and 123.12 um, a ratio of
       2.000 against 1.99 to 2.01).
     - runs/11, ``goals`` in sign-off
   * - R32
     - The Liberty models of release 1.0 carried one clock-to-output arc an
       output, from the latest path. A chip that read them saw hold at the
       receivers of the tile's outputs up to 101.27 ps better at SS and
       44.10 ps better at FF than flat timing of the layout
       (``east_first``), and the setup arcs of ``core_rst_n`` and
       ``scan_in`` did not carry their ``set_max_delay`` bounds (from
       -503.61 to +228.60 ps against flat timing at SS).
     - Held, fixed
     - A late and an early library a corner, each written in a session of
       its own with that corner alone loaded: the early library's output
       arcs come from the earliest paths with the clock's early latency,
       and the setup arcs of the bounded ports carry the bound with a
       guard of 0.25 ps. ``make compare-model`` judges every arc class at
       SS, TT and FF against flat timing and fails on an early library
       that carries the late arcs.
     - runs/12, ``compare-model``; ``early_library_late_arcs`` in
       sign-off's faults

5 Area and power recovery
=========================

Release 1.2 recovers area and power on the outline, pins and constraints
of release 1.1. Each RTL change below answers a cause that run 13 shows
in release 1.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Outcome
     - Change
     - Test or run
   * - R33
     - 3,627 flops load under an enable multiplexer that reads their own
       output, on a clock without a gate or behind a gate that is open
       far more often than they load. The east FIFO's 1,280 entry flops
       load for one beat in 32 cycles or less, and each lane's drain
       stages (82 flops) are busy for 9.6% of the workload, yet are
       clocked with the lane.
     - Held, fixed
     - 36 data register gates behind ``clock_gate`` (specification,
       section 7): the east FIFO entries and output register, the list
       buffer's write data and queue entries, the west hold register and
       each lane's drain, convert and pixel stages. The multiplexers go.
     - Every bench run; ``make equiv``; sign-off ``equiv``, ``rtl``,
       ``gatesim``, ``power``; runs/14
   * - R34
     - Of R25's 7,283 QN inverters, 2,103 sit between flops that copy one
       another. A netlist whose registers may hold the complement fails
       sign-off's register-pairing check (run 13, section 4).
     - Held, fixed in part
     - The lanes' colour, opacity, word and background chains alternate
       in polarity in the RTL, and the stored complements are named
       ``*_n`` (specification, section 9). So do the lanes' captured
       ``u`` and ``d`` and their pixel register, the east output register
       and the list buffer's write data.
     - Every bench run; sign-off ``rtl``, ``equiv``; runs/14

An independent review of R33 and R34 worked cases through the changed RTL
and specification. It ran the changed RTL in lockstep with release 1.1's,
on the bench's runs and on random traffic with core resets in mid-drain,
and found the points below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R35
     - The specification said that no data register gate can be seen at
       the ports. ``east_data`` while ``east_valid`` is low keeps the last
       beat instead of following the lanes, and in lockstep runs it
       differed from release 1.1 in up to 160,000 cycles, every one with
       ``east_valid`` low.
     - Low
     - The specification says so. ``east_data`` has no meaning while
       ``east_valid`` is low (interface, section 4), which is unchanged.
     - Every bench run checks ``east_data`` on each transferred beat
   * - R36
     - The east output register's gate also opens in a core reset while
       beats are queued, so the specification's rule for it was wrong.
       Nothing reads the value loaded then.
     - Low
     - The specification states the case.
     - ``core_reset``
   * - R37
     - R11's fix said that the reset is ORed into every gate's enable,
       which the data register gates do not do.
     - Low
     - R11 now names the gates in front of registers with a reset. No
       register behind a data register gate has a reset.
     - Gate-level simulation from random starts in sign-off
   * - R38
     - The integration notes gave ``east_ready`` about 500 ps after its
       budget. It now also ends at the east output register's gate enable,
       whose clock pin is earlier in the tree than the flops'.
     - Low
     - The integration notes give the figure of the release 1.2 layout.
     - runs/14, sign-off ``slack``
   * - R39
     - Seven mutants of the new enables survive the bench: a gate stuck
       open, or open on a wider condition. In lockstep runs none changed
       a control output, a valid beat or a register read. A gate's test
       enable tied low survives as well, since the bench holds
       ``scan_en`` low.
     - Low
     - None in the design. They change power alone and would stay
       survivors, as R29's do. Sign-off's own draw of 50 mutants reaches
       none of them and leaves the three survivors of R28 and R29 (28 of
       30, 19 of 20); one gate's test enable stuck high is set aside by
       its rule as a change of scan mode alone. The scan shift simulation
       of the netlist flushes every chain with ``scan_en`` high.
     - ``mutants`` in sign-off, ``make scan-shift``

Release 1.3 adds ``REALIGN_DISCARDED`` (specification, section 14) as a
functional ECO. An independent review was given the specification and the
RTL patch only. It ran the frozen bench on the patched RTL, a bench of its
own on the whole tile with both clocks (core resets in mid-tile with the
sender going on, first accesses after each reset, snapshots that meet
discards, reads of 0x28 and its neighbours) and a four-state run of
``west_if``, and found the points below. Scan, crossings and constraints
were only read.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R40
     - The ECO's bench was the frozen one. It failed on the ID
       (``registers``, ``reg_reset``), treated 0x28 as unmapped and never
       read the new counter, so mutants of the new logic could survive.
     - High
     - ``eco/tb.patch`` and ``eco/model.patch``: the bench keeps its own
       count of dropped records and checks 0x28 wherever it checks the
       counters, and a new run covers power-up, a reset during a drop and
       a drop beside a saturated tile. Twelve broken RTL copies each fail
       a run.
     - ``realign``, ``core_reset``, ``reg_reset``, ``registers``; sign-off
       ``bench``, ``coverage`` and ``mutants`` of
       ``signoff/rast_tile_eco.toml``
   * - R41
     - The specification said that cycle behaviour does not change, yet a
       read of 0x28 now takes a counter read's four ``clk_reg`` cycles
       where release 1.2 answered at once. The interface's table of
       accesses still gave the old ID, and two references were wrong.
     - Low
     - Specification, sections 7 and 14.1, and interface, section 7.
     - ``registers`` holds a read of 0x28 to the counter path and 0x2C to
       the unmapped one
   * - R42
     - A read in flight when a core reset starts found a count that was
       already 0, so that case cannot tell 0 from the value before the
       reset.
     - Low
     - The bench's phase-searched read after the release (``registers``)
       reads 0x28 while the count before the reset is nonzero. A counter
       that keeps its value through a core reset fails it.
     - ``registers``, ``core_reset``
   * - R43
     - Two new lines in the RTL patch are not aligned with their
       neighbours.
     - None
     - Left as they are, since the patch is the design that was laid out.
     - None

The 1 GHz speed grade (specification, section 15) was reviewed before its
first layout by a reviewer who read the requirements, the plan of the
grade, the new limits and release 1.3's documents and reports, and
recomputed the budgets at 1 GHz. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R44
     - The 900 MHz configuration still held release 1.2's goals (12,200
       um2, 86.3 mW, 78,350 placed cells), which release 1.3 already
       missed and a layout built for 1 GHz would miss further.
     - High
     - ``signoff/rast_tile.toml`` carries the speed grade's goals at
       900 MHz: cell area at most 13,000 um2, power at most 90.0 mW,
       setup at least +40 ps, hold at least +5 ps. Release 1.2's goals
       and ``make cell-count`` stay in its record and leave
       ``make signoff``.
     - Release 1.4's clean-clone sign-off at both grades (runs/16)
   * - R45
     - The bound on ``west_ready`` after a core reset was stated as 47
       ``clk_core`` cycles. At 1 GHz it is 51 ns, or 51 cycles, which a
       late synchronizer resolution can reach.
     - Low
     - The interface (section 8.3) and the integration notes state the
       bound in ns with the cycles of each grade: 52.2 ns or 47 cycles at
       900 MHz, 51.0 ns or 51 cycles at 1 GHz.
     - ``core_reset``, ``core_reset_write`` and ``reg_reset`` at each
       grade's period: sign-off's ``bench`` of both configurations
   * - R46
     - ``east_ready`` keeps about +18 ps at 1 GHz on release 1.3's
       layout, into the queue's pop, the output register's gate enable
       and the in-flight count, under the +20 ps goal; a registered ready
       would halve the drain's rate.
     - Watch
     - Named as a path family in the budget. The east interface's
       control registers and data gate are placed beside the east pins
       (specification, section 15.6).
     - Path families of the 1 GHz layouts and sign-off's ``slack``
       (runs/16)

Release 1.4 changes one line of RTL: the ``adjacent_slots`` assertion of
``lane.sv`` is disabled while ``rst_n`` is not 1, rather than while it is
0, so that the four-state simulator no longer reports it before the
first reset. A reviewer who had not written the change was given
section 5 of the specification and the patch. The review ran the bench
in Verilator and in the four-state simulator on the change, the planted
aliasing fault in both, the old and new forms side by side on a small
bench of its own with the reset driven to 0, 1, X and Z, and the lint of
synthesis. Its one finding is below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R47
     - A lane reset that becomes unknown or floating after the first
       reset now disables the assertion, where the old form reported the
       violations in that window (with ``rst_n`` forced to X for 300 ns
       in lane 0, 135 of 6,344 planted violations went unreported). In
       two-state simulation the forms are the same.
     - Low
     - None. The lane's reset comes from the core reset synchronizer, or
       from the pin when ``test_mode`` is high, and is unknown only
       before the first reset or with ``test_mode`` unknown; the
       four-state reset check of the netlist (``make reset-x``) covers
       the reset's path.
     - ``make sim-four-state`` (12 runs, exit 0) and
       ``make sim-four-state-bad`` (fails on the assertion); sign-off's
       ``bench``

The tape-out base (specification, section 16) was reviewed before its
first layout by a reviewer who read the plan of the spares and the
revision field, release 1.4's floorplan and reports, and recomputed the
stock, the reach of a spare gate and the cost of a spare clock gate. The
findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R48
     - Spares of the smallest drive could not drive their reach, and
       metal cannot resize them: a NAND2xp33 reaches the 90 ps transition
       limit at about 11 um of wire, and one such gate on an
       ``east_if`` path at 1 GHz would leave -16 to -39 ps.
     - High
     - Every spare is x1 or more, with BUFx4 and SLVT twins at the
       control units. The specification states the delay of one spare
       gate (about 55 ps at SS with the derates, 48 ps with an SLVT
       twin) and which path families can take one at each grade
       (section 16.4).
     - The spare count by type in ``make check-layout`` (fault
       ``spare_missing``); the path families of runs/17
   * - R49
     - Spare flops outside the chains fail the placed-design check, and
       joining them later adds chain links whose hold repair metal cannot
       add. A spare clock gate under a leaf would delay its flops by about
       16 ps at FF.
     - Medium
     - The spare flops are stitched in the base with D tied and SE on
       ``scan_en``, on their domain's clock before the tree, so the tree
       puts them on their neighbours' leaves. Chains 0 to 6 stay within
       one flop of each other, the ``clk_reg`` spares join chain 7, two
       hold buffers stand in each cluster, and there is no spare clock
       gate (sections 16.2 and 16.5).
     - ``make scan-shift`` on the final netlist and the spare flop item
       of ``make check-layout`` (fault ``spare_out_of_chain``), runs/17
   * - R50
     - The revision bit cells' idle ties would not survive: synthesis
       kept only the clock gates, and the tie sharing of placement stops
       on a tie without a net or removes one with a one-pin net.
     - Medium
     - All 16 ties and their nets are dont_touch in synthesis and in the
       layout, each idle tie drives a named stub net, and the tie sharing
       skips dont_touch ties (section 16.6).
     - The revision item of ``make check-layout-final`` in the placed
       and final DEFs (fault ``revision_tie_missing``); sign-off's
       ``equiv`` and ``rtl``
   * - R51
     - The stock and spacing were not sized from a class of change: 50
       clusters over about 24,600 um2 of rows give a 22 um pitch, and a
       band around ``perf_counters`` held about 10 flops.
     - Medium
     - The spares serve up to 8 flops and 60 gates near one control unit
       or 30 gates over the lanes, and a larger change is an all-layer
       ECO (section 16.1). The layout holds 60 grid clusters on a 20 um
       grid and four clusters at each control unit: 2,220 cells and
       263.6 um2.
     - The count and distance items of ``make check-layout`` (faults
       ``spare_missing`` and ``spare_far``), runs/17

The revision field's RTL was reviewed by a reviewer who had not written
it, given section 16 of the specification and the patch. The review ran an
own bench of ``reg_block`` in Verilator (ID reads after reset, after a
write to the ID and after a register reset, and a copy built for revision
0x03 that the bench failed), the bench of the tile, an equivalence proof
of ``reg_block`` before and after the change (and its failure against the
0x03 copy), a four-state run, a synthesis of ``reg_block`` with the ties
kept, a gate-level run with one read pin moved to the other tie (0x5241_0308)
and the lint. The function was unchanged in each. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R52
     - ``revision_field.sv`` held two modules, against one module a file.
     - Medium
     - ``revision_bit`` moved to ``rtl/revision_bit.sv``, listed in both
       design files.
     - Sign-off's ``design`` and ``bench``
   * - R53
     - The stub nets are aliases under generate blocks whose names depend
       on the bit's value. A synthesis that keeps only the tie cells
       merges them into the tie nets or renames the read nets.
     - Medium
     - Left. The project's synthesis keeps the 16 tie nets by name, so
       every bit's netlist holds ``u_bit.tie_high`` and ``u_bit.tie_low``.
       The form without generate blocks was tried: it kept the names too,
       but gave another synthesis result (72,255 cells against 71,982),
       whose trial layout missed ``core_rst_n`` to ``west_ready`` by
       60.9 ps at the tree stage, where this netlist keeps +10.4 ps.
     - The revision item of ``make check-layout-final`` in the placed and
       final DEFs (fault ``revision_tie_missing``)
   * - R54
     - The structure matches section 16.6, and the read net is the tie's
       own net, but one read net may feed more than one multiplexer pin,
       where the section spoke of one pin.
     - Low
     - Section 16.6 speaks of every load of the read net.
     - The revision item of ``make check-layout-final``
   * - R55
     - The specification did not say how the RTL records revision 0x03
       after a metal change, whose netlist must still be proved against
       an RTL.
     - Medium
     - Section 16.6: the change's RTL patch sets ``REVISION`` to 8'h03,
       with the model's ID and the interface's ID row; the next all-layer
       release starts from the last metal revision.
     - The next change's sign-off
   * - R56
     - Lint shows only the unread stub of each bit, which is by design,
       and the unread ``reg_wdata[31:24]`` of earlier releases.
     - Low
     - A lint waiver on the stub nets.
     - Sign-off's ``design``
   * - R57
     - The simulator's kit models were kept under a name for the clock
       gate alone, and their comment said that the kit has no tie models,
       where it has RVT ones.
     - Low
     - Renamed ``kit_cell_models``; the comment speaks of LVT ties.
     - ``make sim``
   * - R58
     - The file opened with a paragraph that summarized the design.
     - Low
     - Cut to the banner and one comment on the metal change.
     - None

The alpha cut of the lanes (specification, section 3.3) and the held
crossing buses (section 8) were reviewed by a reviewer who had not written
them, given sections 3, 8 and the interface's sections 5, 7 and 9 with
the patch. The review ran the bench in both simulators, the table against
the formula at every entry, the lane's alpha stage against the model at
every exponent and opacity (1,051,136 cases, none different, against
430,425 for the lanes before), equivalence proofs of each changed unit
against its earlier form with the change taken out or with the resets held
inactive, four-state runs of four reset orders, and its own watch of every
held bus. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R59
     - Section 2.3 gave ``ev`` as 8 bits with 256 = 1.0. Taken into
       section 3.3, full opacity at entry 0 gives ``alpha8`` = 16 where
       the lanes give 253.
     - Medium
     - Section 2.3 gives 12 bits, 4096 = 1.0, at most 4064, stored as 8
       bits and a range flag.
     - None (document)
   * - R60
     - Section 3.7 put the fine entries' largest error at the last
       entries. It lies near entry 345 (3.35%), and the last entries
       reach 2.9%.
     - Low
     - Reworded.
     - None (document)
   * - R61
     - Entries 353 to 355 hold 16, so no alpha is kept from ``E`` = 1412
       on, while section 3.6 derived the table's end from ``exp(-E)``.
     - Low
     - Section 3.6 says that every ``E`` from 1412 on is dropped. The
       table keeps its 356 entries.
     - ``arithmetic``
   * - R62
     - In four-state simulation, a core reset released before the first
       ``clk_reg`` edge leaves ``cnt_ack`` unknown for good, since it
       copies a synchronized request that is still unknown, and the first
       counter read is never acknowledged. ``cfg_ack`` has had the same
       form since release 1.0. In the circuit the acknowledge settles to
       0 or 1, and one unread snapshot makes the channel idle.
     - Low
     - Left as the simulator's pessimism. ``make reset-x`` releases the
       register reset first and passes.
     - ``make reset-x``
   * - R63
     - With ``clk_core`` stopped, a transfer started at one ``clk_reg``
       edge and a register reset at the next can meet the core's restart,
       so that the core takes the bus while the reset changes it. A tile
       that claims its half in the next cycles uses mixed bits.
     - Low
     - Section 8.1 bounds the take while ``clk_core`` runs, and the
       integration notes (section 3.1) require ``clk_core`` to have run
       for five cycles when a register reset begins.
     - None (timing argument)
   * - R64
     - Only ``cnt_data`` had an assertion, and no run gives a register
       reset with the toggle at 0 and a transfer in flight.
     - Low
     - Assertions ``cfg_bus_held`` and ``cnt_select_held`` in
       ``rast_tile.sv`` on ``clk_reg``. Each failed on the register block
       before the change (``registers``, ``reg_reset``). The case with the
       toggle at 0 and a transfer in flight stays without a run.
     - All runs
   * - R65
     - An orphan comment and a double blank line in the bench, and a
       garbled comment in the model.
     - Low
     - Removed or reworded.
     - None

The tests leave the points below open or only partly shown.

* The bench cannot see which framebuffer half a tile uses, so the rule
  that the first tile after a core reset uses half 0 is shown only through
  an exact image, which catches blending and draining in different halves
  but not a consistent choice of the other half. The specification states
  that the half is not visible at the ports.
* Software cannot tell how many records a core reset discarded in
  release 1.2. Release 1.3 counts them in ``REALIGN_DISCARDED``; the bench
  does not reach its 32-bit wrap, which would take 2\ :sup:`32` dropped
  records.
* Until release 1.4 every four-state run of the bench ended in BENCH
  PASS but exited with 1, because the ``adjacent_slots`` assertion of
  ``lane.sv`` was evaluated while the reset was still unknown. Release 1.4
  disables it while ``rst_n`` is not 1: ``make sim-four-state`` runs the
  twelve runs to exit 0, and ``make sim-four-state-bad`` fails on the
  assertion with two halves of a subtile aliased.
* The checks of ``east_first`` on each transferred beat never failed on
  their own. In every broken design tried, the check made in every cycle
  failed first.
* In R16 the bench holds the drain back with ``east_ready`` so that the
  waiting tile claims its half after the drain. It cannot see the claim
  itself.
* The framebuffer read enable and the lane clock gate enable each leave a
  surviving mutant that changes power alone (R29), and the counter-read
  state leaves one that only a forbidden input shows (R28). The data
  register gates' enables leave more such mutants (R39).
* The lockstep runs of R35 to R39 compared the changed RTL with release
  1.1's in simulation, which is not a proof. The equivalence proofs
  compare each netlist with the changed RTL.
