p0-r1: the portrait's base with spare cells
===========================================

The portrait's base P0 was laid out by ``make portrait THREADS=8`` with the
spare grid of the plan (Spare cells) and otherwise portrait-r3's settings,
outline, pins, supply straps, macro places and tree plan, and signed off with
``--record``. The spare plan was set from the outline and floorplan before
any change for a stepping was written. The spare check's own settings (the
planned cluster count and the two reaches) sit beside the grid in the
placement settings, so editing them placed the design again, twice. Each time
placement wrote the same database, the later stages were not run again, and
``final.def`` stayed the signed-off one (MD5 caf287768827621659a64a8fafe59262,
netlist 2aa9622c23f1e71f02a3dc6d799bae2b). The spare grid, its flow and its
check landed in commit 681d107 and this record in b2b74ba, before any patch
of the P1 stepping was written.

Spares
------

.. code-block:: text

   spares: 69 clusters of 84 tiles, 1035 cells, 108.7 um2
   spares: clusters moved off the tile centre: 0,9 by 4.3 um, 2,0 by 6.5 um, 2,1 by 6.5 um, 2,10 by 1.7 um,
     2,11 by 1.7 um, 3,1 by 5.8 um, 4,0 by 6.9 um, 4,1 by 6.9 um, 4,10 by 1.8 um, 4,11 by 1.8 um, 6,3 by 4.5 um,
     6,5 by 2.9 um, 6,6 by 3.0 um, 6,8 by 4.2 um
   spares: tiles without a cluster: 0,5 0,6 0,7 0,8 0,10 0,11 1,10 1,11 3,0 5,10 5,11 6,4 6,7 6,10 6,11

The fifteen tiles without a cluster are covered by the history pair on the
west edge, the pattern pairs and their channels under the north edge, the
loop pairs on the east edge and the queue macros' channels at the south edge.
The spare flops lengthen the chains from 1,226 to 1,235 flops (1,232 for
chain 7 with the ``reg_clk`` segment), with 4 to 12 spare flops on each.
Every chain now holds an odd number of flops, so chains 0 to 6 invert.

Layout
------

.. code-block:: text

   place: 49959 cells, cell area 7450.2 um2, macros 2562.1 um2, core 19594.6 um2, utilization 51.1%
   cts: clk insertion 288.3 to 310.5 ps at SS over 9824 flops, skew 22.2 ps, macros 118.4 to 197.5 ps
   cts: hold repair added 3899 cells, 288.3 um2, 3.62% of cell area
   cts: 56173 cells, cell area 7969.6 um2, core 19594.6 um2, utilization 54.2%
   route: global route uses 17.12% of tracks, overflow 0 (0 horizontal, 0 vertical)
   route: hold repair added 772 cells, 56.3 um2, 0.70% of cell area
   route: 0 routing violations after detailed routing
   route_eco: 0 pins over their transition or load limit on the routed layout
   final: setup WNS 45.8 ps, TNS 0.0 ps, hold WNS 18.9 ps at SS, hold WNS 4.2 ps at FF
   final: 56991 cells, cell area 8036.3 um2, core 19594.6 um2, utilization 54.6%

Area by stage
-------------

From ``make area-account ACCOUNT_FLOW=build/portrait``, in um2, against
portrait-r3's record. A point is 195.9 um2.

==============================================  ===========  ===========
step                                            p0-r1        portrait-r3
==============================================  ===========  ===========
synthesized cells after the scan swap           6,518.4      6,518.4
global placement's repair, its own total        753.3        753.3
spare cells                                     108.7        n/a
transition repair at placement                  14.0         12.1
**placed**                                      **51.10%**   **50.53%**
clock tree and macro clock buffers              213.9        210.7
transition repair after the tree                116.7        115.5
setup repair after the tree, net                -6.7         -6.4
hold repair at the tree                         288.9        253.2
**after the tree**                              **54.22%**   **53.46%**
repair on global routes, hold included          66.7         66.0
transition repair on the routed layout          0.0          0.1
**routed**                                      **54.57%**   **53.79%**
==============================================  ===========  ===========

The spares take 0.55 point. The other 0.23 point is hold repair at the tree,
35.7 um2 (483 buffers) more than portrait-r3. The spare flops add 69 scan
hops and 69 sinks to the tree, but which paths took the extra buffers was not
traced. Global placement's own repair is portrait-r3's to the cell, since
the spares are placed after it.

Congestion at global route
--------------------------

Read from the route guides before detailed routing (``make
congestion-map-portrait``, ``doc/images/congestion_portrait.png``). No tile of
4.32 um reaches 90% of a layer's tracks.

.. code-block:: text

   layer     wire um  tracks used  hottest 1%   peak  over 100%
   M2          34005         6.3%         19%    29%          0
   M3         102579        17.7%         47%    54%          0
   M4          76287        17.6%         47%    57%          0
   M5          50816        11.7%         37%    44%          0
   M6          42209        13.0%         41%    51%          0
   M7          41986        12.9%         40%    50%          0
   worst      347882                      50%    57%          0

Sign-off
--------

``signoff run signoff/bonito_bpu_portrait.toml --record`` (build/signoff/portrait,
31 minutes; the spares need no entry):

.. code-block:: text

   setup/func/SS | 0.044979 ns (at least 0), flush_qid[1] to u_lookup.pred_loop[0]$_SDFF_PP0_/D
   hold/func/SS | 0.018575 ns (at least 0), u_lookup.f5_valid$_SDFF_PP0_/QN to u_queue.g_entry[6].stored_active[2]$_DFFE_PP_/SI
   hold/func/FF | 0.004105 ns (at least 0), u_queue.tail[3]$_SDFFE_PP0P_/QN to u_queue.tail[0]$_SDFFE_PP0P_/SI
   hold/shift/SS | 0.014065 ns (at least 0), reg_rst_n to u_reg_port.settle[0]$_DFF_P_/D
   slew/func/SS | 0 pins over; worst _62880_/A2 0.06782 ns (at most 0.075)
   slew/func/TT | 33.062 ps (at most 60), u_queue_index.held_data[24]$_DFF_P_/CLK; 0 of 9878 pins over
   port_skew/func/SS/clk | 0.011994 ns (at most 0.053334) ... 0 of 1808 port registers over
   drop/VDD | 1.4907 % (at most 3)      drop/VSS | 1.5789 % (at most 3)
   total | 82.48 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS bonito_bpu_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's equivalence of the routed netlist with the synthesized one
passed with the unused spares in the netlist, and its random runs of the
RTL comparison too. The recorded figures moved against portrait-r3 in
runs/signoff.csv: cell area 7,885.3 to 8,036.3 um2, setup +44.5 to +45.0 ps,
hold at FF +5.2 to +4.1 ps, power 82.28 to 82.48 mW, wire 350,021 to
352,348 um, timed endpoints 42,252 to 42,390.

Own checks
----------

``make checks-portrait``: utilization 54.6% inside the 50 to 56% window on
the largest core, SLVT 4.2%, hold buffers 4.38% of the cell area, eight
chains shifted through (1,235 flops, chains 0 to 6 inverted), insertion 112.9
to 334.3 ps at SS at every flop and macro clock pin, spares included, and
each macro at least 50.8 ps ahead of its flops at FF (``u_queue_index``;
``u_lht0`` 51.1 ps). The spare check (``make check-spares``):

.. code-block:: text

   pass  count              1035 spares in 69 clusters, 1035 in 69 planned
   pass  place              1035 spares (1035 FIRM), 55 clusters at their tile centre, ... 14 moved inside their tile off a blocked centre
   pass  ties               1863 inputs on their cluster's tie cells
   pass  outputs            897 gate, buffer and tie-high outputs without a load
         chain lengths:         1235, 1235, 1235, 1235, 1235, 1235, 1235, 1232 (latch after 53)
         spare flops per chain: 6, 12, 10, 4, 7, 12, 10, 8
   pass  flops              69 spare flops, 69 clocked from clk and enabled from scan_en through buffers alone, 69 on the chains
   pass  reach:open         10.78 um from u_queue.g_entry\[9\].stored_count\[1\]$_DFFE_PP_ to the centre of cluster 1_0, over 51822 cells clear of the channels and halos (at most 15.0 um)
   pass  reach:channel      30.64 um from _42363_ to the centre of cluster 2_11, over 4134 cells in the channels and halos (at most 33.6 um)
   pass  dont-touch         1035 of 1035 spares marked as planned, tie nets dont-touch

Each of its eight bad inputs failed its own items (``make
check-spares-case``), and the lead check failed on a database without
``u_queue_loop``'s macro (``make check-macro-lead-case``). ``make
equiv-portrait`` proved the routed netlist in both steps three times
(build/equiv-p0-1 to -3, about 70 s each, EQUIVALENT each time).

Paths by class
--------------

Worst setup slack at SS in ps (``scripts/path_classes.py`` on the endpoint
table of func at SS).

====================  ===========  ===========
class                 portrait-r3  p0-r1
====================  ===========  ===========
flush to prediction   +44.5        +45.0
reset                 +62.9        +77.4
lookup                +69.0        +90.6
event counters        +73.8        +74.1
macro inputs          +91.4        +79.7
retirement            +93.6        +89.0
flush broadcast       +98.4        +88.7
training              +123.0       +126.0
queue compare         +133.3       +127.6
queue                 +164.4       +175.1
prediction outputs    +185.7       +179.2
fetch                 +222.2       +221.0
pattern loop          +238.3       +238.6
crossing              +745.8       +760.0
====================  ===========  ===========

The classes move by up to 22 ps either way, as a new placement does around
the spares. Flush to prediction stays the worst path.

Unchecked here: the specification's 53% is missed by 1.6 points (0.55 of
them spares). About 4,100 cells in the pin channels lie up to 30.6 um from a
cluster, beyond the 15 um that the open rows get. The extra hold repair was
not traced to its paths.
