Runs
====

Before these, the queue depth was chosen by taking depths 32 to 48 through
placement (the record depth.rst): 38 entries placed 48,559 cells, with a
WNS of +31.7 ps at SS under ideal clocks, a TNS of 0, hold +35.6 ps and no
global-route overflow.

Runs a0-r1 to a0-r8 and b0-r1 to b0-r2 start from the RTL of commit 4d4834d
(``QUEUE_DEPTH`` 38), and a0-r9 and b0-r3 from the RTL of commit ff83c3c,
which holds the fixes of the second design review. Every run goes through the
flow's own stages with eight threads. Timing is in ps.
WNS and TNS are setup at SS, hold WNS is given at SS and FF. Figures marked
GR are taken on global routes after repair, the others on the routed layout
with extracted parasitics. DRC is the router's own count of violations.
Cells exclude taps, fill and decap, and the area is standard-cell area.
Utilization counts cells, taps and macros over the core. Each run that
decided something has a record of the same name in this folder. Run rel16-r1
rebuilt every layout from a clean checkout of commit 2716d77, with the mended
loop training, and its rows give the sign-off's figures, with hold in
functional mode.

.. list-table::
   :header-rows: 1

   * - run
     - flow state
     - stage reached
     - WNS
     - TNS
     - hold WNS (SS / FF)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - a0-r1
     - first tree and route
     - detailed route, stopped (no pin access)
     - +15.1 GR
     - 0
     - +14.4 / +10.1 GR
     - 0
     - not reached
     - 54,982
     - 7,838.6
     - 61.6%
   * - a0-r2
     - flipped macros on M4 tracks
     - detailed route
     - +13.8 GR
     - 0
     - +23.2 / +10.1 GR
     - 0
     - 1,296
     - 55,111
     - 7,839.6
     - 61.6%
   * - a0-r3
     - macro grid and west pins mended
     - detailed route
     - +15.3 GR
     - 0
     - +24.9 / +11.8 GR
     - 0
     - 2
     - 52,329
     - 7,719.1
     - 60.9%
   * - a0-r4
     - abutting macros kept apart
     - final, extracted
     - +38.5
     - 0
     - +16.4 / +7.4
     - 0
     - 0
     - 55,232
     - 7,846.6
     - 61.7%
   * - a0-r5
     - slew guard on macro clock taps
     - final, quick sign-off
     - +38.1
     - 0
     - +16.9 / +6.6
     - 0
     - 0
     - 55,087
     - 7,817.5
     - 61.5%
   * - a0-r6
     - port buffers, reg_clk delayed
     - full sign-off, FAIL
     - +39.1
     - 0
     - +23.4 / +3.9
     - 0
     - 0
     - 54,821
     - 7,806.7
     - 61.4%
   * - a0-r7
     - lockup order, port buffers kept, reg_clk sized at FF
     - full sign-off, PASS
     - +34.4
     - 0
     - +17.3 / +7.5
     - 0
     - 0
     - 54,035
     - 7,773.0
     - 61.2%
   * - a0-r8
     - outline sized from the routed cell area
     - full sign-off, PASS
     - +35.8
     - 0
     - +17.3 / +7.7
     - 0
     - 0
     - 55,986
     - 7,884.8
     - 53.6%
   * - a0-r9
     - RTL of the second review, flow unchanged
     - full sign-off, PASS
     - +39.3
     - 0
     - +18.8 / +5.8
     - 0
     - 0
     - 55,824
     - 7,895.7
     - 53.7%
   * - b0-r1
     - B0 ECO on the a0-r7 layout
     - quick sign-off (slack, electrical, frozen)
     - +37.1
     - 0
     - +12.7 / +6.6
     - n/a
     - 0
     - 54,906
     - 7,836.5
     - 61.6%
   * - b0-r2
     - B0 ECO on the frozen a0-r8 layout
     - full sign-off, PASS
     - +35.4
     - 0
     - +14.6 / +6.3
     - n/a
     - 0
     - 56,887
     - 7,950.5
     - 54.0%
   * - b0-r3
     - B0 ECO on the frozen a0-r9 layout
     - full sign-off, PASS
     - +41.3
     - 0
     - +16.9 / +5.0
     - n/a
     - 0
     - 56,758
     - 7,963.8
     - 54.0%
   * - release-1.0
     - A0 of a0-r9 rebuilt from a clean checkout of commit ee0615d
     - full sign-off at the release bars, PASS
     - +39.3
     - 0
     - +18.8 / +5.8
     - 0
     - 0
     - 55,824
     - 7,895.7
     - 53.7%
   * - release-1.0
     - B0 of b0-r3 rebuilt from the same checkout
     - full sign-off at the release bars, PASS
     - +41.3
     - 0
     - +16.9 / +5.0
     - n/a
     - 0
     - 56,758
     - 7,963.8
     - 54.0%
   * - release-1.1
     - A0 of a0-r9 rebuilt from a clean checkout of commit 26ad494
     - full sign-off at the release bars, PASS
     - +39.3
     - 0
     - +18.8 / +5.8
     - 0
     - 0
     - 55,824
     - 7,895.7
     - 53.7%
   * - release-1.1
     - B0 of b0-r3 rebuilt from the same checkout
     - full sign-off at the release bars, PASS
     - +41.3
     - 0
     - +16.9 / +5.0
     - n/a
     - 0
     - 56,758
     - 7,963.8
     - 54.0%
   * - release-1.2
     - A0 of a0-r9 rebuilt from a clean checkout of commit b78ffc8
     - full sign-off at the release bars, PASS
     - +39.3
     - 0
     - +18.8 / +5.8
     - 0
     - 0
     - 55,824
     - 7,895.7
     - 53.7%
   * - release-1.2
     - B0 of b0-r3 rebuilt from the same checkout
     - full sign-off at the release bars, PASS
     - +41.3
     - 0
     - +16.9 / +5.0
     - n/a
     - 0
     - 56,758
     - 7,963.8
     - 54.0%
   * - rel16-r1
     - A0 rebuilt from a clean checkout of commit 2716d77 (mended loop training, scan enable timed in shift, changed tree and route steps); sign-off figures
     - full sign-off with ``--record``, PASS
     - +47.5
     - 0
     - +26.2 / +7.4
     - 0
     - 0
     - 53,091
     - 7,792.5
     - 53.2%
   * - rel16-r1
     - B0 ECO on the A0 of rel16-r1; sign-off figures
     - full sign-off with ``--record``, PASS
     - +47.5
     - 0
     - +22.0 / +5.3
     - n/a
     - 0
     - 53,990
     - 7,858.0
     - 53.5%

Speed grade 1066
----------------

Runs g1066-r0 to g1066-r3 are the speed grade at 1,066.67 MHz on the RTL of
commit ff83c3c, in A0's outline and pins, at the grade's constraints and
limits. Columns as above, with the grade's 10 ps hold uncertainty. g1066-r0
is a reading of A0's layout, and its figures are the sign-off's. Run
g1066-r4 lays the grade out from its synthesized netlist with the cells that
have two inputs on one net replaced, for the view check that rel16-r1 missed.

.. list-table::
   :header-rows: 1

   * - run
     - flow state
     - stage reached
     - WNS
     - TNS
     - hold WNS (SS / FF)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - g1066-r0
     - A0 of release 1.0 read at the grade's constraints
     - sign-off timing only, FAIL
     - -26.7
     - -610.2
     - +10.7 / +0.2
     - n/a
     - n/a
     - 55,824
     - 7,895.7
     - 53.7%
   * - g1066-r1
     - synthesis at 937.5 ps, SLVT clock gates, A0's pins and macros
     - tree
     - -130.5
     - -7,407.1
     - +9.0 / +4.4
     - 0
     - not reached
     - 66,127
     - 8,646.2
     - 57.5%
   * - g1066-r2
     - scan enable untimed in the flow's mode, prediction registers 40 ps late
     - tree
     - +30.6
     - 0
     - +10.1 / +5.1
     - 0
     - not reached
     - 61,671
     - 8,558.9
     - 57.1%
   * - g1066-r3
     - as g1066-r2, routed
     - full sign-off
     - +25.8
     - 0
     - +25.1 / +4.6
     - 0
     - 0
     - 65,428
     - 8,562.7
     - 57.1%
   * - release-1.1
     - g1066-r3 rebuilt from a clean checkout of commit 26ad494, with A0 and B0
     - full sign-off at the release bars, PASS
     - +25.8
     - 0
     - +25.1 / +4.6
     - 0
     - 0
     - 65,428
     - 8,562.7
     - 57.1%
   * - release-1.2
     - g1066-r3 rebuilt from a clean checkout of commit b78ffc8, with A0, B0 and C0
     - full sign-off at the release bars, PASS
     - +25.8
     - 0
     - +25.1 / +4.6
     - 0
     - 0
     - 65,428
     - 8,562.7
     - 57.1%
   * - rel16-r1
     - the grade laid out anew from the clean checkout of commit 2716d77, with A0 and B0; sign-off figures
     - full sign-off with ``--record``, PASS; view check FAIL (views' setup at SS 4.28 ps under the sign-off's)
     - +27.9
     - 0
     - +23.0 / +5.1
     - 0
     - 0
     - 67,607
     - 8,667.1
     - 57.6%
   * - g1066-r4
     - the grade laid out anew at commit d5ae72b from its synthesized netlist with the cells that have two inputs on one net replaced, on A0 made at the same commit; sign-off figures
     - full sign-off with ``--record``, PASS; view check pass (views' setup at SS 0.77 ps over the sign-off's)
     - +21.9
     - 0
     - +21.7 / +4.6
     - 0
     - 0
     - 67,000
     - 8,863.7
     - 58.6%
   * - release-1.6
     - g1066-r4 rebuilt from a clean checkout of commit c667d2b, with the other five layouts
     - full sign-off at the release bars, PASS; view check pass
     - +21.9
     - 0
     - +21.7 / +4.6
     - 0
     - 0
     - 67,000
     - 8,863.7
     - 58.6%

C0 stepping
-----------

Run c0-r1 is the C0 ECO on B0's routed layout, rebuilt from the frozen RTL,
with the patched RTL and bench of ``eco/`` and B0's limits. Its figures are
taken on the routed layout with the flow's own extraction, and the sign-off
figures are in its record.

.. list-table::
   :header-rows: 1

   * - run
     - flow state
     - stage reached
     - WNS
     - TNS
     - hold WNS (SS / FF)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - c0-r1
     - C0 ECO on the B0 of b0-r3: 58 cells added, 16 removed
     - full sign-off, PASS
     - +41.2
     - 0
     - +16.8 / +5.0
     - n/a
     - 0
     - 56,800
     - 7,967.4
     - 54.0%
   * - release-1.2
     - c0-r1 rebuilt from a clean checkout of commit b78ffc8, with A0, B0 and the grade
     - full sign-off at the release bars, PASS
     - +41.2
     - 0
     - +16.8 / +5.0
     - n/a
     - 0
     - 56,800
     - 7,967.4
     - 54.0%
   * - portrait-r1
     - first portrait layout from C0's synthesized netlist, placement repair limited to failing paths, trunk's first two levels BUFx24
     - full sign-off, FAIL (hold in shift at FF, -0.01 ps on a crossing)
     - +66.6
     - 0
     - n/a / -0.01
     - 0
     - 0
     - 63,645
     - 8,550.2
     - 57.2%
   * - portrait-r2
     - portrait-r1 with hold between the clocks timed in the layout mode
     - full sign-off, PASS
     - +65.4
     - 0
     - +20.6 / +4.4
     - 0
     - 0
     - 60,382
     - 8,559.6
     - 57.2%
   * - release-1.3
     - portrait-r2 rebuilt from a clean checkout of commit dd79eb7, with A0, B0, the grade and C0
     - full sign-off at the release bars, PASS
     - +65.4
     - 0
     - +20.6 / +4.4
     - n/a
     - 0
     - 60,382
     - 8,559.6
     - 57.2%
   * - portrait-a1
     - no layout: area by stage and slew correlation read on release 1.3's portrait and A0
     - stage databases only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 60,382
     - 8,559.6
     - 57.2%
   * - portrait-t1
     - trials pz-e1 to pz-e13 from release 1.3's portrait floorplan, pz-e10 routed; pz-e14 on portrait-r3's routed layout
     - placement and tree; e7, e9, e10, e11 routed (flow's extraction)
     - +41.5 (e10)
     - 0
     - +19.3 / +5.2 (e10)
     - 0
     - 0
     - 55,504 (e10)
     - 7,885.3 (e10)
     - 53.8% (e10)
   * - portrait-r3
     - portrait with the macro leads timed at placement, placement to 100 ps, tree to 90% and global routes to 95% of 75 ps, transition repair on the routed layout, estimates from the extraction rules
     - full sign-off, PASS
     - +44.5
     - 0
     - +20.5 / +5.2
     - 0
     - 0
     - 55,504
     - 7,885.3
     - 53.8%
   * - release-1.4
     - portrait-r3 rebuilt from a clean checkout of commit 036354a, with A0, B0, the grade and C0 as in release 1.3
     - full sign-off at the release bars, PASS
     - +44.5
     - 0
     - +20.5 / +5.2
     - n/a
     - 0
     - 55,504
     - 7,885.3
     - 53.8%
   * - p0-r1
     - the portrait's base P0: portrait-r3's settings with 69 spare clusters (1,035 cells, 108.7 um2) placed after global placement
     - full sign-off, PASS
     - +45.0
     - 0
     - +18.6 / +4.1
     - 0
     - 0
     - 56,991
     - 8,036.3
     - 54.6%
   * - p1-r1
     - P1 in metal alone on P0's routed database: 33 spare gates, 22 spare buffers and a spare flop rewired, 104 nets routed on M2 to M5 with the others held, two rounds
     - full sign-off with the frozen table, PASS
     - +43.8
     - 0
     - +18.6 / +4.1
     - n/a
     - 0
     - 56,991
     - 8,036.3
     - 54.6%
   * - release-1.5
     - the six layouts rebuilt from a clean checkout of commit 3b87d9d; A0, B0, the grade and C0 as in release 1.4, P0 and P1 as recorded
     - full sign-off at the release bars, PASS
     - +43.8 (P1)
     - 0
     - +18.6 / +4.1 (P1)
     - n/a
     - 0
     - 56,991 (P0, P1)
     - 8,036.3
     - 54.6%
   * - rel16-r1
     - C0 ECO on the B0 of rel16-r1: 56 cells added, 15 removed; sign-off figures
     - full sign-off with ``--record``, PASS
     - +46.2
     - 0
     - +22.0 / +4.7
     - n/a
     - 0
     - 54,031
     - 7,861.5
     - 53.5%
   * - rel16-r1
     - the portrait's base P0 laid out anew from the clean checkout of commit 2716d77, change points of a stepping kept on M2 to M5; sign-off figures
     - full sign-off with ``--record``, PASS
     - +28.8
     - 0
     - +20.2 / +4.9
     - 0
     - 0
     - 56,817
     - 8,042.3
     - 54.6%
   * - rel16-r1
     - P1 in metal alone on the P0 of rel16-r1: 34 spare gates, 18 spare buffers and a spare flop rewired, 99 nets routed on M2 to M5 with the others held, three rounds; sign-off figures
     - full sign-off with the frozen table and ``--record``, PASS
     - +25.6
     - 0
     - +20.2 / +4.9
     - n/a
     - 0
     - 56,817
     - 8,042.3
     - 54.6%
   * - release-1.6
     - the six layouts rebuilt from a clean checkout of commit c667d2b; A0, B0, C0 and P0 as in rel16-r1 byte for byte, P1 with the figures of rel16-r1, the grade as in g1066-r4
     - full sign-off at the release bars, PASS
     - +25.6 (P1)
     - 0
     - +20.2 / +4.9 (P1)
     - n/a
     - 0
     - 56,817 (P0, P1)
     - 8,042.3
     - 54.6%
