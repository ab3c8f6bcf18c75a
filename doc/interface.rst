=====================================================
Penobscot-RAST rasterizer tile: interface
=====================================================

1 Overview
==========

``rast_tile`` has three functional interfaces. Records from the sort unit
enter through a valid/ready port at the west edge, and finished tiles
leave through a valid/ready port at the east edge, both on ``clk_core``.
The register port is a request/acknowledge port on ``clk_reg`` at the
north edge. Clocks, resets and the scan ports also sit on the north edge.
The function behind the ports is given in the specification, and this
document gives everything that can be seen at the ports and registers.

Transfers and edges below are rising edges of the port's clock. Timing
budgets at the ports are given in the integration notes.

2 Ports
=======

The ports are listed below in the order of the module header. A port is
registered when it is driven from a flop, or when it is sampled by a flop
with no logic in between that depends on other signals.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 9 45

   * - Port
     - Dir
     - Width
     - Domain
     - Edge
     - Registered
   * - ``clk_core``
     - in
     - 1
     - (clock)
     - north
     - Clock of the core
   * - ``core_rst_n``
     - in
     - 1
     - ``clk_core``
     - north
     - Active low, driven from a ``clk_core`` register, asserts the core
       without a clock edge, released through a reset synchronizer
   * - ``west_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - Yes
   * - ``west_data``
     - in
     - 128
     - ``clk_core``
     - west
     - Yes
   * - ``west_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - Yes, ANDed with the ``core_rst_n`` pin
   * - ``east_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - Yes, ANDed with the ``core_rst_n`` pin
   * - ``east_data``
     - out
     - 256
     - ``clk_core``
     - east
     - Yes
   * - ``east_first``
     - out
     - 1
     - ``clk_core``
     - east
     - Yes
   * - ``east_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - No, it is the load enable of the output register and the pop of
       the east FIFO
   * - ``clk_reg``
     - in
     - 1
     - (clock)
     - north
     - Clock of the register block
   * - ``reg_rst_n``
     - in
     - 1
     - ``clk_reg``
     - north
     - Active low, driven from a ``clk_reg`` register, asserts the
       register block without a clock edge, released through a reset
       synchronizer
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - Yes
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - north
     - Yes
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - north
     - Yes
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - Yes
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - Yes
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - Yes
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - north
     - No, it drives every flop's scan enable and every clock gate's test
       enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - No, it selects the reset synchronizers' bypass
   * - ``scan_in``
     - in
     - 8
     - ``shift``
     - north
     - Yes, bit ``n`` enters chain ``n`` at a flop's scan input
   * - ``scan_out``
     - out
     - 8
     - ``shift``
     - north
     - Bit ``n`` is the end of chain ``n``, gated by ``scan_en``

The supply pins are the block's M9 straps.

3 West interface
================

3.1 Protocol
------------

A record is transferred at every edge of ``clk_core`` at which
``west_valid`` and ``west_ready`` are both high. ``west_ready`` comes from
a register and does not depend on ``west_valid``. The block does not
require the sender to hold a record until it is taken, and the sender may
raise or drop ``west_valid`` in any cycle.

The sender sends each tile's records together, sorted front to back, sets
``tile_start`` on the first and ``tile_end`` on the last. A tile has at
least one record, and an empty tile is one record with a zero mask and
both flags set. There is
no limit on a tile's length. The block accepts one record a cycle until
the list buffer's writer SRAM of 256 records is full.

``west_ready`` is low in the cases below:

* while the core is in reset, from the fall of ``core_rst_n`` (section 9),
* after a core reset, until the core holds a configuration copy
  (section 8.3),
* while the skid buffer is full because the list buffer's writer SRAM is
  full and waits for the reader's to empty.

3.2 Record format
-----------------

The fields of ``west_data`` are below. The specification, section 2.2,
gives their meaning.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Format
   * - 14:0
     - ``center_x``
     - Signed, units of 1/16 pixel, from the tile's left pixel centre
   * - 29:15
     - ``center_y``
     - Signed, units of 1/16 pixel, from the tile's top pixel centre
   * - 45:30
     - ``conic_a``
     - IEEE binary16
   * - 61:46
     - ``conic_b``
     - IEEE binary16
   * - 77:62
     - ``conic_c``
     - IEEE binary16
   * - 85:78
     - ``opacity``
     - Unsigned, 255 = 1.0
   * - 93:86
     - ``color_r``
     - Unsigned colour level
   * - 101:94
     - ``color_g``
     - Unsigned colour level
   * - 109:102
     - ``color_b``
     - Unsigned colour level
   * - 125:110
     - ``subtile_mask``
     - Bit ``s`` covers subtile ``(s mod 4, s div 4)``, counted from the
       top left in 4x4-pixel steps
   * - 126
     - ``tile_end``
     - 1 on the last record of a tile
   * - 127
     - ``tile_start``
     - 1 on the first record of a tile

3.3 Realignment after a core reset
----------------------------------

The sender need not be reset with the core, so a core reset can fall in
the middle of a tile that the sender goes on sending. From the end of a
core reset, the block therefore takes every record transferred at the port
and discards it until a record arrives with ``tile_start`` set. That
record begins the first tile after the reset. Discarded records are
transferred at the usual rate and counted in ``RECORDS_ACCEPTED``, and,
from release 1.3, in ``REALIGN_DISCARDED``. They have no other effect. Outside this state the block does not read
``tile_start``.

4 East interface
================

4.1 Protocol
------------

A beat is transferred at every edge of ``clk_core`` at which
``east_valid`` and ``east_ready`` are both high. Once ``east_valid`` is
high, ``east_valid`` and ``east_data`` hold until the beat is transferred,
unless a core reset drops ``east_valid``. ``east_valid`` comes from a
register and does not depend on ``east_ready``, while ``east_ready`` may
depend on ``east_valid`` and may change in any cycle.

A tile leaves as 32 beats in the order ``b = 0`` to 31, and tiles leave in
the order in which their records arrived. ``east_first`` is a register. From the first
``clk_core`` edge after ``core_rst_n`` falls, it is high exactly when the
number of beats transferred since the end of the last core reset is a
multiple of 32, so it is high with beat 0 of every tile, between tiles and
during a core reset. A receiver that restarts its beat count on
a beat transferred with ``east_first`` high stays aligned through a core
reset that cuts a tile short. A tile's beats can have gaps
between them, because the drain reads only in slots that blending leaves
free, and the next tile may follow without a gap. With ``east_ready`` held
high, the block sends one beat a cycle whenever it has one. With
``east_ready`` low, the block holds up to six beats and then stops the
drain.

4.2 Beat format
---------------

Beat ``b`` carries pixel group ``b``. Lane ``l = i + 4j`` (``i`` from 0 to
3, ``j`` from 0 to 1) drives ``east_data[32l+31:32l]`` with pixel
``(4(b mod 4) + i, 2(b div 4) + j)``, counted from the tile's top left.
Each 32-bit pixel is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of the pixel
     - Content
   * - 7:0
     - R
   * - 15:8
     - G
   * - 23:16
     - B
   * - 31:24
     - A, the coverage ``255(1 - T)``

R, G and B are already composited over the tile's background. An
untouched pixel carries the background with ``A = 0``. The format is the
same at ``LANES = 4``.

5 Register port
===============

5.1 Protocol
------------

The requester drives ``reg_req``, ``reg_write`` (1 for a write),
``reg_addr`` and ``reg_wdata`` from ``clk_reg`` and holds all four
unchanged until it samples ``reg_ack`` high. ``reg_ack`` is high for
exactly one ``clk_reg`` cycle for each request, and a read's data is on
``reg_rdata`` in that cycle. At other times ``reg_rdata`` has no meaning.
Writes are 32 bits wide, with no byte enables. Every request is
acknowledged, whatever its address.

At the edge at which the requester samples ``reg_ack`` high, it must drop
``reg_req`` or present its next request. The block registers the inputs at
every edge and ignores the request that it registers at that edge, which
is still the one just served. A requester that keeps ``reg_req`` high for
a further cycle has its request served again.

5.2 Latency
-----------

Let edge ``E`` be the edge at which the block registers a new request. The
acknowledge rises at the edges below and falls one edge later.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Access
     - ``reg_ack`` rises at
   * - Any write, a read of ID, BACKGROUND, SAT_THRESHOLD or an unmapped
       address
     - ``E + 1``
   * - Counter read, core out of reset
     - ``E + 4``
   * - Counter read, core reset seen at ``E``
     - ``E + 1``, data 0
   * - Counter read, core reset seen while the read waits
     - The edge after it is seen, data 0
   * - First counter read after a register reset with ``clk_core``
       stopped
     - Up to three edges later than ``E + 4``

The counter read's figure holds with both clocks at their nominal
frequencies and ``clk_core`` running. Its request toggle leaves at
``E + 1``, and the answer is back at the register block within four
``clk_core`` periods plus two crossings of at most one ``clk_core``
period each, 6.7 ns in all at 900 MHz and 6.0 ns at 1 GHz, inside one
``clk_reg`` period. The register side's synchronizer then takes the
answer at ``E + 2`` and ``E + 3``. The next request can be registered at
``E + 3`` after a local access and at ``E + 6`` after a counter read.

A register reset returns the request toggle to 0, and the core answers
that change as soon as ``clk_core`` runs. With ``clk_core`` running
through the reset, the answer is back before the first request after the
reset is registered. A counter read that starts before it is back, with
``clk_core`` restarted at ``E`` or earlier, waits for it. A core reset
leaves no answer outstanding, because the core answers every request at
once while it is in reset.

6 Register map
==============

6.1 Map
-------

The registers are listed below. Addresses are byte addresses, and an
address with ``reg_addr[1:0]`` other than 0 is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 16 45

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x5241_0208
     - [31:24] 0x52, [23:16] 0x41, [15:8] revision 0x02 (0x01 in
       release 1.2), [7:0] ``LANES``
   * - 0x04
     - BACKGROUND
     - RW
     - 0x0000_0000
     - [7:0] R, [15:8] G, [23:16] B, [31:24] read 0
   * - 0x08
     - SAT_THRESHOLD
     - RW
     - 0x0000_0008
     - [11:0] threshold, in units of 1/2048 of transmittance, [31:12]
       read 0
   * - 0x10
     - RECORDS_ACCEPTED
     - RO
     - 0
     - Counter
   * - 0x14
     - TILES_COMPLETED
     - RO
     - 0
     - Counter
   * - 0x18
     - SUBTILES_ISSUED
     - RO
     - 0
     - Counter
   * - 0x1C
     - SUBTILES_SKIPPED
     - RO
     - 0
     - Counter
   * - 0x20
     - RECORDS_DISCARDED
     - RO
     - 0
     - Counter
   * - 0x24
     - EAST_STALL_CYCLES
     - RO
     - 0
     - Counter
   * - 0x28
     - REALIGN_DISCARDED
     - RO
     - 0
     - Counter, from release 1.3 (unmapped in release 1.2)

The ID's reset value is shown for ``LANES = 8``. BACKGROUND and
SAT_THRESHOLD are reset by ``reg_rst_n``, and the counters by
``core_rst_n``. Addresses 0x0C and 0x2C to 0xFC are unmapped. Release 1.2
differs from this map only in the ID's revision (0x01) and in 0x28, which
it leaves unmapped.

6.2 Counters
------------

The counters are 32 bits wide and wrap. They count the events below on
``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Counter
     - Event
   * - RECORDS_ACCEPTED
     - One for each record transferred west
   * - TILES_COMPLETED
     - One for each tile whose 32nd beat is transferred east
   * - SUBTILES_ISSUED
     - One for each subtile issued
   * - SUBTILES_SKIPPED
     - The subtiles of a record's mask left out because they were
       saturated, added once per record. A discarded record adds nothing.
   * - RECORDS_DISCARDED
     - One for each record discarded because its tile was all saturated
   * - EAST_STALL_CYCLES
     - One for each ``clk_core`` cycle with ``east_valid`` high and
       ``east_ready`` low
   * - REALIGN_DISCARDED
     - One for each record transferred west and discarded while the block
       realigns after a core reset (section 3.3). Such records also count
       in RECORDS_ACCEPTED.

A snapshot taken at a ``clk_core`` edge counts the events of every edge up
to the third before it. A counter read returns the count at the
``clk_core`` edge that takes its snapshot, which lies between ``E + 1``
and ``E + 2``. The counts are therefore exact once traffic has been idle
for a few cycles. Each read takes its own snapshot, and two reads do not
give a consistent pair. How the subtiles of a tile split between issued,
skipped and discarded records depends on how soon the saturation flags
reach the issue logic (specification, section 4.3). For every record that
is not discarded, the subtiles issued and skipped add up to the bits set
in its mask.

7 Outcome of accesses
=====================

Every access and its outcome is listed below. Latencies are those of
section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Access
     - Outcome
   * - Read ID
     - Returns 0x5241_02xx with ``LANES`` in the low byte (0x5241_01xx in
       release 1.2)
   * - Write ID
     - Ignored and acknowledged
   * - Read BACKGROUND or SAT_THRESHOLD
     - Returns the register, with its unused bits 0. This is the last value
       written or the reset value, whether or not the core has taken it yet.
   * - Write BACKGROUND
     - Bits 23:0 are stored at ``E + 1``, bits 31:24 are ignored, and a
       configuration transfer follows (section 8)
   * - Write SAT_THRESHOLD
     - Bits 11:0 are stored at ``E + 1``, bits 31:12 are ignored, and a
       configuration transfer follows
   * - Read a counter, core out of reset
     - Returns the snapshot (section 6.2)
   * - Read a counter while the core is in reset
     - Returns 0
   * - Read a counter across the assertion of a core reset
     - Returns 0 or the value before the reset
   * - Write a counter address
     - Ignored and acknowledged, with no snapshot
   * - Read an unmapped or misaligned address
     - Returns 0
   * - Write an unmapped or misaligned address
     - Ignored and acknowledged
   * - Any request while the register block is in reset
     - Not acknowledged. A request still held when the reset ends is
       served as a new request (section 9.2).

Note that every write to 0x04 or 0x08 starts a configuration transfer,
even when it leaves the value unchanged, and that a misaligned address
such as 0x05 is unmapped although it lies inside BACKGROUND's word.

8 Configuration
===============

8.1 When a write takes effect
-----------------------------

The core keeps its own copy of BACKGROUND and SAT_THRESHOLD, which the
register block sends over the clock crossing after every write. A tile
uses the configuration that the core holds when the tile claims its
framebuffer half, which is when its first record starts to issue. This is
at the earliest six ``clk_core`` edges after that record is transferred
west, and at least 16 edges before the tile's first beat is transferred
east. The tile keeps the configuration for all its records and for its
drain, so a tile never mixes two configurations.

For a write acknowledged at edge ``W`` (the edge at which ``reg_ack``
rises), the order with the tiles is as follows:

* A tile that claimed its half before ``W`` uses the old value.
* The core holds the new value no later than four ``clk_reg`` periods
  after ``W``. A tile whose first record is transferred west after that
  uses the new value.
* For a tile in between, the order of the write and the claim is free, and
  the tile uses either the old or the new value.

When BACKGROUND and SAT_THRESHOLD are written one after the other, a tile
in between may use the first new value with the second old one. A host
that needs a given tile to use a new configuration writes it and waits
four ``clk_reg`` periods after the last acknowledge before it sends the
tile's first record.

The bound of four periods holds outside a core reset and covers a
transfer already in flight at the write. That transfer's acknowledge has
passed the register block's synchronizer by ``W + 2``, the new transfer
starts at ``W + 3``, and the core takes it within four ``clk_core``
periods plus one crossing (5.6 ns at 900 MHz, 5.0 ns at 1 GHz). When
``clk_core`` is stopped at ``W``, the bound counts from its restart.

8.2 After a register reset
--------------------------

A register reset alone sends the reset values to the core. The core holds
them no later than five ``clk_reg`` periods after ``reg_rst_n`` rises, and
it may already hold them during the reset. Tiles that claim their half
before then use the previous configuration.

8.3 After a core reset
----------------------

After a core reset, ``west_ready`` stays low until the core holds a
configuration copy. During the reset the core's acknowledge follows the
register block's toggle, so the copy always comes from a transfer that the
core asks for when the reset ends. Its delays are below, from the rise of
``core_rst_n``. Each crossing is bounded by one ``clk_core`` period of the
speed grade, so the bound is stated in ns, and its count of ``clk_core``
cycles depends on the grade.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Step
     - Bound
   * - Core reset synchronizer releases (one edge for metastability)
     - 3 ``clk_core``
   * - ``cfg_want`` registered
     - 1 ``clk_core``
   * - Crossing to the register block
     - 1 ``clk_core``
   * - Synchronizer (one edge for metastability and two stages) and the
       transfer's start
     - 4 ``clk_reg``
   * - Crossing to the core
     - 1 ``clk_core``
   * - Synchronizer (one edge for metastability and two stages), copy
       taken, ``west_ready`` registered
     - 5 ``clk_core``
   * - Total
     - 4 ``clk_reg`` + 11 ``clk_core`` periods

With ``clk_reg`` at 100 MHz the total is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Speed grade
     - Bound
     - ``clk_core`` cycles
   * - 900 MHz
     - 52.2 ns
     - 47
   * - 1 GHz
     - 51.0 ns
     - 51

The first tile after the reset therefore uses the values that a register
read returns at the end of the reset, writes made during the reset
included. When the register block is in reset as well, the bound counts
from the later of the two releases.

9 Resets
========

Each reset acts on its own domain and may be asserted alone, in any
cycle. Each reset pin must be driven from a register on its own clock, so
that it rises and falls only just after an edge of that clock, within the
budget of the integration notes, section 2. A reset pulse lasts at least
four cycles of its domain's clock. While a domain is in reset, no port
behind it completes a transfer. ``west_ready`` and ``east_valid`` fall in
the cycle in which ``core_rst_n`` falls, without waiting for an edge.
Their paths from the pin are timed against the ports' own output budgets,
so they fall before the next edge at which the neighbour samples them, and
no transfer completes at that edge. ``reg_ack`` is a register. An
acknowledge given at the edge before ``reg_rst_n`` falls has served its
access and completes it at the requester's next edge, and ``reg_ack`` is
low from the first ``clk_reg`` edge of the reset.

A core reset pin that changes at an arbitrary time can change these
outputs inside a neighbour's setup window, so that a neighbour's counter or
pointer takes an invalid value. The synchronous drive is what prevents it.

9.1 Core reset alone
--------------------

A core reset discards every record and tile in the core. What the ports
do is below.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Port or state
     - During the reset
     - After the reset
   * - ``west_ready``
     - Low
     - Low until the core holds a configuration copy (section 8.3)
   * - ``west_valid``, ``west_data``
     - Ignored
     - Records are taken and discarded until one with ``tile_start`` set,
       which starts the first tile (section 3.3). The sender may go on
       with a tile that the reset cut short.
   * - ``east_valid``
     - Low
     - Low until the first tile accepted after the reset has drained. No
       part of a tile from before the reset leaves.
   * - ``east_data``
     - No meaning
     - No meaning while ``east_valid`` is low
   * - ``east_first``
     - High from the first edge
     - High with the first beat after the reset
   * - ``east_ready``
     - Ignored
     - Used
   * - Register port
     - Served. A counter read returns 0.
     - Served. Configuration writes made during the reset reach the core
       through the copy of section 8.3.
   * - Counters
     - Held at 0
     - Count from 0
   * - Framebuffer halves
     - Every group fresh, every saturation flag clear
     - The first tile uses half 0

A tile that was partly sent east when the reset began is cut short. The
receiver recognises the next tile by ``east_first`` and discards the
beats of the short one. The
register block sees the core reset through a synchronizer, two or three
``clk_reg`` edges after ``core_rst_n`` falls. A counter read that starts
in that window, or that is waiting when the reset begins, returns 0 or the
value before the reset. A core reset of the minimum length can pass
unseen by the register block. A counter read then still returns 0 or the
value before the reset.

9.2 Register reset alone
------------------------

A register reset returns BACKGROUND and SAT_THRESHOLD to their reset
values. What the ports do is below.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Port or state
     - During the reset
     - After the reset
   * - ``reg_ack``
     - Low from the first edge. An acknowledge given at the edge before
       the reset completes its access.
     - Normal
   * - ``reg_rdata``
     - No meaning
     - Normal
   * - ``reg_req`` and the request
     - Not served
     - A request still held is registered at the third ``clk_reg`` edge
       after ``reg_rst_n`` rises (the fourth, if the synchronizer goes
       metastable) and served as a new request
   * - Counter read in progress
     - Abandoned, not acknowledged
     - Served again if still held
   * - BACKGROUND, SAT_THRESHOLD
     - Reset values
     - Reset values, sent to the core (section 8.2)
   * - West and east ports
     - Unaffected
     - Unaffected
   * - Counters
     - Unaffected
     - Unaffected

A write that was acknowledged just before the reset may or may not reach
the core before the reset values replace it. Either way the core ends on
the reset values.

10 Requests that meet
=====================

The places where two requests can meet on one resource are listed below
with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - Configuration crossing
     - A register write while a transfer is in flight
     - The register takes the write at once, and reads return the new
       value. The transfer in flight carries the older values, and a new
       transfer with the new values starts when it is acknowledged, within
       the bound of section 8.1.
   * - Core configuration
     - A write and the next tile's claim
     - The order is free within the window of section 8.1. The tile uses
       the old or the new value throughout.
   * - Framebuffer read port
     - A drain read and a blend read in the same slot
     - Blending always takes the port. The drain reads only in holes, and
       issue leaves holes while it waits for the draining half or has
       nothing to issue. Beats keep their order.
   * - Framebuffer half
     - A new tile and the drain of the tile two before it
     - The new tile waits until the drain has read every group. Its
       records are accepted west meanwhile while there is room.
   * - Framebuffer word
     - Two Gaussians on the same group two or three slots apart
     - The later one is applied to the earlier one's result through
       forwarding, as if the updates were sequential.
   * - Counter snapshot
     - Two counter reads back to back
     - The second snapshot starts after the first read's acknowledge. Each
       read returns its own counter at its own snapshot.
   * - Counter snapshot
     - A counter read and a core reset
     - Returns 0 or the value before the reset (section 9.1)
   * - Counter
     - An event and a snapshot at the same edge
     - The snapshot holds the count without the event, and the next
       snapshot includes it
   * - List buffer
     - A record at the west edge while the writer's SRAM is full
     - ``west_ready`` stays low until the reader's SRAM is empty and the
       two swap. No record is lost.
   * - East FIFO
     - A drain read while ``east_ready`` is low
     - The drain registers a read only while fewer than six beats are in
       flight, so the FIFO never overflows.

11 Scan and test ports
======================

In ``func``, ``scan_en`` and ``test_mode`` must be held low. In ``shift``,
both are held high and both clocks run at 100 MHz. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the ``clk_core``
flops and chain 7 the ``clk_reg`` flops. The flops have inverting outputs,
so a chain inverts its data once for each flop, and each chain's length is
given by the scan report in runs/. With ``test_mode`` high the reset
synchronizers are bypassed, and the reset pins act on the flops directly.
In ``func``, each ``scan_out`` is 0.
