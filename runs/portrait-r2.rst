portrait-r2: the portrait derivative routed and signed off
==========================================================

The settings of portrait-r1 were taken through routing again with hold timed
between the two clocks in the flow's layout mode (commit 0640a2d), with
eight threads, and the full sign-off of the portrait was run on the result
with ``--record``, which wrote its figures to ``runs/signoff.csv``. The
placement is that of portrait-r1, since placement does not repair hold. A
scratch build of the tree, routing and final stages from the same placement
gave the same routed layout (60,382 cells), and the whole layout was rebuilt
twice more by make with the same result.

.. code-block:: text

   place: setup WNS 27.5 ps, TNS 0.0 ps, hold WNS 23.0 ps (SS, ideal clocks)
   place: 55483 cells, cell area 7935.1 um2, macros 2562.1 um2, core 19594.6 um2, utilization 53.6%
   cts: clkbuf_1_0__f_clk at level 2 resized from BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   cts: hold repair added 2894 cells, 214.4 um2, 2.52% of cell area
   cts: setup WNS 45.8 ps, TNS 0.0 ps, hold WNS 21.8 ps at SS, hold WNS 6.1 ps at FF
   route: global route uses 17.56% of tracks, overflow 0 (0 horizontal, 0 vertical)
   route: hold repair added 818 cells, 59.9 um2, 0.70% of cell area
   route: 0 routing violations after detailed routing
   final: setup WNS 67.5 ps, TNS 0.0 ps, hold WNS 20.3 ps at SS, hold WNS 4.8 ps at FF
   final: 60382 cells, cell area 8559.6 um2, core 19594.6 um2, utilization 57.2%

The sign-off passed:

.. code-block:: text

   setup/func/SS 0.065418 ns (at least 0), rst_n to u_queue.g_entry[30].u_gate.u_icg/ENA
   hold/func/FF 0.004428 ns (at least 0), u_queue.g_entry[34].stored_active[2]$_DFFE_PP_/QN to u_training.t2_valid$_SDFF_PP0_/SI
   hold/shift/SS 0.016058 ns (at least 0), reg_rst_n to u_reg_port.settle[0]$_DFF_P_/D
   port_skew/func/SS/clk 0.0078696 ns (at most 0.053334), ... mean 0.271; 0 of 1808 port registers over
   slew/func/SS 0 pins over; worst rebuffer2449/A 0.05906 ns (at most 0.075)
   drop/VDD 1.4906 % (at most 3), 10.4 mV at u_loop3.g_32x46.u_macro (107.984, 123.672)
   drop/VSS 1.5791 % (at most 3), 11.1 mV at u_loop1.g_32x46.u_macro (107.984, 77.4)
   portrait_aspect/max 1.616 (at most 1.65)
   die_area_um2 20860 (at most 20920)
   SIGNOFF PASS bonito_bpu_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings now hold in shift at FF by at least 13 ps. The project's own
checks passed (``make checks-portrait``): floorplan and clearance on the
placed layout, scan shift through all eight chains of 1,226 flops, none
inverting, insertion 112.7 to 324.4 ps at SS with placement wires and 105.6
to 294.3 ps with the sign-off's SS extraction, 3.9% SLVT, hold buffers 3.29%
of cell area, and utilization 57.2% on the largest core that the grid
allows. The three bad inputs failed their checks. The target check printed
one timer warning (STA-1010, no common period of ``clk`` and ``reg_clk``)
while it counted hold endpoints for the B0 headroom, which is only reported
on the portrait.

Congestion
----------

The global route used 17.56% of the tracks with no overflow on any layer, and
placement's estimate had been 16.48%, so the floorplan left room for wiring
everywhere. The routed wiring, binned in 4.32 µm tiles against each layer's
tracks in its own direction (``scripts/congestion_map.py``,
``doc/images/congestion_portrait.png``), peaks at 59% of M6, 53% of M5 and
52% of M4 in a tile, with no tile at 90% of any layer. A0's routed layout
peaks at 67% of M6 and 58% of M4 by the same count. The map was drawn from
the routed layout, after this run, not before routing. It counts signal
wires only, so tiles under the supply straps carry less than it shows.

Paths by class
--------------

Worst setup slack at SS of the sign-off (``scripts/path_classes.py`` on the
endpoint table of func at SS), against A0's sign-off in the release 1.2
run. Slack in ps.

====================  ==========  ============
class                 A0          portrait-r2
====================  ==========  ============
reset                 +102.4      +65.4
lookup                +151.1      +71.9
macro inputs          +170.5      +74.9
flush to prediction   +84.5       +79.3
retirement            +119.4      +94.7
event counters        +124.0      +97.2
training              +159.9      +101.3
pattern loop          +173.7      +101.5
flush broadcast       +123.4      +106.9
queue compare         +182.9      +123.9
queue                 +193.1      +139.6
prediction outputs    +218.3      +221.0
fetch                 +211.9      +255.6
crossing              +700.5      +771.3
====================  ==========  ============

The cross-die paths lost what the plan expected or less. Flush to
prediction, A0's worst, lost 5 ps over the longer height, the flush
broadcast 17 ps and the retirement range check 25 ps. The worst path is now
``rst_n`` at the north edge to the clock-gate enables of the queue entries in
the middle (+65.4 ps, 37 ps less than A0), and the lookup from the queue into
F3 and the training's write data into the loop macros follow near +72 to
+75 ps. The pattern loop keeps +101.5 ps. Every class inside the block lost
50 to 100 ps against A0, because repair after the tree met its target and
stopped, where A0's was driven further by its own misses.

Utilization
-----------

The routed layout fills 57.2% of the core, against the 53.2% that the
outline gives on A0's sizing figure. A0 was sized at its 100 ps transition
limit, and the portrait is laid out at 75 ps from the start: the same
placement at 100 ps held 7,389.6 µm² of cells, 545 µm² less
(portrait-r1). The tree and hold repair at 10 ps of hold uncertainty add
274 µm² more. The outline is the largest that the grid allows under the
area cap, so the utilization stays over 53%. The trials in portrait-r1
(placement keeping no repair of its own, sizing that spends slack on area,
power recovery on global routes, a lower transition margin after the tree)
did not lower it by more than 0.1 point.

The account of run portrait-a1 later corrected the reasons given above. On
the final places the portrait needs about as much transition repair as A0
(the 75 ps limit costs 0.56 point), and its routed wire and hold cells equal
C0's. Most of the excess is global placement's own repair on places still
spreading (1.35 points over A0's share) and the full setup repair after the
tree (0.93 point). Run portrait-r3 replaces this layout.

Unchecked here: the views (see the release record).
