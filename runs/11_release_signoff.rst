..
   ---------------------------------------------------------------------------
   11_release_signoff.rst: sign-off of release 1.0 with the corrected limits
   ---------------------------------------------------------------------------

===============================================================
Run 11: sign-off of release 1.0 with the corrected limits
===============================================================

1 Run
=====

The only change since run 10 is in the specification's limits: the
outline's aspect goal now reads ``value = "die_width_um / die_height_um"``
(1.99 to 2.01) in place of ``width_um / height_um``, figures that no check
measures. Nothing in the design, the flow or the views changed.

A fresh clone of commit ``17d3988``, with an empty ``HOME`` and an empty
``build/``, ran ``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release``. It
rebuilt the layout and the release from the sources and ran the whole
sign-off with the release bars (82 minutes in all). The own checks, the
grade timing check, ``check-handoff-sdc`` and ``check-pins`` passed, and
every check of the command passed but ``record``, since the corrected goal now measures a
figure, ``aspect_ratio``, that ``runs/signoff.csv`` did not hold:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 424 s
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): aspect_ratio
   SIGNOFF FAIL rast_tile (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

As in run 10, the record was then written in the same clone by
``signoff run signoff/rast_tile.toml --record --only`` with the checks that
give the recorded figures (size, placement, bench, slack, power, routing,
constrained, exceptions, goals; 18 minutes on four cores). It
added the row ``aspect_ratio`` = 2 and left every other row as it was. The
clone then took commit ``65e3a25``, which changes ``runs/signoff.csv`` alone,
and ran ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` again on its
built layout and release (60 minutes): the sign-off command
with the release bars, the own checks on the final netlist, the grade
timing check and the three checks of the release.

Run 10's build folder lay on the machine that ran it and was not kept, so
its stage DEFs could not be compared byte for byte. The release that this
clone built equals ``release/1.0`` (``rebuilt``, 13 of 13), and its
manifest holds the SHA-256 of the GDS, both netlists and the SPEF, so the
layout is that of runs 09 and 10; every figure below equals run 10's. The
SHA-256 of each stage's DEF, for later runs to compare with:

.. code-block:: text

   1_floorplan     a82206b5dba99ebeadcd5826b1e209173f00dee445e3deffce6aab26cee5c7c1
   2_scan          beee63353eba3029489df308d56662725bc17f5e4514ea6f56a03c610a7e61ea
   3_pdn           202843fbf15ec5ed16acf19f32f7739959d3485a55b0c231dd0f832ca37fadf5
   4_global_place  c361866d5e54d6c05c5de010e09c09684fb50430238cd7d98e6cfe13f3d56cb8
   5_stitch        0776d41e891e24ba2dfb05f43b516a6ef183287a4c02c81233800afc70a8aa99
   6_place         1805fd42910e2a6f93b83b7a42bff824dc2373a88767af6fe523b8780f25ede6
   7_cts           ca379d10ef1d5fc34baaf3039b58cf54efb7fd43dbcbae5308c46b6cee8c7009
   8_route         e414184e79eb150dcfcd63521b7abe01a6521e0898b5334cb27db4dd959c2c3a
   9_eco           1f46ab69526130dbebfefd03a9a6f4cf67cc4cfc5010a3a3b67ca5445f1e2b60
   final           69b21374bb3e9188b3a8b6c0f5fcb8a57d826753779d625bc5a0725a0bac3364

2 Verdict
=========

The sign-off command's lines from the release run at ``65e3a25``, notes
left out but for the equivalence proof's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 350 s
   PASS  grid         7 of 7 items passed, 369 s
   PASS  crossings    15 of 15 items passed, 741 s
   PASS  bench        16 of 16 items passed, 824 s
   PASS  coverage     7 of 7 items passed, 898 s
   PASS  macros       11 of 11 items passed, 995 s
   PASS  parasitics   3 of 3 items passed, 1115 s
   PASS  electrical   13 of 13 items passed, 1116 s
   PASS  slack        48 of 48 items passed, 1117 s
   PASS  corners      11 of 11 items passed, 1117 s
   PASS  power        4 of 4 items passed, 1142 s
   PASS  routing      6 of 6 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  rtl          7 of 7 items passed, 1575 s
           note: not a full proof: 2080 of 38075 compare points rest on 20000 random cycles
   PASS  constrained  19 of 19 items passed, 1737 s
   PASS  clocks       16 of 16 items passed, 1737 s
   PASS  exceptions   3 of 3 items passed, 1737 s
   PASS  sdc          23 of 23 items passed, 1738 s
   PASS  gatesim      24 of 24 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  mutants      2 of 2 items passed, 2338 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 405 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rast_tile: 31 passed; not applicable: frozen, antenna, levels
   own-checks: PASS
   grade_timing: PASS
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps
   pin_agreement: PASS 21 ports, 486 pins, agree in the pin map, the LEF, both netlists and 3 Liberty files

``frozen`` and ``antenna`` were not applicable as in run 10: the
configuration freezes nothing, and the kit has no antenna rules.
``compare-model`` ran to its end and printed the comparison of section 4.
The own checks were the scan shift through all eight chains (12,111
flops, 3,480 cycles), the four-state reset simulation and the SLVT share
(2.11%); the grade timing check gave setup +74.6 ps at SS and hold
+8.3 ps at FF, with the worst clock pin at 51.6 ps and the worst other
pin at 84.9 ps. The seven faults were planted and caught.

3 Goals
=======

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
           pass throughput_ratio: 0.99992 (at least 0.98)
           pass bench_latency_cycles: 84 (at most 96)
           pass die_area_um2: 30317 (at most 30320)
           pass aspect_ratio/min: 2 (at least 1.99)
           pass aspect_ratio/max: 2 (at most 2.01)

The aspect goal is now judged from the die's measured width and height,
246.24 and 123.12 um. The record check passed 20 items against
``runs/signoff.csv``, one more than run 10: ``aspect_ratio``.

4 Figures
=========

The figures equal run 10's: setup slack +82.2 / +223.0 / +255.6 ps in
``func`` and +564.9 / +687.5 / +740.3 ps in ``shift`` at SS / TT / FF,
hold slack +23.5 / +14.2 / +7.4 ps, ``clk_core`` insertion delay 242.4 /
174.8 / 142.5 ps, clock skew 17.7 ps, skew at the port registers 7.1 ps,
worst clock pin transition 38.7 ps at TT. Static IR drop 1.37% (8.6 mV)
and power on the workload 89.3 mW, both estimates, since they rest on the
SRAMs' assumed power. 87,062 placed cells (74,798 synthesized), 12,837
um\ :sup:`2` of cells, 404,486 um of wire, no router or DRC violation.
Mutants 28 of 30 (93.3%) and 19 of 20 control mutants (95%), line and
branch coverage 100%.

The release checks gave the figures of run 10 as well: the six SDCs read
back within 0.001 ps of sign-off's slack, the pin map, LEF, netlists and
Liberty agree on 21 ports and 486 pins, and the Liberty models against
flat timing are as run 10 gave them (largest difference at the ordinary
ports +2.69 ps, the early clock to output up to +101.27 ps at SS and the
ports under ``set_max_delay`` from -503.61 to +228.60 ps at SS, the two
limits of release 1.0's models).

5 Open
======

* Three surviving mutants (design review, R28 and R29) and 2,080 compare
  points that rest on random cycles.
* About 7,300 inverters behind the flops' QN outputs (design review, R25).
* The SRAMs' views are typical-only abstracts, so power, IR drop and the
  paths through them are estimates, and the release's GDS holds them as
  empty cells.
* The Liberty models' early clock to output and the ports under
  ``set_max_delay`` (integration notes, section 8.1).
