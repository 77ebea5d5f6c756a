portrait-r3: the portrait laid out inside the utilization window
================================================================

The portrait derivative was laid out again from C0's synthesized netlist in
release 1.3's outline, with its pins, supply straps, macro places, tree plan
and scan, by ``make portrait THREADS=8`` at commit 7a814d6 with the settings
of trial pz-e10 (run portrait-t1). The run ended at 53.8% of the core,
against release 1.3's 57.2% (portrait-r2), and was signed off with
``--record``. The settings comments were edited afterwards (commit with this
record), and ``make portrait`` then rebuilt the same ``final.def`` (MD5
f050f1a831605d5042f55dfdf20d2b7a).

Cause and fix
-------------

The account of run portrait-a1 found two causes of release 1.3's area.
Global placement repaired transition to 75 ps while its cells were still
spreading, and left 1.7 times what the final places need. Setup repair after
the tree, the first step to see the macro clock leads, met the training's
writes into the loop macros (-115 ps) by resizing 14,835 cells, most of them
on paths that already met. The portrait's settings now have placement repair
to 100 ps and the tree stage finish at 90% of 75 ps, and placement times the
lead of each macro as setup uncertainty at its clock pins, so that repair
after the tree is left with a few near misses and changes only their cells.
Estimates follow the extraction rules, the margin on global routes is 5%,
and a stage on the routed layout repairs what still misses.

.. code-block:: text

   place: 48906 cells, cell area 7339.6 um2, macros 2562.1 um2, core 19594.6 um2, utilization 50.5%
   cts: setup WNS 34.0 ps, TNS 0.0 ps, hold WNS 5.3 ps at SS, hold WNS 2.6 ps at FF
   cts: 54633 cells, cell area 7819.2 um2, core 19594.6 um2, utilization 53.5%
   route: global route uses 17.00% of tracks, overflow 0 (0 horizontal, 0 vertical)
   repaired: 55503 cells, cell area 7885.2 um2, core 19594.6 um2, utilization 53.8%
   route: 0 routing violations after detailed routing
   route_eco: 1 pins over their transition or load limit on the routed layout
   route_eco: 1 cells added, 0 resized, 2 nets routed again, 0 pins over their limit after the repair
   final: setup WNS 41.5 ps, TNS 0.0 ps, hold WNS 19.3 ps at SS, hold WNS 5.2 ps at FF

Area by stage
-------------

From ``make area-account ACCOUNT_FLOW=build/portrait``, in um2 and points of
the core (195.9 um2), against release 1.3's portrait and A0 in the record of
portrait-a1 (A0 in points of the portrait's core).

==============================================  ===========  ===========  ===========
step                                            portrait-r3  portrait-r2  A0
==============================================  ===========  ===========  ===========
synthesized cells after the scan swap           6,518.4      6,518.4      6,506.9
global placement's repair, its own total        753.3        1,340.6      818.8
transition repair at placement                  12.1         22.5         11.2
setup repair at placement                       0.0          0.0          256.9
**placed**                                      **50.53%**   **53.57%**   **51.52%**
clock tree and macro clock buffers              210.7        214.7        220.9
transition repair after the tree                115.5        38.5         2.2
setup repair after the tree, net                -6.4         183.1        -32.4
hold repair at the tree                         253.2        214.9        157.2
**after the tree**                              **53.46%**   **56.90%**   **53.29%**
repair on global routes, hold included          66.0         66.8         108.0
transition repair on the routed layout          0.1          n/a          n/a
**routed**                                      **53.79%**   **57.24%**   **53.85%**
==============================================  ===========  ===========  ===========

Hold repair added 313.3 um2 in all (4,257 buffers, 4.01% of the cell area),
39 um2 more than release 1.3 and 22 um2 more than C0, with the margins
unchanged. Routed wire fell from 361,015 to 350,021 um.

Congestion at global route
--------------------------

Read from the route guides that detailed routing follows
(``make congestion-map-portrait``, ``doc/images/congestion_portrait.png``),
before detailed routing. No tile of 4.32 um reaches 90% of a layer's tracks.

.. code-block:: text

   layer     wire um  tracks used  hottest 1%   peak  over 100%
   M2          33920         6.3%         20%    29%          0
   M3         102086        17.6%         47%    53%          0
   M4          75666        17.4%         48%    57%          0
   M5          50303        11.6%         38%    42%          0
   M6          42127        12.9%         43%    51%          0
   M7          41603        12.8%         41%    49%          0
   worst      345704                      50%    57%          0

Sign-off
--------

``signoff run signoff/bonito_bpu_portrait.toml --record`` (build/signoff/portrait,
26 minutes):

.. code-block:: text

   setup/func/SS | 0.04452 ns (at least 0), flush_qid[0] to u_lookup.pred_qid[2]$_SDFF_PP0_/D
   hold/func/FF | 0.005167 ns (at least 0), u_queue.flush_next_id[2]$_DFF_P_/QN to u_queue.flush_next_id[1]$_DFF_P_/SI
   hold/shift/SS | 0.013552 ns (at least 0), reg_rst_n to u_reg_port.settle[0]$_DFF_P_/D
   slew/func/SS | 0 pins over; worst _42179_/A 0.07059 ns (at most 0.075)
   slew/func/TT | 32.17 ps (at most 60), u_loop0.held_mask[40]$_DFF_P_/CLK; 0 of 9809 pins over
   port_skew/func/SS/clk | 0.009892 ns (at most 0.053334) ... 0 of 1806 port registers over
   drop/VDD | 1.4907 % (at most 3)      drop/VSS | 1.579 % (at most 3)
   total | 82.28 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS bonito_bpu_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed (``make checks-portrait``): utilization 53.8% inside
the 50 to 56% window on the largest core that the grid allows, SLVT 4.3%,
hold buffers 4.01%, eight chains of 1,226 flops shifted through, insertion
106.0 to 299.3 ps at SS with the sign-off's extraction (112.9 to 334.9 ps
with placement wires), and each macro at least 45.0 ps ahead of its flops at
FF (``u_lht0``; the loop macros 52.2 to 53.7 ps). The bad inputs (short
core, added cells, raised history pair, turned die) failed their checks.
``make equiv-portrait`` proved the routed netlist (MD5
751320eb53a0d80ee8203280913b7f03) in both steps three times (runs equiv-p7
to equiv-p9, 42, 55 and 62 s). ``make check-views-portrait`` passed, and the
LEF is byte for byte release 1.3's.

Paths by class
--------------

Worst setup slack at SS in ps (``scripts/path_classes.py`` on the endpoint
table of func at SS).

====================  ===========  ===========
class                 portrait-r2  portrait-r3
====================  ===========  ===========
flush to prediction   +79.3        +44.5
reset                 +65.4        +62.9
lookup                +71.9        +69.0
event counters        +97.2        +73.8
macro inputs          +74.9        +91.4
retirement            +94.7        +93.6
flush broadcast       +106.9       +98.4
training              +101.3       +123.0
queue compare         +123.9       +133.3
queue                 +139.6       +164.4
prediction outputs    +221.0       +185.7
fetch                 +255.6       +222.2
pattern loop          +101.5       +238.3
crossing              +771.3       +745.8
====================  ===========  ===========

The writes into the loop macros (macro inputs) gained 16.5 ps, since
placement now times them with the lead. Flush to prediction, the cross-die
path from the south edge to the 19 prediction registers under the north
edge, lost 35 ps and is now the worst path. Release 1.3's full repair after
the tree had sized those cells up on its way, and the limited repair leaves
paths that meet alone. The event counters lost 23 ps for the same reason.

Unchecked here: the goal of 53% was not reached (trials in portrait-t1).
