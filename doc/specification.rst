=====================================================
Penobscot-RAST rasterizer tile: specification
=====================================================

1 Design
========

``rast_tile`` blends depth-sorted Gaussian splats into 16x16-pixel tiles
and streams each finished tile to the frame compositor. The sort unit
sends one 128-bit record a cycle into the west edge, and every tile leaves
the east edge as 32 beats of eight RGBA8 pixels. The block is one flat
level on ASAP7. It runs on ``clk_core`` at 900 MHz (1.111 ns), or at
1 GHz (1.000 ns) in the faster speed grade of section 15, apart from
the register port, which runs on ``clk_reg`` at 100 MHz, asynchronous to
``clk_core``. It is planned at about 75,000 synthesized and 100,000
placed standard cells, with ten SRAM macros. The lane count ``LANES`` is
the sizing parameter. It is 8, and section 13 gives what changes at 4.

Each record describes one Gaussian by its centre, its conic and a 16-bit
mask of the 4x4-pixel subtiles it touches. Terms that depend only on a
pixel column or only on a pixel row are computed once per pixel group and
broadcast to the lanes, which complete the exponent from them (A Review of
3DGS Hardware-Software Co-optimization Work, entry "Accelerating 3D
Gaussian Splatting with Neural Sorting and Axis-Oriented Rasterization").
The subtile mask follows the tile-grouping bitmask of GS-TG (3D Gaussian
Splatting Rendering Optimization and Real-Time Practice, section 2.2).

The block is flat because its size is well inside one layout run, and
because every lane is bound to its own framebuffer macro and to the
broadcasts from setup. A partition boundary would cut the transmittance
loop off from its neighbours without saving run time. Because the block
has no hardened partition, its sign-off timing is already flat, and no
separate flat timing run across levels applies.

1.1 Units
---------

The units are listed below in the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``west_if``
     - Two-entry skid buffer with a registered ``west_ready``. It accepts
       records only while the core holds a configuration copy.
   * - ``list_buffer``
     - Two 256x128 single-port SRAMs (``fakeram_256x128`` behind
       ``sram_sp_256x128``) filled and emptied in chunks, and a
       four-record prefetch queue towards setup.
   * - ``setup``
     - Binary16 decode, the issue sequencer (one 4x2 pixel group a cycle),
       the row and column terms, and the broadcast registers.
   * - ``lane`` (x8)
     - Exponent, table, alpha, the blend update with forwarding and the
       drain conversion, with one ``fakeregfile_64x64`` framebuffer behind
       ``sram_2p_64x64``.
   * - ``tile_ctrl``
     - Saturation flags and their reduction, fresh flags, the
       configuration copies of the two framebuffer halves, the drain
       sequencer and its credit counter.
   * - ``east_if``
     - Six-beat FIFO of 256 bits whose head is the output register.
   * - ``reg_block``
     - Register file on ``clk_reg`` and its side of the crossings.
   * - ``perf_counters``
     - Event counters on ``clk_core`` and their snapshot.
   * - Wrappers
     - ``clock_gate`` (ICG), ``sync_2ff``, ``reset_sync`` and the SRAM
       wrappers.

1.2 Operation
-------------

A record accepted at the west edge is written into the list buffer. The
writer fills one of the two SRAMs continuously, across tile boundaries,
while the reader empties the other. As soon as the reader's SRAM is empty
and the writer's holds at least one record, the two swap, whatever the
writer's fill. Records that arrive while setup is idle therefore issue at
once, and no record waits for its tile's ``tile_end``. A full writer's SRAM
(256 records) holds ``west_ready`` low until the next swap.

Setup takes one record at a time. It issues the record's subtiles as pixel
groups, one group a cycle, and computes the column terms of the four pixel
columns and the row terms of the two pixel rows of each group. Five cycles
after issue, the broadcast registers present the terms to the lanes. Lane
``l = i + 4j`` owns pixel ``(i, j)`` of every group. It completes the
exponent, looks up the exponential, scales it by the opacity and updates
its pixel's transmittance and colour sums in its framebuffer.

Each framebuffer holds two tiles, one per half. One half blends while the
other drains. When a tile's last group has been written, ``tile_ctrl``
reads its 32 groups in the read slots that issue leaves free, each lane
converts its pixel to RGBA8, and ``east_if`` sends the tile as 32 beats.

2 Formats
=========

2.1 Tile geometry
-----------------

Pixel ``(px, py)``, with ``px`` and ``py`` from 0 to 15, has its centre at
the integer tile-relative coordinates ``(px, py)``, counted from the top
left. The tile is divided as follows:

* Subtile ``s`` (0 to 15) covers ``px`` from ``4(s mod 4)`` to
  ``4(s mod 4) + 3`` and ``py`` from ``4(s div 4)`` to ``4(s div 4) + 3``.
* Group ``g`` (0 to 31) has its origin at ``gx = 4(g mod 4)``,
  ``gy = 2(g div 4)`` and covers four columns and two rows from there.
* Subtile ``s`` consists of its top group ``8(s div 4) + (s mod 4)`` and
  its bottom group, which is the top group plus 4.
* Lane ``l = i + 4j`` (``i`` from 0 to 3, ``j`` from 0 to 1) holds pixel
  ``(gx + i, gy + j)`` of every group.
* East beat ``b`` carries group ``b``.

2.2 Record
----------

Each record describes one Gaussian. The bit positions are given in the
interface specification (``doc/interface.rst``), section 3.2. The meaning
of the fields is below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - ``center_x``, ``center_y``
     - Centre of the Gaussian relative to the tile's top left pixel, signed
       with 4 fraction bits, from -1024 to +1023.9375 pixels.
   * - ``conic_a``, ``conic_b``, ``conic_c``
     - The conic (inverse 2D covariance) in IEEE binary16, so that the
       exponent is ``E = a dx^2 / 2 + b dx dy + c dy^2 / 2``.
   * - ``opacity``
     - Unsigned 8 bits, 255 = 1.0.
   * - ``color_r``, ``color_g``, ``color_b``
     - Unsigned 8-bit colour levels.
   * - ``subtile_mask``
     - Bit ``s`` is set when the Gaussian touches subtile ``s``.
   * - ``tile_end``
     - Set on the last record of a tile.
   * - ``tile_start``
     - Set on the first record of a tile. The core reads it only after a
       core reset (section 7).

The centre range reaches far outside the tile because a large Gaussian
centred outside can still cover it. A 3-sigma radius of 160 pixels centred
140 pixels beyond the edge is an ordinary case, and 15 bits with 4
fraction bits cover 1024 pixels on either side. An empty tile is sent as
one record with a zero mask and both ``tile_start`` and ``tile_end`` set.

2.3 Internal formats
--------------------

The lanes work on the fixed-point formats below. All are two's complement
where signed.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Quantity
     - Bits
     - Format
   * - ``dx``, ``dy`` (offsets)
     - 17 signed
     - Units of 1/16 pixel, magnitude at most 16,624
   * - ``X``, ``Y`` (column and row terms)
     - 32 signed
     - 8 fraction bits
   * - ``U`` (column cross term)
     - 32 signed
     - 16 fraction bits
   * - ``D`` (row offset)
     - 16 signed
     - 4 fraction bits
   * - ``E`` (exponent)
     - 38 signed
     - 8 fraction bits
   * - ``ev`` (table output)
     - 12
     - 4096 = 1.0, at most 4064, stored as 8 bits and a range flag
       (section 3.3)
   * - ``alpha8``
     - 8
     - 256 = 1.0, at most 253
   * - ``ca`` (colour times alpha)
     - 12
     - 4 fraction bits of a colour level, at most 4,032
   * - ``T`` (transmittance)
     - 12
     - 11 fraction bits, 2048 = 1.0
   * - ``C_r``, ``C_g``, ``C_b`` (colour sums)
     - 16 each
     - 8 fraction bits of a colour level, at most 65,280
   * - Saturation threshold
     - 12
     - Same as ``T``
   * - Background
     - 3 x 8
     - Colour levels

Each framebuffer word holds one pixel, laid out as follows. The word is
written under mask (a mask bit of 1 writes its bit), and a read's data is
valid after the edge that samples its address. Bits 63:60 are never
written and are ignored on read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 11:0
     - ``T``
   * - 27:12
     - ``C_r``
   * - 43:28
     - ``C_g``
   * - 59:44
     - ``C_b``
   * - 63:60
     - Unused

The word address is ``{half, group}`` (6 bits).

2.4 Output pixel
----------------

Each output pixel is four bytes, R, G and B composited over the background,
and A, which is ``255(1 - T)``, the coverage of the tile's Gaussians. The
byte order within a beat is given in the interface specification,
section 4.2.

3 Arithmetic
============

The reference model and the RTL implement the arithmetic below bit for
bit. ``floor`` is the floor of an exact rational, which for the shifts
below is an arithmetic right shift.

3.1 Binary16 decode
-------------------

A binary16 value ``h`` is decoded into a sign, an 11-bit significand and
an exponent as follows.

::

    s   = h[15]
    e   = h[14:10]
    sig = {e != 0, h[9:0]}
    ee  = max(e, 1)
    |h| = sig * 2^(ee - 25)

Subnormals therefore need no special case. A value with ``e = 31``
(infinity or NaN) gives a term of saturated magnitude, as below.

3.2 Setup terms
---------------

For the group at ``(gx, gy)``, setup forms the offsets of its four columns
and two rows in units of 1/16 pixel, where ``cx`` and ``cy`` are the
sign-extended record centre.

::

    dx_i = 16 (gx + i) - cx        i = 0 to 3
    dy_j = 16 (gy + j) - cy        j = 0 to 1

The terms are products of a significand and an offset, scaled by a power
of two and saturated at ``SAT = 2^31 - 1``.

::

    shiftsat(P, k) = min(P * 2^k, SAT)           k >= 0
                   = min(floor(P / 2^-k), SAT)   k < 0

    X_i = sgn(a)          * shiftsat(sig_a * dx_i^2,   ee_a - 26)
    Y_j = sgn(c)          * shiftsat(sig_c * dy_j^2,   ee_c - 26)
    U_i = sgn(b) sgn(dx_i) * shiftsat(sig_b * |dx_i|, ee_b - 13)
    D_j = dy_j

``sgn`` of a binary16 is -1 when its sign bit is set, and ``sgn(dx)`` is
-1 only for ``dx < 0``. A zero magnitude gives 0 whatever the sign. A term
computed from an element with ``e = 31`` has magnitude ``SAT`` whatever
the product. ``X`` and ``Y`` are ``a dx^2 / 2`` and ``c dy^2 / 2`` with 8
fraction bits, and ``U`` is ``b dx`` with 16 fraction bits. For example,
``a = 1.0`` (``sig = 1024``, ``ee = 15``) and ``dx = 16`` (one pixel) give
``X = 1024 * 256 / 2^11 = 128``, which is 0.5.

Setup broadcasts ``X_i`` and ``U_i`` to the two lanes of column ``i``, and
``Y_j`` and ``D_j`` to the four lanes of row ``j``, together with the
record's opacity and colour.

3.3 Exponent, table and alpha
-----------------------------

Lane ``(i, j)`` completes the exponent and forms alpha.

::

    UD     = floor(U_i * D_j / 2^12)
    E      = max(X_i + Y_j + UD, 0)
    drop when E >= 1424
    idx    = floor(E / 4)                      0 to 355
    ev     = EXP_TABLE[idx]                    12 bits
    p      = opacity * ev
    drop when p < 4096
    alpha8 = floor((p + 2048) / 4096)          1 to 253
    ca_ch  = floor(color_ch * alpha8 / 16)     ch = r, g, b

    EXP_TABLE[n] = 16 floor(256 exp(-(4n + 2) / 256) + 0.5)    n < 178
    EXP_TABLE[n] = floor(4096 exp(-(4n + 2) / 256) + 0.5)      178 <= n <= 355

``ev`` is ``exp(-E)`` in units of 1/4096 and the opacity is in units of
1/255, so ``p < 4096`` is an alpha below 1/255 of the table's value, and
``alpha8`` is ``p / 4096`` rounded to the nearest step of 1/256. The first
entries are 4064, 4000 and 3936, entry 177 is 256, entry 178 is 252 and
entry 355 is 16. Each entry has at most 8 significant bits: the upper
eight of the 12 below entry 178 and the lower eight from there on. The RTL
holds those 8 bits and a flag that tells which, as a case statement
(``rtl/exp_table.sv``) that ``scripts/gen_exp_table.py`` generates from the
formula. The lane multiplies the opacity by the 8 bits and rounds the
product at bit 8 or bit 12 by the flag, which gives the same ``alpha8``
and drop. ``ca`` does not depend on ``T`` and is formed one stage before
the update.

3.4 Blend update
----------------

A fresh pixel reads as ``T = 2048`` and ``C = 0``. ``thresh`` is the
saturation threshold of the tile's framebuffer half. The update uses the
value of ``T`` before the update in both formulas.

::

    if dropped or T < thresh
        T'    = T
        C'_ch = C_ch
    else
        T'    = floor(T * (256 - alpha8) / 256)
        C'_ch = C_ch + floor(ca_ch * T / 128)

    sat = (T' < thresh)

The word is written back in both cases. ``sat`` is the lane's saturation
report for the pixel.

3.5 Drain conversion
--------------------

``bg_ch`` is the background of the tile's half. A group that no slot of
the tile has issued is fresh and converts with ``T = 2048`` and ``C = 0``.

::

    s_ch   = C_ch + floor(T * bg_ch / 8)
    out_ch = min(255, floor((s_ch + 128) / 256))
    A      = floor(((2048 - T) * 255 + 1024) / 2048)

A fresh pixel gives exactly the background with ``A = 0``.

3.6 Choice of formats
---------------------

``T`` has 12 bits because a fresh pixel must read as exactly 1.0. The
integer bit that 1.0 needs leaves 11 fraction bits, and the step of 1/2048
is about one eighth of an output level (1/255).

``C`` has 16 bits with 8 fraction bits of a colour level, and it cannot
overflow. An update adds ``floor(ca T / 128)``, which is at most
``255 alpha8 T / 2048`` because ``ca <= 255 alpha8 / 16``. The same update
lowers ``T`` by ``T - T' >= T alpha8 / 256``. Each contribution is
therefore at most ``255 * 256 * (T - T') / 2048``, and the sum over all
updates of a pixel telescopes to at most ``255 * 256 * (2048 - T) / 2048``,
which is at most 65,280. In real terms, a contribution ``color alpha T``
is at most 255 times ``T - T'``, and the weights ``alpha T`` sum to at most
1. The lanes need no saturation logic. The same bound gives
``s_ch <= 65,280`` in the drain, so the clamp to 255 never acts. It is kept
in the definition.

The exponent has 8 fraction bits, and the table index drops the two low
bits, so the table steps through ``E`` by 1/64 and each entry holds the
exponential at the centre of its step. The table ends at
``E = 1424 / 256 = 5.5625``, where ``exp(-E) = 0.00384`` is below
1/255 = 0.00392. It therefore has 356 entries. Entries 353 to 355 hold 16,
and ``255 * 16 = 4080`` is below the cut, so every ``E`` from 1412 on is
dropped at any opacity.

The cap of alpha at 0.99 holds by construction. ``ev`` is at most
4064 and the opacity at most 255, so ``p`` is at most 1,036,320 and
``alpha8`` at most 253, which is 0.988. The lanes have no clamp.

The saturation threshold resets to 8, which is 1/256. Once ``T`` is below
that, the rest of the list could add at most ``255 * 8 / 2048``, about
0.996 of an output level. A threshold of 0 turns saturation off.

3.7 Precision
-------------

The fixed-point terms err as follows, against exact arithmetic on the
decoded inputs.

* ``X`` and ``Y`` are truncated to 1/256, so each errs by less than 1/256
  in ``E``.
* ``U`` is truncated to 2^-16. The error is multiplied by ``D``, which
  reaches 16,624/16 = 1,039 pixels, so it can reach
  ``2^-16 * 1039 = 0.0159`` in ``E``, about one table step. For offsets
  within the tile (16 pixels) it stays below 0.00025.
* ``UD`` is floored to 1/256.
* In all, ``E`` errs by less than ``3/256 + 0.0159 = 0.0276``, a relative
  error below 2.8% in ``exp(-E)``.
* Below entry 178 the table differs from ``4096 exp(-E)`` by at most
  36.5/4096 (2.3/256), largest near ``E = 0`` where entry 0 is 4064. From
  entry 178 on it differs by at most 3.4% of ``exp(-E)``, largest near
  entry 345, which holds 19.
* The cut is exact on the table's value. Against the alpha of the exact
  ``E``, ``opacity exp(-E) / 255``, every alpha below 0.969/255 is dropped
  and every alpha from 1.028/255 on is kept. These bounds come from the
  table alone, taken over every opacity and every ``E`` of each entry's
  step. With the error of ``E`` above they widen to 0.94/255 and
  1.06/255.
* ``alpha8 / 256`` stands for an alpha of ``alpha8 / 255``, so a kept
  alpha is blended 0.4% low. It is rounded to the nearest 1/256, which
  adds at most 1/512, and carries the table's error times the opacity. A
  kept alpha at the cut, 1/255, is blended as 1/256.
* Each update truncates ``T`` by less than 1/2048 and each colour sum by
  less than 1/256 of a level, and the truncation of ``ca`` costs less than
  1/16 of a level times ``T``.

A saturated term keeps every sum within its width, but ``E`` is then not
meaningful. It is still defined by the formulas above, and the reference
model follows them.

3.8 Negative exponent
---------------------

The three terms of ``E`` are computed from a conic rounded to binary16, and
for a thin splat that rounding can make the quadratic form indefinite, so
``E`` falls below 0 near the splat's axis although the true exponent is
positive. For example, sigmas of 200 and 1 pixels with the long axis along
(3, 1), centred at (-150, -50) pixels, round to ``a = 0.100037``,
``b = -0.300049`` and ``c = 0.899902``. At pixel (0, 0) the terms are
``X = 1125.41``, ``Y = 1124.88`` and ``UD = -2250.37``, so ``E = -0.076``,
where the true value is 0.31. A negative ``E`` is taken as 0 and reads
table entry 0. Dropping the pixel instead would leave holes along long
thin splats, such as lane markings, and a wrapped table index would do the
same. For a positive-definite conic the clamp acts only where the rounding
error of ``E`` exceeds the true exponent, which is near the axis. There
``exp(-E)`` reads 1 where the true value lies between ``exp(-d)`` and 1,
``d`` being that error. A conic that is not positive definite, or holds an
infinity or a NaN, describes no Gaussian and is outside the record's valid
range. The formulas still define its result, and the clamp then gives
table entry 0 wherever ``E`` is negative (``a = c = -1.0`` gives alpha 253
at every pixel of its mask). The terms and their sum keep 38 bits, so the
clamp acts on the exact sum.

4 Issue, saturation and drain
=============================

4.1 Tiles and halves
--------------------

Tiles alternate between the two framebuffer halves, starting with half 0
after a core reset. A tile claims its half when its first record starts to
issue. It waits until that half is free, which is when the previous tile
in that half has been read by its drain. At the claim, the half takes a
copy of the configuration (background and threshold) that the core holds.
The tile uses that copy throughout, both for blending and for its drain.

All state that belongs to a tile is kept per half: the saturation flags,
their reduction, the all-saturated bit, the fresh flags and the
configuration copy. Every slot, lane report and drain read carries its
half, and masking and discard use the flags of the record's own half.

4.2 Issue order
---------------

Every cycle is a slot, and setup issues one pixel group or a hole in each.
For each record:

1. If the all-saturated bit of the half is set when the record starts,
   the record is discarded. It takes one slot and issues nothing.
2. Otherwise the issue mask is the subtile mask less the subtiles whose 16
   pixels are all saturated. A record with an empty issue mask takes one
   slot and issues nothing.
3. Otherwise each subtile of the issue mask issues in ascending order, its
   top group in one slot and its bottom group in the next.

The first record of a tile is neither masked nor discarded. The last slot
of the record with ``tile_end`` carries ``tile_end``. While records are
available, the records of a tile issue back to back, the first slot of
one directly after the last slot of the previous.

A Gaussian touching ``k`` subtiles therefore takes ``2k`` slots, and a
record that issues nothing takes one.

4.3 Saturation and discard
--------------------------

Each half has a saturation flag for each of its 256 pixels. A lane report
with ``sat`` set sets the flag, and the flags of a half are cleared when
its drain ends. A subtile is saturated when its 16 flags are set, and the
half is all saturated when all 256 are.

The flags reach setup after a pipeline delay. A record sees the saturation
that a slot reports when its first slot comes 16 or more slots after that
slot, and not earlier. Holes count among these slots. The delay changes
only cycle counts, never the image. The image rests on each lane's own
check of ``T`` against the threshold, and a saturated pixel is left
unchanged whether or not its subtile was masked.

The same delay decides how the subtiles of a record split between issued,
skipped and discarded. The reference model applies it and gives these
counts exactly when it is given the holes ahead of each record. The holes
depend on when records arrive at the west port, so the counters are not
predicted from the records alone.

4.4 Fresh flags
---------------

A fresh flag for each group of each half stands in for clearing the
framebuffer. All flags of a half are set at reset and when the half is
freed. A slot reads and clears the flag of its group at issue and carries
it to the lanes, which then read ``T = 2048`` and ``C = 0`` in place of
the SRAM word. No SRAM word's content is used before it is written, and no
clearing write competes with blending.

Every lane writes its word back for every issued group, unchanged where
alpha is dropped or the pixel is saturated. One flag per group can clear
only because of this, since otherwise a lane that dropped alpha would
keep a word from an older tile.

4.5 Drain
---------

Tiles drain in order. A drain reads the 32 groups of its half in address
order, and each read carries the group's fresh flag. A drain read
takes a read slot only when all of the following hold:

* issue left the slot free (a hole),
* the tile's last write has landed,
* the east side has a credit (section 6.3).

Issue waits for a drain only while it waits for the half that is
draining or has nothing to issue, and each such cycle frees a read slot
nine cycles later. Blending therefore always has the read port first. A
long list can delay a drain but never starve it, because the next tile but
one cannot claim the draining half and leaves holes while it waits. When
the last group has been read, the half's saturation flags are cleared, its
fresh flags are set and the half is free.

5 Transmittance loop
====================

Consecutive Gaussians that hit the same group must be applied back to
back by each lane. The slot timing below fixes where each step happens.
Edges are counted from the edge at which setup's issue register takes the
slot.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 0
     - Slot in setup's issue register, seen by ``tile_ctrl``
   * - 1
     - Fresh flag of the slot returned by ``tile_ctrl``
   * - 5
     - Broadcast registers valid at the lanes
   * - 6 to 8
     - Lane pipeline (exponent, table, alpha, colour times alpha), read
       address registered at edge 8
   * - 9
     - Framebuffer samples the read address (the slot's read slot)
   * - 10
     - Read data registered in the lane
   * - 11
     - Update result and saturation report registered
   * - 12
     - Framebuffer samples the write

The read of slot ``m`` at edge ``m + 9`` cannot see the writes of slots
``m - 1``, ``m - 2`` and ``m - 3``, which land at edges ``m + 11``,
``m + 10`` and ``m + 9`` (a read and a write at the same edge return the
old word). Each lane keeps its last three update results with their half
and address. The update stage takes its input, in order of priority, from
the fresh value when the slot's flag is set, from the newest of the three
results with the same half and address, or from the registered read data.

Slots of the same group are never adjacent. Within a record every group
is distinct, and a record ends on a bottom group while the next starts on
a top group, so the shortest distance is two slots.

The update stage holds a 12x8 product and three colour multiply-adds, and
every one of its inputs starts at a register. At the slow corner it has
about 1,111 - 33 (uncertainty) - 60 (clock to output) - 25 (setup) - 20
(clock reconvergence) = 970 ps, or about 870 ps before the aging derate of
1.113. The framebuffer's read data is registered before the stage because
an SRAM launch starts at 218 ps clock to output (254 ps with its derates).
The worst update-stage path of the placed design is recorded in runs/02.

6 Latency and throughput
========================

6.1 Latency
-----------

The specification's latency limit is 96 cycles from a tile's last record
accepted west to that tile's last beat east. It applies with
``east_ready`` high and nothing ahead or behind, even when the last
Gaussian covers all 16 subtiles. Nothing ahead means that, when the last
record is accepted, no earlier record of this tile or another is waiting
to issue or issuing, and every earlier tile has been read by its drain,
however long ago the earlier records arrived.

The budget below follows the slot timing of section 5 for that case, with
the last record transferred west at edge ``A``.

.. list-table::
   :header-rows: 1
   :widths: 62 14 12

   * - Step
     - Edge
     - Cycles
   * - Record at the list buffer's output (``west_if`` register, SRAM
       write and read, prefetch queue)
     - A + 4
     - 4
   * - First slot of the record in setup's issue register
     - A + 5
     - 1
   * - Last of its 32 slots, carrying ``tile_end``
     - A + 36
     - 31
   * - Last group's write lands in the framebuffers
     - A + 48
     - 12
   * - First drain read
     - A + 49
     - 1
   * - Last drain read
     - A + 80
     - 31
   * - Read data registered, pixel converted, beat pushed into ``east_if``
     - A + 83
     - 3
   * - Last beat transferred east
     - A + 84
     - 1
   * - Total
     -
     - 84

The budget leaves 12 cycles against the limit. Records that arrived long
before the last one do not add to it, because the list buffer hands the
writer's SRAM to the reader as soon as the reader's is empty. The bench's
latency run measures the figure, see runs/.

6.2 Throughput
--------------

The rule for throughput is ``max(1, 2k)`` cycles for every record plus 32
cycles for every tile, where ``k`` is the number of subtiles that the
reference model issues for the record (0 for a discarded record). For that
count the model sees saturation with the delay of section 4.3, and it
takes the records of a tile in consecutive slots, with no holes between
them.

The rule follows from the framebuffer read port, which serves one issued
group or one drain read a cycle. A record takes ``2k`` slots, or one slot
when it issues nothing, and a drain takes 32 read slots. Holes left by
records that issue nothing can also carry drain reads, so the rule is
slightly generous there. The specification's limit holds the ratio of rule
cycles to measured cycles to at least 0.98 over a workload of at least
20,000 rule cycles. The measured ratio is in runs/.

6.3 Drain credits and east storage
----------------------------------

``tile_ctrl`` counts the drain reads in flight, from the edge that
registers the read to the edge at which its beat is transferred east. It
registers a new drain read only while the registered count is below 6.
The loop for one credit is below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - e
     - Drain read registered, count raised
   * - e + 1
     - Framebuffer samples the read
   * - e + 2
     - Read data registered
   * - e + 3
     - Pixel converted and registered
   * - e + 4
     - Beat pushed into ``east_if``
   * - e + 5
     - Beat transferred east, count lowered
   * - e + 6
     - Next drain read that the freed credit allows

A credit returns every six cycles, so one beat a cycle needs six credits,
and ``east_if`` holds six beats so that no beat is lost when
``east_ready`` falls. With two beats of storage the drain would send two
beats in six cycles.

7 Clocks and resets
===================

The clocks are listed below. They are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Clocks
   * - ``clk_core``
     - 900 MHz (1.111 ns), or 1 GHz (1.000 ns) in the faster grade
     - 100 MHz
     - Everything but the register block
   * - ``clk_reg``
     - 100 MHz (10 ns)
     - 100 MHz
     - The register block

The setup uncertainty is 33 ps on ``clk_core`` and 300 ps on ``clk_reg``,
and the hold uncertainty is 8 ps on both. Each lane and the list buffer's
registers run on a gated clock from a ``clock_gate``. The lane's gate also
clocks its framebuffer, while the list buffer's SRAMs may stay on
``clk_core``. Wide data registers that load far less often than every
cycle have a gate of their own, listed below. Each such gate is open
exactly at the edges at which its registers load, and each enable implies
that of the unit's gate where the unit has one, so the registers hold the
same values at every edge at which they are read. A framebuffer's read port is enabled only at the edges at
which it samples the read of an issued group or of a drain read. A lane's
clock gate is enabled only while the core is in reset or while the lane
holds a broadcast, a drain read or a result in its pipeline, so a lane
with no work receives no clock edge. Neither rule can be seen at the
ports, and both save power alone. The ``clk_core`` tree enters at the
north edge centre, and ``clk_reg`` has a small tree at the register block.

The data registers with a gate of their own are given in the table below.
None of them has a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Registers
     - Bits
     - Gate open at the edge that
   * - ``east_if`` entries 0 to 4
     - 256 each
     - writes a beat into that entry
   * - ``east_if`` output register
     - 256
     - loads a beat that will be valid after the edge, or is in a core
       reset with beats queued
   * - ``list_buffer`` write data
     - 128
     - registers a write request
   * - ``list_buffer`` queue entries 0 to 3
     - 128 each
     - pushes a record into that entry
   * - ``west_if`` hold register
     - 128
     - moves a record from the input register into it
   * - Each lane's drain, convert and pixel stages
     - 25, 25, 32
     - has a valid drain read, drain stage or convert stage at its input

A gate that stays closed changes only what a register holds while nothing
reads it. At the ports, only ``east_data`` while ``east_valid`` is low
differs from a design without these gates: it keeps the last beat instead
of following the lanes, and it has no meaning then.

Each domain has an active-low reset pin, ``core_rst_n`` and ``reg_rst_n``,
driven from a register on the domain's clock, so that it changes only just
after an edge (150 ps for ``core_rst_n`` and 5 ns, the register port's
budget, for ``reg_rst_n`` at most, measured like the port budgets). Each domain has a ``reset_sync``
that asserts its output as soon as the pin falls and releases it at the
second clock edge after the pin rises. Its two flops are
the only flops with an asynchronous clear. Every other flop takes a
synchronous reset from the domain's synchronized reset, so every flop can
be a mux-scan flop. The synchronized reset is ORed into the enable of every
clock gate in front of registers with a reset, so these are clocked, and
reset, throughout a reset.
``west_ready`` and ``east_valid`` are their registers ANDed with
``core_rst_n`` itself, so they fall when the pin falls, without waiting for
a clock edge, and no record or beat moves at the next edge. The registers
are held clear until the synchronized reset releases, so the outputs stay
low until then. The paths from the pin to these outputs are timed against
the ports' output budgets, which is why the pin must be driven
synchronously. A pin that fell at an arbitrary time could change these
outputs inside a running neighbour's setup window.

``reg_ack`` is a plain register. The register port's budgets of 5 ns each
way leave no room for a timed path from ``reg_rst_n`` through the block to
``reg_ack`` within one ``clk_reg`` period. An acknowledge given at the edge
before ``reg_rst_n`` falls has already served its access, and it
completes that access at the requester's next edge. The reset clears
``reg_ack`` at its first edge, and no acknowledge is given in reset.

In ``test_mode`` the synchronizers are bypassed and the pins act
directly.

A reset pulse must last at least four cycles of its domain's clock, with
that clock running. Shorter pulses are outside what the testbench checks.
Either reset may be asserted alone, in any cycle, in mid-traffic.

A core reset alone discards every record and tile in flight, including a
tile that is partly sent east. It clears the counters, marks the core's
configuration invalid, sets every fresh flag and clears every saturation
flag. No partial tile leaves afterwards, and the first tile after the reset
uses half 0, although which half a tile uses is not visible at the ports.
The sort unit and the compositor are not reset with the
core, so the core realigns with both. At the west port it discards every
record after the reset until one with ``tile_start`` set, which starts
the first tile. The discarded records count as accepted and, from
release 1.3, in ``REALIGN_DISCARDED`` (section 14), and do nothing else. At the east port, ``east_first`` is a register that is high, from
the first edge of a core reset on, exactly when the beats transferred
since the end of the last core reset fill whole tiles, so the first beat after a reset that cut a tile short is
marked as the start of a tile. The core accepts no record until it has received a
configuration copy again (section 8.1). The register port keeps working,
and a counter read returns 0 while the core is in reset.

A register reset alone returns BACKGROUND and SAT_THRESHOLD to their reset
values and abandons a counter read in progress. The core keeps blending
and draining. The reset values are sent to the core as a configuration
transfer, and tiles that claim their half before they arrive use the
previous configuration.

The interface specification gives what each port does during and after
each reset.

8 Crossings
===========

All signals that cross between the domains are listed below. Every single
bit crosses through a two-flop ``sync_2ff``, and every multi-bit value is a
held bus that is read only after its qualifying signal has been
synchronized.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Kind
   * - ``cfg_toggle``
     - reg to core
     - Toggle, flipped at the start of each configuration transfer
   * - ``cfg_bus_bg``, ``cfg_bus_thresh``
     - reg to core
     - Held bus, loaded with the toggle
   * - ``cfg_ack``
     - core to reg
     - Level, equal to the last toggle that the core has taken
   * - ``cfg_want``
     - core to reg
     - Level, high from the end of a core reset until the core holds a
       configuration
   * - ``cnt_req``
     - reg to core
     - Toggle, flipped at the start of each counter read
   * - ``cnt_select``
     - reg to core
     - Held bus, loaded with the toggle
   * - ``cnt_ack``
     - core to reg
     - Level, equal to the last request that the core has served
   * - ``cnt_data``
     - core to reg
     - Held bus, loaded with the acknowledge
   * - ``core_in_reset``
     - core to reg
     - Level, the inverted synchronized core reset

Every path into a synchronizer's first stage and every held bus carries a
``set_max_delay`` of one ``clk_core`` period, 1.111 ns or 1.000 ns by
speed grade, which is the specification's bound for a crossing. A receiver takes a held bus at least
two of its own clock edges after the qualifying signal reached its
synchronizer. The bus changes at the same sending edge as that signal and
settles within one ``clk_core`` period, the shorter of the two periods, so
it is stable when it is taken.

8.1 Configuration
-----------------

The register block starts a configuration transfer when no transfer is in
flight (its toggle equals the synchronized acknowledge) and any of the
following holds:

* its own reset has ended since the last transfer,
* BACKGROUND or SAT_THRESHOLD has been written since the last transfer,
* the synchronized ``cfg_want`` is high.

At the start it loads the bus with the current BACKGROUND and
SAT_THRESHOLD and flips the toggle. The core compares levels, not edges.
Whenever the synchronized toggle differs from its acknowledge, it takes the
bus into its configuration register, sets the acknowledge to the toggle
and marks its configuration valid. A write made in the cycle a transfer
starts is sent by the next transfer.

The handshake survives a reset of either side alone:

* A register reset sets the toggle to 0. A toggle of 1 returns to 0 at the
  first edge of the reset, and the bus takes the reset values at that
  edge. A toggle already at 0 leaves the bus with the last transfer's
  values. If the core's acknowledge is 1, the core sees a difference and
  takes the bus. When the reset ends, the register block sends the reset
  values once more. Either way the core ends on the values that a read
  returns.
* During a core reset the acknowledge follows the synchronized toggle, so
  every transfer counts as finished and the register block sends pending
  writes at once. The reset marks the configuration invalid, and
  ``cfg_want`` rises when the reset ends and makes the register block start
  a transfer with the register values of that moment. A bus left from
  before the reset is therefore never taken as the first copy. No step
  waits for an edge of the other side, so none can be missed.
* The synchronizers have no reset. They show the other side's level at all
  times, including the first cycles after their own domain's reset, and no
  gate sits in front of a first stage.
* The bus changes only at an edge that flips the toggle, which is the
  start of a transfer or the first edge of a register reset that finds the
  toggle at 1. Two such edges are at least one ``clk_reg`` period apart.
  While ``clk_core`` runs, the core takes a bus within five ``clk_core``
  periods of its toggle's flip, in reset or out of it, well before the bus
  can change again. A register reset must therefore begin with
  ``clk_core`` running for at least five periods, or a transfer still in
  flight could be taken while the reset changes its bus.

The delays that follow from this at the ports are given in the interface
specification, section 8.

8.2 Counter snapshot
--------------------

A counter read flips ``cnt_req`` and loads ``cnt_select`` when no snapshot
is in flight (the request equals the synchronized acknowledge). When the
synchronized request differs from its acknowledge, the core registers the
selected counter into ``cnt_data`` and sets the acknowledge to the
request. The read completes with ``cnt_data`` when the synchronized
acknowledge equals the request. It completes with 0 at once when the
synchronized ``core_in_reset`` is high at its start or while it waits.

``cnt_select`` and ``cnt_data`` change only at an edge that flips their
qualifier, in reset as well. A register reset sets the request to 0, and
``cnt_select`` takes 0 at the same edge when the request was 1. If the
core's acknowledge is 1, the core answers with a snapshot that is not
read, which makes the channel idle again. A read that finds the channel
busy waits for this before it starts.

During a core reset the acknowledge follows the synchronized request, and
``cnt_data`` takes 0 at each edge at which the two differ. A request that
reaches the core during its reset is therefore answered with 0, and a
snapshot that the core took before the reset stays on the bus. A read in
flight completes with 0, through ``core_in_reset`` or through that answer,
or with the snapshot taken before the reset. A minimum core reset of four
``clk_core`` cycles is shorter than a ``clk_reg`` period and may pass
unseen by the ``core_in_reset`` synchronizer. The outcome is then still
one of these two. The channel is idle when a core reset ends.

9 Test
======

Scan is full. After the floorplan, every flop but the two of each reset
synchronizer is swapped for an ``SDFH*`` mux-scan flop, whose QN output
makes the chains invert. The flops are stitched into eight chains by
placement after the first global placement. Chains 0 to 6 hold the
``clk_core`` flops and are balanced, and chain 7 holds the ``clk_reg``
flops. No chain ends on a synchronizer's first stage.

The clock gates are ICG cells (``ICGx1_ASAP7_75t_L``) behind
``clock_gate``: one for each lane and one for the list buffer's registers,
and the data register gates of section 7, 45 in all. ``scan_en`` drives
their test enable, so every gated flop shifts.

The scan flops have only an inverted output. A register whose name ends
in ``_n`` stores the complement of the value that its logic reads, so that
a chain of registers that copy one another, or a register that drives the
ports or the macros, needs no inverter behind the flop. Such registers
alternate in the lanes' colour, opacity and word chains, for example
``product_color_n`` and ``lookup_color``.

The modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Definition
   * - ``func``
     - ``scan_en`` and ``test_mode`` low. ``clk_core`` at 900 MHz and
       ``clk_reg`` at 100 MHz.
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high. Both clocks at 100 MHz. The
       reset synchronizers are bypassed, so the tester owns both resets.

The scan ports have budgets in ``shift`` alone, 5.0 ns each way, half the
shift period as on the register port. In ``func`` the scan inputs reach
only the flops' scan pins, and each ``scan_out`` is gated by ``scan_en``,
so it is 0.

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle with a 2:1 aspect, its long axis west to east.
It is sized for 53% utilization of the scan-swapped standard cells and the
macros over the core. The scan swap adds about 0.07 um\ :sup:`2` a flop, so
the area is taken from the swapped netlist. The derivation at
``LANES = 8`` is below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um\ :sup:`2`)
   * - Two ``fakeram_256x128``, 16.72 x 84 um each
     - 2,809
   * - Eight ``fakeregfile_64x64``, 8.36 x 28 um each
     - 1,873
   * - Scan-swapped standard cells, about 50,000 at about 0.127 each
       (estimate)
     - 6,350
   * - Sum
     - 11,030
   * - Core area at 53%
     - 20,810
   * - Outline at 2:1
     - about 204 x 102 um

The plan's estimate above gave about 204 x 102 um. The first synthesis
gave 75,005 cells and 11,372 um2 of scan-swapped cell area, so the same
rule sets the outline at 246.24 x 123.12 um (runs/01, runs/02). With the
RTL frozen, the outline is fixed at these 456 rows, and the specification
bounds it: a die area of at most 30,320 um\ :sup:`2` and a width over
height between 1.99 and 2.01.

10.2 Macros and regions
-----------------------

The macros are placed by a script that finds them by name, as below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Macros
     - Size (um)
     - Place
   * - List buffers 0 and 1
     - 16.72 x 84
     - West third, side by side, pin edges facing each other across the
       list buffer's control channel
   * - Framebuffers of lanes 0 to 3
     - 8.36 x 28
     - One row along the north edge, column ``i`` above lane ``i``,
       read-data pins towards the lane
   * - Framebuffers of lanes 4 to 7
     - 8.36 x 28
     - One row along the south edge, column ``i`` below lane ``4 + i``,
       mirrored so the read-data pins face the lane

The macros have their pins on M4 along one edge. They take R0, MX, MY or
R180, never a quarter turn, so their M4 pins stay on a horizontal layer.

The regions run west to east: ``west_if``, the list buffers, setup and
``tile_ctrl``, the lane array, then ``east_if``. The lane array consists of
four column slices. Slice ``i`` holds lanes ``i`` and ``4 + i``, so the
column terms stay inside a slice and the row terms run along the north or
south half. The register block sits at the north edge centre.

10.3 Pins
---------

The ports sit on the edges below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - West
     - ``west_valid``, ``west_data``, ``west_ready``
   * - East
     - ``east_valid``, ``east_data``, ``east_ready``
   * - North
     - ``clk_core``, ``core_rst_n``, ``clk_reg``, ``reg_rst_n``, every
       ``reg_`` port, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
   * - South
     - None

10.4 Halos for hold buffers
---------------------------

Every SRAM input needs about 30 ps more hold at the fast corner than its
path gives, which is about three hold buffers each. The ten macros have
1,412 inputs (138 on each list buffer and 142 on each framebuffer), so
repair adds about 4,200 buffers. With ``HB1xp67`` cells (0.058
um\ :sup:`2`), that is about 25 um\ :sup:`2` at each macro's pin edge,
which a strip of about 2 um along a framebuffer's 28 um edge holds at
under 50% density. The halos and channels leave that room. Clocking the
SRAMs slightly ahead of their registers would cut these buffers and ease
the read paths, and the layout may use it. The hold-buffer count after
repair is in runs/.

11 Power
========

The power grid uses the layers below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5
     - Vertical straps that cross the SRAMs' M4 supply pins
   * - M6, M7
     - Via stacks only, which leaves these layers to the clock trunks and
       long signals
   * - M8
     - Horizontal straps
   * - M9
     - Vertical straps, which are the block's supply pins

The static IR drop limit is 3% of 0.63 V, 18.9 mV, on each rail, at the
slow corner in ``func``. It is measured from the block's M9 pins. The
macros are taken at the power figures below, which are estimates because
the SRAMs have abstract, typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeregfile_64x64``
     - 8
     - 1.2
     - 9.6
   * - ``fakeram_256x128``
     - 2
     - 3.0
     - 6.0
   * - All macros
     -
     -
     - 15.6

The standard cells' power comes from the activity of the bench's workload
run, see runs/.

12 Grade and corners
====================

The ten-year automotive grade tightens the kit's sign-off and relaxes
nothing. It is one script, ``constraints/grade.tcl``, sourced by the
constraints of both modes and by the flow. Sign-off runs SS (0.63 V,
100 C), TT and FF. The derates are below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 20 18

   * - Corner
     - Standard cells, late
     - SRAM macros, late
     - Early
   * - SS (setup)
     - 1.113 (1.05 x 1.06) on data and clock paths
     - 1.166 (1.10 x 1.06)
     - 0.95, SRAMs 0.90
   * - FF (hold)
     - 1.05 on data paths, 1.0815 (1.05 x 1.03) on clock paths
     - 1.10
     - 0.95, SRAMs 0.90

Nets are derated by 0.95 early and 1.05 late at every corner. The SRAMs
carry 10% in place of the 5% OCV because their only Liberty view is
typical.

The maximum transition is 90 ps on data nets and 60 ps on clock nets at
the slow corner. The same values are set at the other corners, where they
are easier to meet. Every clock net above the leaf level routes on M6
and M7, apart from the vias down to its pins, and the leaf nets use M2 to
M5. A net that feeds tree buffers and clock gates alone, which the tree
builder can leave on its upper levels, is routed on M6 and M7 like a
trunk. The flow's clock-route report gives the trunk wire
length per layer.

Synthesis maps to LVT cells first. SLVT cells enter only through repair
and may make up at most 28% of the cells.

The sign-off command times the layout with the derates that the
constraints set, and holds clock pins to 60 ps only at the typical corner.
An own script, ``scripts/grade_timing``, therefore checks the grade on the
extracted layout as part of ``make signoff``. It extracts the final layout
once and times each mode at SS and at FF in a session of its own. It fails
on any of the following:

* negative setup slack at SS or hold slack at FF,
* a clock pin over 60 ps or any other pin over 90 ps at SS,
* a constraint set that derates less than the grade. The 200 worst
  endpoints are timed again with the derates of the table above, which the
  script holds as numbers of its own, and no endpoint may be better with
  the constraints' derates than with these.

The routing's ECO stage gives a clock net with a pin over 55 ps at SS a
stronger driver, since timing repair leaves clock nets alone.

13 Lane count
=============

``LANES`` may be 8 or 4. At 4, each lane covers one column of a group,
and a group takes two slots, row 0 then row 1, each with its own row
terms. The items that change are below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``LANES = 8``
     - ``LANES = 4``
   * - Slots per subtile
     - 2
     - 4 (top row 0, top row 1, bottom row 0, bottom row 1)
   * - Framebuffers
     - Eight ``fakeregfile_64x64``, 8.36 x 28 um
     - Four ``fakeregfile_128x64``, 8.36 x 33.6 um
   * - Framebuffer address
     - ``{half, group}``
     - ``{half, group, row}``
   * - Fresh flags
     - One per group and half
     - One per group, row and half
   * - Drain reads per tile
     - 32
     - 64
   * - East beat
     - One push into ``east_if``
     - Two pushes (row 0, then row 1), one credit per beat
   * - Throughput rule per record and tile
     - ``max(1, 2k)`` and 32
     - ``max(1, 4k)`` and 64
   * - Latency by the budget of section 6.1
     - 84 cycles
     - 148 cycles
   * - Outline
     - about 204 x 102 um
     - about 178 x 89 um
   * - ID register, bits 7:0
     - 8
     - 4

The beat format at the east edge does not change. Note that at
``LANES = 4`` the latency budget exceeds the specification's limit of 96
cycles, so only ``LANES = 8`` meets it.

13.1 Planned size
-----------------

The planned size is ``LANES = 8``, at about 75,000 synthesized and
100,000 placed standard cells. It replaces the first estimate of 50,000
placed cells, which four lanes would come nearer. Four lanes miss the
latency bound (148 cycles against 96) and halve the throughput of eight
pixel evaluations a cycle, so they are not used. The ceiling of 100,000
synthesized cells stands. The first synthesis at eight lanes gave 75,005
cells against the estimate (runs/01). At the smaller outline the list
buffers (84 um) leave 5 um of the core's height beside them.

14 Release 1.3: realignment discard counter
===========================================

14.1 Function
-------------

Release 1.3 adds the counter ``REALIGN_DISCARDED`` at 0x28 (interface,
sections 6.1 and 6.2). It counts each record that is transferred west and
discarded while the block realigns after a core reset (interface, section
3.3). Such records are still counted in ``RECORDS_ACCEPTED``, and
``RECORDS_DISCARDED`` keeps counting the records of saturated tiles. The
counter is reset by ``core_rst_n`` and read through the counter snapshot
of section 8.2, like the other counters. The ID's revision field becomes
0x02. A read of 0x28 takes a counter read's time, where release 1.2
answered it at once with 0 as an unmapped address. Ports, constraints,
throughput, latency and the timing of every other access do not change.

Release 1.2's RTL, testbench and model stay as they are, so that the
release 1.2 layout still builds from them. The change is kept as patches
in ``eco/`` that make applies to copies under ``build/eco/src``.

14.2 RTL change
---------------

The change touches three units and the top's wiring, as below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - ``west_if``
     - New register ``realign_discard_q``, set in the cycle after a
       transfer (``west_valid`` and ``ready_q``) while ``in_step_q`` is low
       and ``tile_start`` is low. It is timed exactly like ``accepted_q``,
       so a discarded record reaches both counters at the same edge.
   * - ``perf_counters``
     - New event register ``realign_discarded_event_q`` and the 32-bit
       counter ``realign_discarded_q``. The snapshot's select takes code 6
       for it, so the next-state logic of ``cnt_data_q`` changes.
   * - ``reg_block``
     - The counter range ends at 0x28 instead of 0x24, which changes the
       next-state logic of ``state_q``, ``ack_q``, ``cnt_req_q``,
       ``cnt_select_q`` and ``rdata_q``. ``ID_VALUE`` takes revision 0x02.
   * - ``rast_tile``
     - One net, ``realign_discarded``, from ``west_if`` to
       ``perf_counters``.

No other unit's RTL changes, and none of the three drives a changed
combinational path out of its unit: their outputs to other units and to
the ports come from registers. Only registers of these units can
therefore have a new next-state function.

14.3 ECO on the routed layout
-----------------------------

The layout of release 1.2 carries no spare cells, so the change is an
all-layer ECO on its routed database. The ECO netlist is formed as
follows.

1. The patched RTL is synthesized with the script and constraints of
   release 1.2, held to the choices of operators and polarities that the
   frozen build made, which a second build of the frozen RTL records.
   This netlist is ``files.synth`` of the ECO's sign-off.
2. The input pins of the three units' registers are compared between
   the two syntheses, with registers paired by their RTL names. A pin
   whose cone is the same in structure, or is proved equal by ABC's
   combinational equivalence check with the registers and ports as free
   inputs, keeps its logic. New registers and the other pins take their
   cones from the new synthesis.
3. A cone is copied down to the first net whose function the routed
   layout already has, found by structure, or by value under random
   patterns once ABC proves it equal, and is connected there. Buffers are left out, since
   repair adds what the wires need.
4. Logic that only the replaced cones read is removed.

Synthesis places its registers and logic differently each run, so cones
of unchanged registers are never copied. The plan of the first run gave
34 new flops, about 270 logic cells, 41 rewired register pins (32 of
``cnt_data_q`` and 9 of ``reg_block``) and about 300 new nets, reading
about 250 nets of the layout.

14.4 Placement, clock and scan
------------------------------

Fill is taken out, and every start cell is locked. Each new cell starts
at the mean position of the cells it connects to and is legalized into
free sites, so the new counter lies beside ``perf_counters``' other
counters, the event register beside ``west_if`` and the decode beside
``reg_block``. No start cell moves. Fill goes back into the gaps that
remain.

The new flops are ``SDFH*`` scan flops, like every other. Each hangs on
the nearest ``clk_core`` leaf net that has at most 22 sinks, so the tree
gains no buffer and its trunks stay on M6 and M7. The flops join chains 0
to 6, the ``clk_core`` chains, the shortest chain first. Each goes between
the two neighbours of its chain whose link passes nearest, and takes its
``scan_en`` branch from the following flop. Chains 0 to 6 grow from
1,707 and 1,708 flops to 1,712 and 1,713, so they keep their spread of one
flop, and chain 7 keeps its 157.

14.5 Repair and routing
-----------------------

Start cells keep their size and place, and nets that the change did not
touch are held. Repair then works on the new and touched nets alone: slew
and load, setup, and hold at the fast corner in both modes. The touched
nets lose their wires and are routed again, globally and in detail.

The estimate of rerouted nets, made before the first ECO run, is about
1,000: about 300 new nets, about 250 layout nets that gain a load or
lose one, about 80 clock leaves, scan links and enables, and about 350
neighbouring nets that the detailed router moves around the new pins.
The ECO's goal holds ``nets_rerouted`` to twice that, 2,000.

14.6 Goals
----------

The ECO's own goals are below. Every limit of the specification holds
as well.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Bound
   * - ``cells_added``
     - At most 600
   * - ``nets_rerouted``
     - At most 2,000
   * - ``setup_slack_ns`` (func, SS, with the derates)
     - At least +0.040
   * - ``hold_slack_ns``
     - At least +0.005
   * - ``power_mw`` on the workload
     - At most 86.3

15 The 1 GHz speed grade
========================

15.1 Grades
-----------

The SoC's faster part clocks the tile at 1 GHz. Release 1.4 is one layout
for both grades. It is built to the 1 GHz constraints and signed off twice
from the same database: at 1 GHz against the 1 GHz limits, and at 900 MHz
against the specification's limits. Only the ``clk_core`` period of mode
``func`` differs between the grades, with the crossing bounds of section 8
and the longest max delay at one ``clk_core`` period in both modes. The uncertainties,
derates, transitions, layers, IR drop, SLVT share, latency in cycles,
throughput, outline and port budgets are the same at both grades. The port
budgets are absolute (west 500 ps, east 560 ps, register port 5.0 ns), so
the tile keeps 111 ps less of each port path at 1 GHz. Scan shift stays at
100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Grade
     - ``clk_core`` period
     - Constraints
     - Sign-off configuration
   * - 900 MHz
     - 1.111 ns
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``signoff/rast_tile.toml``
   * - 1 GHz
     - 1.000 ns
     - ``constraints/func_1ghz.sdc``, ``constraints/shift_1ghz.sdc``
     - ``signoff/rast_tile_1ghz.toml``

The outline, the ten SRAMs, the pins and the register map are release
1.3's, so the LEF pins and the pin map of release 1.4 equal release 1.3's
byte for byte. The floorplan and the macro placement change only where a
report of a 1 GHz layout gives the reason, recorded here.

15.2 Update stage at 1 GHz
--------------------------

At the slow corner the update stage of section 5 has about
1,000 - 33 - 60 - 25 - 20 = 862 ps, or 775 ps before the aging derate of
1.113, against 970 and 870 ps at 900 MHz. Release 1.3 closes at 900 MHz
with its worst paths about 80 ps inside the period, so at 1 GHz they are
about 30 ps short before the +20 ps goal, or about 50 ps short with it,
about 5% of the stage.

15.3 Path families
------------------

The table below gives the worst setup slack of each path family on release
1.3's routed layout at SS with the derates, read by
``scripts/path_families.py`` (make path-families) with the parasitics of
the release, at both periods. The column "to gain" is what the family must
gain to reach the goal of +20 ps at 1 GHz. Endpoints are those below
+20 ps at 1 GHz. These timing figures rest on the SRAMs' typical-only
views where a path starts or ends at an SRAM, and are estimates there.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 10 10 30

   * - Family
     - 1.111 ns, ps
     - 1.000 ns, ps
     - To gain, ps
     - Endpoints
     - Means
   * - Lane ``wr_word`` and the forwarded 12x8 multiply
     - +89.8
     - -21.2
     - 41
     - 79
     - Sizing and SLVT on failing paths, placement
   * - Lane ``px_data_n``
     - +102.2
     - -8.8
     - 29
     - 121
     - Sizing and SLVT on failing paths
   * - Lane products and table lookup (``product_*``, ``lookup_value``)
     - +80.0
     - -31.0
     - 51
     - 91
     - Sizing and SLVT on failing paths
   * - ``u_setup`` products
     - +94.4
     - -16.6
     - 37
     - 83
     - Sizing and SLVT on failing paths
   * - ``u_setup`` sign stage into the broadcast (``bc_x_q``, ``bc_y_q``,
       ``bc_u_q``)
     - +70.1
     - -40.9
     - 61
     - 28
     - Sizing and SLVT on failing paths; a stage if that fails (15.5)
   * - Event counters of ``perf_counters``
     - +88.8
     - -22.2
     - 42
     - 9
     - Sizing on failing paths
   * - Row and column broadcasts to the lanes
     - +354.7
     - +243.7
     - none
     - 0
     - None
   * - Saturation reduction
     - +357.9
     - +246.9
     - none
     - 0
     - None
   * - SRAM reads (estimate)
     - +725.2
     - +614.2
     - none
     - 0
     - None
   * - West inputs, 500 ps budget
     - +288.5
     - +177.5
     - none
     - 0
     - None
   * - ``west_ready``, 500 ps budget
     - +170.9
     - +59.9
     - none
     - 0
     - None
   * - ``east_ready``, 560 ps budget
     - +98.8
     - -12.2
     - 32
     - 7
     - Placement of ``east_if`` at the east pins, fanout, sizing
   * - East outputs, 560 ps budget
     - +139.7
     - +28.7
     - none
     - 0
     - Watched, since the core reset's path to ``east_valid`` sets it
   * - Core reset
     - +139.7
     - +28.7
     - none
     - 0
     - Watched, as above
   * - Crossings, one ``clk_core`` period
     - +354.1
     - +243.1
     - none
     - 0
     - None
   * - Register port
     - +4,549.9
     - +4,549.9
     - none
     - 0
     - None

In all, 430 endpoints lie below +20 ps at 1 GHz. Every failing family
starts and ends at registers inside one unit and spends over 99% of its
path in cells (940 ps of cells against under 10 ps of wire), so the time
is found in the cells of those paths rather than in the floorplan. The
``east_ready`` input drives the pop of the east queue, the output
register's clock gate enable and the in-flight count of ``tile_ctrl``. A
registered ready would halve the drain's rate, so this path is kept short
by placement and fanout.

15.4 Threshold voltages
-----------------------

Synthesis and the first repairs use LVT cells. SLVT cells are allowed
only in repairs of the paths under the 1 GHz goal, by Vt swaps and sizing
alone, and never in a pass that sizes every cell within a margin. Release
1.2's tree stage ran such a pass: it resized 19,761 cells, 5,761 of them
to SLVT, against 101 failing endpoints. The few-cell repairs that the
placement and tree stages otherwise use changed no cell at 1 GHz, where
the tree stage began about 150 ps short. Every move without SLVT, at a
margin of 20 ps, added 17,600 cells and took the cell area to 13,890 um2,
over the goal. The budget below was set before the first layout, as a
share of about 82,000 placed cells. The specification's limit is 28%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Family
     - SLVT cells, at most
   * - Lane transmittance loop, products, lookup and ``px_data_n``
       (eight lanes)
     - 6,000
   * - ``u_setup`` products and sign stage
     - 1,500
   * - ``east_ready`` and the counters
     - 300
   * - Clock tree, hold cells and other families
     - None
   * - Total
     - 7,800 (9.5%)

Release 1.4's layout (runs/16) holds 10,132 SLVT cells, 12.08% of its
standard cells, all from the Vt swaps after the tree: 7,922 on the lanes'
paths, 1,730 in ``u_setup``, 258 on ``east_ready``, the counters and the
register block's inputs, and 222 elsewhere. That is 2,332 cells over the
budget, which the lanes' paths took at 1 GHz. The share is held by the
specification's limit of 28%, which the layout flow and
``make slvt-share`` check.

15.5 Pipelining
---------------

No stage is planned. If a family misses after sizing and SLVT, a stage is
added only where a report of a 1 GHz layout calls for it, with its cycles
counted against the limit of 96 (section 6.1 leaves 12). The loop and
credit rules below bind any stage.

* A stage in the transmittance loop must keep its two-slot recurrence
  (``wr_word``, ``forward_q``, ``wr_word``) closed. Moving ``forward_q``
  into the product keeps it. A stage after the update forwards slot
  ``m - 2`` one edge late and breaks it.
* A stage between the drain read and the east push lengthens the
  six-cycle credit loop of section 6.3 and needs a seventh credit and a
  seventh east entry, or the drain slows.
* A stage in ``u_setup`` before the broadcast adds one cycle of latency
  and moves every edge of section 5 after it by one.

15.6 East interface placement
------------------------------

The east interface's control registers (``beat_count_q``, ``tile_done``,
``stall``, ``fill_q``, the read and write pointers, ``valid_q``,
``first_q``) and its data clock gate are placed in a box from (228, 65) to
(238, 85) um, 8 um inside the east edge beside ``east_ready`` and
``east_valid``. Placed freely, the beat count and tile-end registers
followed the event counters to the north-west, 185 um from
``east_ready``, whose path to the data gate's enable then missed by
7.9 ps at the tree stage. With these cells in a box at the east edge that
path kept +44.7 ps there. The detailed placer keeps other cells out of a
region, so the box is only as large as its cells and the repairs on them
need: a first box of 40 x 40 um stood empty around its 30 cells. The
other regions of section 10.2 are unchanged.

``core_rst_n`` forces ``west_ready`` and ``east_valid`` low through one
gate beside each port, and synthesis feeds both gates from one inverter
of the pin. After global placement the inverter is moved beside the
``core_rst_n`` pin and each gate beside its port, since the placer is not
timing driven and any place between the two edges gives the inverter the
same wire length. Placed 95 um east of the pin, it left 280 um of wire on
the path to ``west_ready``, which missed setup by 24 ps at the tree stage.

15.7 Goals
----------

The goals of release 1.4 are below. The specification's limits hold at
both grades as well, and the floorplan utilization of section 10.1 stays
listed while it is missed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1 GHz
     - 900 MHz
   * - ``setup_slack_ns`` (func, SS, with the derates)
     - At least +0.020
     - At least +0.040
   * - ``hold_slack_ns``
     - At least +0.005
     - At least +0.005
   * - ``power_mw`` on the workload
     - At most 98.0
     - At most 90.0
   * - ``cell_area_um2``
     - At most 13,000
     - At most 13,000

Release 1.3 draws 85.77 mW at 900 MHz, or 95.3 mW scaled to 1 GHz. The
rest of the 1 GHz goal is for faster cells and any added registers. The
900 MHz power goal is the 1 GHz goal scaled to 900 MHz.

16 Spare cells and the revision field
=====================================

The layout carries spare logic, so that a later change of function can be
made in the metal and via layers alone, with every cell where it was. The
function, the register map, the ID (0x5241_0208), the outline, the pins
and the constraints of both grades are those of release 1.4. The figures
below were derived from release 1.4's floorplan and placement by running
the spare stage of the flow (``flow/spares.tcl``) on release 1.4's global
placement, and from the Liberty views of the kit at SS with the derates of
section 12.

16.1 Class of change
--------------------

The spares serve one class of change:

* up to 8 flops and 60 gates within 20 um of one control unit
  (``tile_ctrl``, ``perf_counters``, ``reg_block``, ``east_if`` or
  ``west_if``), or
* up to 30 gates spread over the lanes and ``u_setup``, on paths that can
  take a gate (16.4).

The four clusters of a control unit hold 8 flops and 104 gates, and the
grid clusters within 20 um of the unit add more. A larger change is an
all-layer ECO. Release 1.3's counter (section 14) was 34 flops and about
400 cells, so a change of that size is made as release 1.3's was, with
the cells placed and the layers rebuilt.

16.2 Cluster
------------

Every cluster holds the cells below, all at x1 drive or more, since the
flow bars fractional drives and metal cannot resize a cell. Clusters at
the control units add the SLVT twins for paths that an LVT gate would
leave short.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Cell
     - Count
     - Serves
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 2
     - A new state bit or a retimed signal (16.5)
   * - ``nand2``
     - NAND2x1_ASAP7_75t_L
     - 4
     - Gating, decode terms
   * - ``nor2``
     - NOR2x1_ASAP7_75t_L
     - 4
     - Gating, clears
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_L
     - 2
     - Two-way select, inverted
   * - ``oai22``
     - OAI22x1_ASAP7_75t_L
     - 2
     - Two-term enables, inverted
   * - ``xor2``
     - XOR2x2_ASAP7_75t_L
     - 2
     - Polarity fixes, compares, counter bits
   * - ``ao22``
     - AO22x1_ASAP7_75t_L
     - 2
     - Two-way select
   * - ``inv``
     - INVx2_ASAP7_75t_L
     - 3
     - Polarity, the flops' QN
   * - ``buf``
     - BUFx4_ASAP7_75t_L
     - 2
     - A long or heavily loaded new net
   * - ``hold``
     - HB2xp67_ASAP7_75t_L, HB4xp67_ASAP7_75t_L
     - 2
     - A hold miss that a change creates; the delay cells of the flow's own
       hold repair
   * - ``tielo``, ``tiehi``
     - TIELOx1_ASAP7_75t_L, TIEHIx1_ASAP7_75t_L
     - 2
     - The cluster's constants
   * - ``nand2_slvt``, ``nor2_slvt``, ``inv_slvt``
     - NAND2x1, NOR2x1, INVx2 (SLVT)
     - 3
     - Control units only

There is no spare clock gate. A gate hung under a leaf in metal would
delay its flops' clock by about 16 ps at FF, against the hold goal of
+5 ps, and the base's hold repair could not allow for it.

Every gate input is tied to a tie cell of its own cluster (the inputs of
NAND2, AOI22 and AO22 gates to the tie-high, all others to the tie-low),
and every gate output is left open. The gates, the ties and the tie nets
are dont_touch. The flops are not, since the clock tree builder must
connect them.

16.3 Grid and stock
-------------------

A grid cluster stands in every 20 um square of the core, counted from the
core's lower-left corner, whose area is at least half covered by rows.
It is placed in the free sites nearest the square's middle. Squares
mostly taken by a macro and its halo get none. Each control unit gets four
clusters, at the middle of each quarter of its placed cells, found by
halving the longer side of their spread twice. The ``reg_block``
clusters' flops are on ``clk_reg``.

The table below gives the stock on release 1.4's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - Grid clusters (27 cells each)
     - 60
   * - Control unit clusters (30 cells each)
     - 20
   * - Spare cells
     - 2,220 (160 flops, 1,900 gates, 160 ties)
   * - Spare cell area
     - 263.6 um2
   * - Leakage (estimate)
     - 1.6 uW at TT, 14.7 uW at SS
   * - Worst distance from a cell to a cluster
     - 24.8 um (``u_east_if``, east edge); 99% within 19.3 um
   * - Placed density at placement
     - 54.78% before, about 55.65% with the spares
   * - Floorplan utilization
     - 52.23%, unchanged

The distance is the Manhattan distance from a cell's centre to the middle
of the nearest cluster, measured on release 1.4's placement. The
placed-design check holds it to 30 um. A NAND2x1 reaches the transition
limit of 90 ps at SS at about 31 um of wire, so every cell is within a
spare gate's reach. The cells beyond 25 um lie at the east edge, where
the ``east_if`` clusters' BUFx4 and SLVT twins serve longer wires. The spare flops'
clock pins add about 0.25 mW at 1 GHz to the clock power (estimate from
release 1.1's register and clock power per flop), against the margins of
4.2 mW and 3.5 mW to the power goals.

16.4 Delay of one spare gate
----------------------------

One NAND2x1 with 22 um of wire into a flop's D takes 45.9 ps at SS with
the derates, its wire about 3 ps, and the slower transition at D adds
5.8 ps of setup time, about 55 ps in all. The SLVT twin takes 39.0 ps, or
about 48 ps in all. A path can take one spare gate where its slack is at
least that plus the goal: 75 ps at 1 GHz (68 ps with an SLVT twin) and
95 ps at 900 MHz.

The worst slack of each family on release 1.4 (runs/16, section 4) is
below. These timing figures rest in part on the SRAMs' typical-only views
and are estimates where a path starts or ends at an SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Family
     - 1 GHz, ps
     - Takes one
     - 900 MHz, ps
     - Takes one
   * - Lane ``wr_word`` and the forwarded multiply
     - +47.4
     - No
     - +158.4
     - Yes
   * - Lane ``px_data_n``
     - +70.5
     - No
     - +181.5
     - Yes
   * - Lane products and lookup
     - +54.0
     - No
     - +165.0
     - Yes
   * - ``u_setup`` products
     - +40.5
     - No
     - +151.5
     - Yes
   * - ``u_setup`` sign stage
     - +74.4
     - No
     - +185.4
     - Yes
   * - Event counters
     - +103.3
     - Yes
     - +214.3
     - Yes
   * - Broadcasts and saturation reduction
     - +259.0
     - Yes
     - +370.0
     - Yes
   * - SRAM reads (estimate)
     - +611.0
     - Yes
     - +722.0
     - Yes
   * - West inputs
     - +123.8
     - Yes
     - +234.8
     - Yes
   * - ``west_ready``
     - +68.1
     - SLVT twin
     - +179.1
     - Yes
   * - ``east_ready``
     - +21.6
     - No
     - +132.6
     - Yes
   * - East outputs and the core reset
     - +45.9
     - No
     - +156.9
     - Yes
   * - Crossings and the register port
     - +290.5
     - Yes
     - +401.5
     - Yes

At 900 MHz every family can take one spare gate. At 1 GHz the lanes'
loop, products and pixel paths, ``u_setup``'s products and sign stage,
``east_ready`` and the east outputs cannot, so a change on those paths at
1 GHz is an all-layer ECO. The table is read again on the base's own
layout (runs/17).

16.5 Spare flops
----------------

The spare flops are scan flops in the chains. D is on the cluster's
tie-low, SE on ``scan_en``, and SI and QN are links of a chain. Each is
connected to its domain's clock before the tree is built (``clk_reg`` at
the register block, ``clk_core`` elsewhere), never to a gated clock, so
the tree builder puts it on the leaf of its neighbouring flops. The
stitcher takes the spares with the other flops, so that chains 0 to 6
stay within one flop of each other and the eight ``clk_reg`` spares join
chain 7. The base's hold repair covers their links.

16.6 Revision field
-------------------

The ID's revision byte ([15:8]) comes from eight programmable bit cells
(``rtl/revision_bit.sv``) behind the wrapper ``rtl/revision_field.sv``,
instantiated in ``reg_block`` as ``u_revision``. Each bit is a tie-high and a tie-low cell. The tie of the
bit's value drives the net that the read multiplexer reads, and the other
drives a stub net that nothing reads.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Bit cells
     - ``u_reg_block.u_revision.g_bit[k].u_bit``, k = 0 to 7
   * - Ties
     - ``...u_bit.u_tie_high`` (TIEHIx1), ``...u_bit.u_tie_low`` (TIELOx1)
   * - Nets
     - ``...u_bit.tie_high``, ``...u_bit.tie_low``

All 16 ties and their nets are dont_touch in synthesis and in the layout,
and the tie sharing of the placement stage skips dont_touch ties. The
spare stage places them beside the read multiplexer in ``reg_block`` at
the north edge. The base reads revision 0x02: bit 1 on its tie-high, all
other bits on their tie-lows. Revision 0x03 moves every load of
``g_bit[0].u_bit.tie_low`` to ``g_bit[0].u_bit.tie_high``, in metal and
vias alone. The change's RTL patch sets ``REVISION`` in ``reg_block`` to
8'h03, which keeps every cell and net name, so the changed netlist is
proved against it. The same patch changes the model's ID and the ID row
of the interface, and the next all-layer release starts from the last
metal revision.

16.7 Metal-only changes
-----------------------

A change made on this base keeps every cell, tap and fill cell in its
place and orientation, so the base layers (the devices and the cells'
own M1 shapes) do not change. Signal wiring on M1 to M7 and the vias up
to V7 may change. The supply grid on M8 and M9 and the pins do not.
Sign-off judges such a change with ``[frozen]`` and
``keep = ["base_layers", "pins", "outline"]`` against this base.

Spares are found by name: ``spare_<cluster>_<kind>_<index>``, where the
cluster is ``g00`` to ``g59`` on the grid or a control unit's name with
0 to 3 (``reg_block2``, say), and the kind is that of the table in 16.2.
A used gate has its inputs moved from the tie nets to the new nets and its
output joined to its loads. A used flop keeps its clock, SE and SI; its D
moves from the tie-low to the new next-state net, and the new loads join
its QN, which remains the next flop's SI, through a spare inverter where
the true polarity is needed. The scan chains keep their order and
lengths, and the changed layout is checked by the scan shift simulation
again.

16.8 Goals
----------

The goals are those of section 15.7 at both grades, with the cell area of
13,000 um2 counted with the spares. The SLVT share stays under the
specification's limit of 28% and is reported against the budget of
section 15.4. Release 1.4's ``east_ready`` path to ``u_east_if.fill_q``
carries a hold cell of 40.9 ps on a branch that it shares with a short
path to a register beside it. In the base, hold repair acts on the short
path's own branch, which gives the ``east_ready`` path about 40 ps back.
