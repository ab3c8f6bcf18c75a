..
   ---------------------------------------------------------------------------
   README.rst: table of runs and their records
   ---------------------------------------------------------------------------

=========
Run table
=========

Each row is one run that decided something, with its record beside this
file. Setup slack is at the slow corner (SS) with the grade's derates, hold
at the fast corner (FF), in ps. Area is standard-cell area in um2. Empty
cells mean that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis
     - ``b1973d2``
     - synthesis
     -
     -
     -
     -
     -
     - 15,083
   * - 02 first placement
     - ``b1973d2``
     - detailed placement
     - +106.9
     - 0
     -
     -
     -
     -
   * - 03 core reset configuration
     - ``f28090f``, ``b1973d2``
     - testbench
     -
     -
     -
     -
     -
     -
   * - 04 first route
     - ``58323c7``
     - ECO, GDS
     - +74.4
     - 0
     - +6.1
     - 0
     - 0 (router)
     -
   * - 05 first whole sign-off
     - ``845e60c``
     - sign-off
     - +79.3
     - 0
     - +6.0
     - 0
     - 0
     - 13,814
   * - 06 whole sign-off, recorded
     - ``f2e2030``
     - sign-off, PASS
     - +79.3
     - 0
     - +6.0
     - 0
     - 0
     - 13,814
   * - 07 second reading and new layout
     - ``7a1659b`` to ``ded839b``
     - ECO, GDS, own checks
     - +59.0
     - 0
     - +8.2
     - 0
     - 0 (router)
     - 15,085 (synthesis)
   * - 08 whole sign-off from a clean clone
     - ``ded839b``
     - sign-off, PASS
     - +66.7
     - 0
     - +7.8
     - 0
     - 0
     - 13,781
   * - 09 added cells and hold cells by cause
     - ``d547d9e``, ``556fd79``
     - ECO, GDS, own checks
     - +74.6
     - 0
     - +8.3
     - 0
     - 0 (router)
     - 12,837
   * - 10 whole sign-off and release 1.0 from a clean clone
     - ``a1f1860``
     - sign-off with the release bars
     - +82.2
     - 0
     - +7.4
     - 0
     - 0
     - 12,837
   * - 11 release 1.0 signed off with the corrected limits
     - ``17d3988``, ``65e3a25``
     - sign-off with the release bars, PASS
     - +82.2
     - 0
     - +7.4
     - 0
     - 0
     - 12,837
   * - 12 release 1.1, late and early timing models
     - ``5550277``
     - sign-off with the release bars, PASS
     - +82.2
     - 0
     - +7.4
     - 0
     - 0
     - 12,837

   * - 13 power and cells of release 1.1 by cause
     - ``5550277``
     - diagnosis of run 12's layout
     - +82.2
     - 0
     - +7.4
     - 0
     - 0
     - 12,837
   * - 14 release 1.2, area and power recovery
     - ``39dfcb2``
     - sign-off, OPEN (goals)
     - +80.9
     - 0
     - +6.5
     - 0
     - 0
     - 12,340
   * - 15 release 1.3, the realignment discard counter by ECO
     - ``5ac3eef``
     - ECO sign-off with the release bars, PASS
     - +80.7
     - 0
     - +6.5
     - 0
     - 0
     - 12,370
   * - 16 first 1 GHz layout, few-cell repairs
     - ``d7c2020``
     - tree stage
     - -123.0
     - -20,177
     - -51.2
     -
     -
     - 12,145
   * - 16 second 1 GHz layout, 40 x 40 um east box
     - ``5956a1e``
     - routed; sign-off slack, electrical, power at 1 GHz
     - +29.1
     - 0
     - +6.6
     - 0
     - 0
     - 12,582
   * - 16 release 1.4, the 1 GHz speed grade (1 GHz figures)
     - ``b38b4d6``, ``986d7fa``
     - sign-off of both grades with the release bars, PASS at both grades
     - +22.3
     - 0
     - +7.0
     - 0
     - 0
     - 12,509
   * - 17 tape-out base, first layout with spares
     - ``836a3c8``
     - routed; the flow's timing after the ECO stage at 1 GHz
     - +25.7
     - 0
     - +6.8
     - 0
     - 0
     -
   * - 17 hold repair off setup paths at the tree stage
     - ``f7faed5``
     - sign-off of both grades (record run, full), PASS at both grades
     - +28.2
     - 0
     - +6.6
     - 0
     - 0
     - 12,792
   * - 17 release 1.5, the tape-out base (1 GHz figures)
     - ``02889d4``
     - sign-off of both grades with the release bars from one clean clone
     - +33.5
     - 0
     - +6.6
     - 0
     - 0
     - 12,801
   * - 18 new lanes' netlist, release 1.5's flow (layout A)
     - ``c3d9190``
     - ECO stage (flow's extraction)
     - +45.1
     - 0
     - +7.5
     - 0
     - 0
     - 13,472
   * - 18 reset gates at their pins (layout B)
     - ``affeefb``
     - ECO stage (flow's extraction), one clock pin at 64.3 ps
     - +42.2
     - 0
     - +6.5
     - 0
     - 0
     -
   * - 18 release 1.6, alpha cut and held buses (1 GHz figures)
     - ``3e80102``
     - sign-off of both grades with the release bars from one clean clone
     - +29.4
     - 0
     - +6.0
     - 0
     - 0
     - 12,942

The layout picture ``layout.png`` shows the routed layout of run 18,
release 1.6, ``18_spares.png`` its spare cells alone over the outline and
the SRAMs, ``17_spares.png`` those of release 1.5, and
``15_eco_layout.png`` the placed cells of run 15's ECO layout with the
cells that the ECO added in red. The first and second rows of run 16 are
layouts that the record describes; their WNS is the flow's at the tree
stage and sign-off's at 1 GHz. The first two rows of run 18 give the
flow's figures after the ECO stage; layout A's area is counted from its
DEF as sign-off counts it.
