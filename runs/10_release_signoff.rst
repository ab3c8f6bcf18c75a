..
   ---------------------------------------------------------------------------
   10_release_signoff.rst: whole sign-off of release 1.0 from a clean clone
   ---------------------------------------------------------------------------

========================================================
Run 10: whole sign-off of release 1.0 from a clean clone
========================================================

1 Run
=====

A fresh clone of commit ``541c811``, with an empty ``HOME`` and an empty
``build/``, ran ``make gds clock-report THREADS=8`` and
``make -j6 release THREADS=2``. Its DEF after every stage, its scan chain
list and its release manifest equal those of the working checkout, byte
for byte, so the layout is that of run 09 and the release that of
``release/1.0``.

The sign-off command refuses ``--record`` beside ``--release``, since a
release compares its figures with the record. The record was therefore
written first, in the same clone, by
``signoff run signoff/rast_tile.toml --record --only`` with every check
that gives a main figure (17 minutes on four cores). The clone then took commit
``a1f1860``, which changes ``runs/signoff.csv`` alone, and ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on its built layout and
release. That one command ran the sign-off command with the release bars,
the own checks on the final netlist, the grade timing check and the three
checks of the release (55 minutes, the sign-off command on four cores).

2 Verdict
=========

The sign-off command's lines, with the passed items left out:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  slack        48 of 48 items passed, 692 s
   PASS  electrical   13 of 13 items passed, 690 s
   PASS  rtl          7 of 7 items passed, 1150 s
           note: not a full proof: 2080 of 38075 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2205 s
   PASS  mutants      2 of 2 items passed, 2286 s
   ERROR goals        3 of 4 items passed, 0 s
           error aspect_ratio: this run measured no figure width_um; it has ...
           die_height_um, die_width_um, ... [open: the specification's goal
           divides width_um by height_um, figures that no check measures ...]
   PASS  faults       7 of 7 items passed, 413 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rast_tile (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels
   own-checks: PASS
   grade_timing: PASS
   handoff_sdc: PASS 6 sessions read every line and match sign-off's slack within 1 ps
   pin_agreement: PASS 21 ports, 486 pins, agree in the pin map, the LEF, both netlists and 3 Liberty files

Every check but one passed. The aspect goal of the specification's limits
divides ``width_um`` by ``height_um``, and no check of the command
measures either figure: the die's are ``die_width_um`` and
``die_height_um``. A goal of the project's own that computes ``width_um``
was tried, placed both after and before the locked file, and the locked
goal still could not read it, since a goal's formula takes measured
figures alone. ``signoff/pending`` lists the item. Without ``--release``
the command reports it as open; with the release bars, which allow
nothing open, it fails the run. The die is 246.24 x 123.12 um, a ratio of
2.000, which ``scripts/check_layout.py`` holds within 1.99 to 2.01, and
its area of 30,317 um\ :sup:`2` passes the area goal of 30,320.

The seven faults were planted and caught: the clock trunk off its layers,
the grade without aging, a pin on the wrong edge, the cut reset, the
swapped scan inputs, the SLVT-heavy netlist and a LEF missing a bus bit.
The own checks were the scan shift through all eight chains (12,111 flops,
3,480 cycles), the four-state reset simulation and the SLVT share
(2.11%).

3 Figures
=========

The table gives the figures of the run's ``report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +82.2
     - +223.0
     - +255.6
   * - Setup slack, shift (ps)
     - +564.9
     - +687.5
     - +740.3
   * - Hold slack, both modes (ps)
     - +23.5
     - +14.2
     - +7.4
   * - ``clk_core`` insertion delay at the registers (ps)
     - 242.4
     - 174.8
     - 142.5

Clock skew was 17.7 ps, skew at the port registers 7.1 ps and the worst
clock pin transition 38.7 ps at TT. The static IR drop was 1.37% (8.6 mV)
and the power on the workload 89.3 mW, both estimates, since they rest on
the SRAMs' assumed power. The layout holds 87,062 placed cells (74,798
synthesized) and 404,486 um of wire, with no router or DRC violation. The
bench gave a throughput ratio of 0.9999 and a worst-tile latency of 84
cycles, against the goal of 96.

4 Release checks
================

The SDCs of the release, read back in a fresh OpenSTA session with the
hand-off netlist, SPEF and the kit's Liberty alone, against the sign-off
run:

.. code-block:: text

   mode       check    read, ps   sign-off     diff
   func   SS  setup      82.179     82.179    0.000
   func   SS  hold       23.500     23.500    0.000
   func   TT  setup     223.028    223.028    0.000
   func   TT  hold       14.210     14.210    0.000
   func   FF  setup     255.601    255.601   -0.000
   func   FF  hold        7.427      7.427   -0.000
   shift  SS  setup     564.902    564.902   -0.000
   shift  SS  hold       23.500     23.500    0.000
   shift  TT  setup     687.527    687.526    0.001
   shift  TT  hold       14.210     14.210    0.000
   shift  FF  setup     740.269    740.269    0.000
   shift  FF  hold        7.427      7.427   -0.000

The Liberty models against flat timing of the same ports, model less flat
(positive means the model is optimistic):

.. code-block:: text

       arc                       ports   min, ps   max, ps  largest at
   SS  input setup                 165      1.56      2.07  reg_wdata[21]
   SS  input hold                  165      0.13      0.47  west_data[53]
   SS  clock to output, late       292      1.54      2.69  east_data[110]
   SS  clock to output, early      292     34.60    101.27  east_first
   FF  input hold                  165     -0.20      0.18  reg_rst_n
   FF  clock to output, early      292     13.69     44.10  east_first
   SS  input setup, max_delay        9   -503.61    228.60  core_rst_n

The largest difference at the ordinary ports is 2.69 ps. The early clock
to output and the ports under ``set_max_delay`` are the models' two limits
(integration notes, section 8.1).

The clock-route report of the release:

.. code-block:: text

   clock      level    nets    vias        M1        M2        M3        M4        M5        M6        M7
   clk_core   trunk     121    5811       0.0       9.8       9.8      31.2      23.6    3402.7    3180.8
   clk_reg    trunk       2      60       0.0       0.2       0.1       0.3       0.3      38.5      13.6
   Trunk wire off M6 and M7 elsewhere: 0 piece(s)
   Verdict: PASS every trunk wire lies on M6 and M7

The grade timing check on the extracted layout:

.. code-block:: text

   grade_timing: PASS func/SS   setup         +74.6 ps  u_setup.s3_x_product_q[0][31]$_DFF_P_/D
   grade_timing: PASS func/SS   clock_slew     51.6 ps  clkbuf_sram9435/Y, 0 of 13699 clock pins over 60.0
   grade_timing: PASS func/SS   data_slew      84.9 ps  _141604_/A, 0 other pins over 90.0
   grade_timing: PASS func/FF   hold           +8.3 ps  u_reg_block.rdata_q[29]$_DFF_P_/SI

5 The latency goal before the corrected limits
==============================================

The earlier limits bounded ``bench_max_latency_cycles``, a figure the
bench does not print. The reports of runs 05 to 08 were not kept: they
lay in the build folder of the machine that ran them. Their records show
the verdicts of runs 06 and 08 as SIGNOFF PASS with 28 checks passed and
only frozen, antenna, rebuilt, levels, faults and record not applicable,
so the goals check ran and passed in both. Run 05 failed on other checks,
and its record does not give the goals line. The same bench run today
against the earlier limits, with ``signoff run --only bench,goals``, shows
how the goal was judged:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
           pass throughput_ratio: 0.99992 (at least 0.98)
           pass bench_max_latency_cycles: 84 (at most 96)

The command derives ``bench_max_latency_cycles`` as the largest
``latency_cycles`` of the runs, and only the ``latency`` run prints that
figure, so latency was judged at 84 cycles, the same figure that the
corrected goal now takes from ``bench_latency_cycles``.

6 Open
======

* The aspect goal, which the command cannot judge as the limits write it
  (section 2).
* Three surviving mutants (design review, R28 and R29) and 2,080 compare
  points that rest on random cycles.
* The SRAMs' views are typical-only abstracts, so power, IR drop and the
  paths through them are estimates, and the release's GDS holds them as
  empty cells.
* The Liberty models' early clock to output and the ports under
  ``set_max_delay``.
