..
   ---------------------------------------------------------------------------
   12_release_1_1.rst: release 1.1, late and early timing models, signed off
   ---------------------------------------------------------------------------

==============================================================
Run 12: release 1.1, late and early timing models, signed off
==============================================================

1 Run
=====

Release 1.1 changes the Liberty models and their comparison with flat
timing; the RTL, the constraints, the layout flow and every other view are
those of release 1.0 (run 11). A fresh clone of commit ``5550277``, with
an empty ``HOME`` and an empty ``build/``, ran
``make -j4 signoff THREADS=4 SIGNOFF_ARGS=--release``: it rebuilt the
layout and the release from the sources and ran the whole sign-off with
the release bars, the own checks on the final netlist, the grade timing
check, ``check-handoff-sdc``, ``check-pins`` and ``compare-model``
(74 minutes in all). The later commits up to this record change
the documentation alone.

The DEF of every stage, the scan chain list and the release's GDS,
netlists and SPEF equal run 11's, byte for byte (the DEFs' SHA-256 are in
run 11's record). The release manifest equals ``release/1.1``'s and
differs from ``release/1.0``'s only in the Liberty rows: the three
libraries ``rast_tile_SS.lib``, ``_TT`` and ``_FF`` gave way to the six
``rast_tile_SS_late.lib``, ``rast_tile_SS_early.lib`` and so on.

2 Verdict
=========

The sign-off command's lines, notes left out but for the equivalence
proof's, and the lines of the project's own and release checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 2 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  placement    4 of 4 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  grid         7 of 7 items passed, 553 s
   PASS  electrical   13 of 13 items passed, 868 s
   PASS  parasitics   3 of 3 items passed, 869 s
   PASS  slack        48 of 48 items passed, 870 s
   PASS  corners      11 of 11 items passed, 870 s
   PASS  power        4 of 4 items passed, 972 s
   PASS  coverage     7 of 7 items passed, 1064 s
   PASS  rtl          7 of 7 items passed, 1190 s
           note: not a full proof: 2080 of 38075 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  bench        16 of 16 items passed, 1326 s
   PASS  crossings    15 of 15 items passed, 1330 s
   PASS  macros       11 of 11 items passed, 1495 s
   PASS  constrained  19 of 19 items passed, 1496 s
   PASS  clocks       16 of 16 items passed, 1496 s
   PASS  exceptions   3 of 3 items passed, 1497 s
   PASS  sdc          23 of 23 items passed, 1497 s
   PASS  routing      6 of 6 items passed, 1659 s
   PASS  gatesim      24 of 24 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 2224 s
   PASS  mutants      2 of 2 items passed, 2326 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 460 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rast_tile: 31 passed; not applicable: frozen, antenna, levels
   own-checks: PASS
   grade_timing: PASS
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps
   pin_agreement: PASS 21 ports, 486 pins, agree in the pin map, the LEF, both netlists and 6 Liberty files
   model_timing: PASS 2799 port checks at SS TT FF; ports without a bound within 3.0 ps either way, ports under a max_delay bound never optimistic

``rebuilt`` now compares 16 files, the six Liberty models among them, with
``release/1.1``. ``frozen`` and ``antenna`` were not applicable as before.
Every figure of sign-off, of the grade timing check and of
``check-handoff-sdc`` equals run 11's: setup +82.2 ps at SS and hold
+7.4 ps at FF, grade timing +74.6 ps and +8.3 ps, goals 5 of 5 with
``aspect_ratio`` = 2.

3 Model comparison
==================

``make compare-model`` against flat timing of the same ports, model less
flat slack in ps, positive where the models are optimistic:

.. code-block:: text

       arc                               ports   min, ps   max, ps  largest at
   SS  input setup                         165     -0.68     -0.44  west_data[53]
   SS  input hold                          174      0.17      2.61  scan_in[3]
   SS  clock to output, late               292      1.59      2.74  east_data[110]
   SS  clock to output, early              292     -0.41      1.34  west_ready
   TT  input setup                         165     -0.38     -0.24  west_data[53]
   TT  input hold                          174      0.07      2.18  scan_in[3]
   TT  clock to output, late               292      0.70      1.19  east_data[110]
   TT  clock to output, early              292     -0.30      0.76  west_ready
   FF  input setup                         165     -0.25     -0.09  west_data[53]
   FF  input hold                          174      0.00      1.80  scan_in[3]
   FF  clock to output, late               292      0.60      0.94  east_data[110]
   FF  clock to output, early              292     -0.29      0.46  west_ready
   SS  input setup, max_delay ports         10     -1.78     -0.18  scan_in[3]
   TT  input setup, max_delay ports         10     -1.74     -0.21  scan_in[3]
   FF  input setup, max_delay ports         10     -1.65     -0.23  scan_in[3]

The room that each bound of 1,111 ps leaves from the clock's edge at the
tile's clock pin, flat and through the models, at SS (TT and FF are in the
integration notes, section 8.1):

.. code-block:: text

       port         clock       flat, ps  model, ps
   SS  core_rst_n   clk_core      627.65     626.76
   SS  core_rst_n   clk_reg      1007.15    1006.96
   SS  scan_in[0]   clk_core      921.88     921.66
   SS  scan_in[1]   clk_core      915.20     914.98
   SS  scan_in[2]   clk_core      921.48     921.27
   SS  scan_in[3]   clk_core      941.10     939.32
   SS  scan_in[4]   clk_core      970.30     969.07
   SS  scan_in[5]   clk_core      960.61     959.38
   SS  scan_in[6]   clk_core      931.53     929.96
   SS  scan_in[7]   clk_reg      1026.41    1026.20

The same comparison of release 1.0's single-arc models (run 11):

.. code-block:: text

       arc                       ports   min, ps   max, ps  largest at
   SS  input setup                 165      1.56      2.07  reg_wdata[21]
   SS  input hold                  165      0.13      0.47  west_data[53]
   SS  clock to output, late       292      1.54      2.69  east_data[110]
   SS  clock to output, early      292     34.60    101.27  east_first
   TT  input setup                 165      0.99      1.45  reg_wdata[21]
   TT  input hold                  165     -0.11      0.29  west_data[53]
   TT  clock to output, late       292      0.64      1.16  east_data[110]
   TT  clock to output, early      292     17.82     52.98  east_first
   FF  input setup                 165      0.75      1.12  reg_wdata[23]
   FF  input hold                  165     -0.20      0.18  reg_rst_n
   FF  clock to output, late       292      0.40      0.91  east_data[110]
   FF  clock to output, early      292     13.69     44.10  east_first
   SS  input setup, max_delay        9   -503.61    228.60  core_rst_n
   SS  input hold, max_delay         9      0.13      2.56  scan_in[3]
   TT  input setup, max_delay        9   -359.41    169.95  core_rst_n
   TT  input hold, max_delay         9     -0.10      2.14  scan_in[3]
   FF  input setup, max_delay        9   -279.06    137.22  core_rst_n
   FF  input hold, max_delay         9     -0.19      1.77  scan_in[3]

The early clock to output came from 34.60 to 101.27 ps optimistic at SS
down to -0.41 to +1.34 ps, and from 13.69 to 44.10 ps at FF down to -0.29
to +0.46 ps. The bounded ports' setup, from -503.61 to +228.60 ps at SS,
is now -1.78 to -0.18 ps: never optimistic. Input setup moved from about
2 ps optimistic to under 1 ps pessimistic, since each check arc is now set
from the derated paths of its own clock. The input hold of ``scan_in[3]``
(+2.61 ps at SS) and the late clock to output of ``east_data[110]``
(+2.74 ps at SS) are the largest remaining differences, within the 3 ps
limit.

The fault ``early_library_late_arcs`` (the FF early library replaced by
the late one, as release 1.0 modelled every output) was planted by the
sign-off command and caught. Run by hand on the same views, the
comparison at FF then fails on all 292 outputs, from +12.97 to +43.10 ps
(``east_first``), against the limit of 3 ps.

4 Open
======

* The two largest differences above, not traced further.
* The bounds on ``core_rst_n`` and ``scan_in`` are carried from the
  tile's clock pin; what the chip must constrain itself is in the
  integration notes, section 8.1.
* As in run 11: three surviving mutants and 2,080 compare points that rest
  on random cycles, about 7,300 inverters behind the flops' QN outputs,
  and the SRAMs' typical-only, abstract views.
