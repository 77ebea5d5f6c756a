portrait-a1: area account of the portrait and A0
================================================

No layout was made in this run. The stage databases of release 1.3's
portrait (run portrait-r2, kept in ``build/portrait-r2-ref``) and of release
1.3's A0 (``build/flow``, the outline of a0-r8) were read stage by stage, with
four threads, and every figure below comes from the make targets at the end.
Areas are standard-cell areas in um2, with taps counted once, and a point is
1% of the portrait's core (195.9 um2) unless A0's own core (196.5 um2) is
named. This A0 places at 51.36% of its own core, where a0-r8 placed at 51.1%.

Area by stage
-------------

Cells that a step adds are told apart by the names that the step gives them,
and a resized cell is the same instance with another library cell. Global
placement, port buffering and the repairs at placement share one database,
so the placer's own total is taken from its log, and the row "resizing and
removal after global placement" is what the placed database holds beyond the
rows above it. Resizing after the tree is counted as setup repair, although
the log gives 176 of those resizes in the portrait to transition repair and
25 to hold repair (A0 60 and 3). Detailed routing added nothing to either
layout.

==============================================  ========  ======  ========  ==========  =========
step                                            portrait  points  A0        points      points of
                                                                            (portrait)  A0's core
==============================================  ========  ======  ========  ==========  =========
synthesized cells after the scan swap           6,518.4   33.27   6,506.9   33.21       33.11
taps                                            93.4      0.48    93.0      0.47        0.47
macros                                          2,562.1   13.08   2,562.1   13.08       13.04
buffers dropped by global placement             -63.1     -0.32   -58.5     -0.30       -0.30
global placement's repair, its own total        1,340.6   6.84    818.8     4.18        4.17
port buffers                                    13.6      0.07    14.1      0.07        0.07
tie copies                                      12.6      0.06    12.6      0.06        0.06
scan lockup latch                               0.2       0.00    0.2       0.00        0.00
transition repair at placement, new cells       22.5      0.11    11.2      0.06        0.06
setup repair at placement, new cells            0.0       0.00    256.9     1.31        1.31
resizing and removal after global placement     -3.0      -0.02   -122.3    -0.62       -0.62
**placed, utilization**                         53.57%            51.52%                51.36%
clock tree buffers                              207.7     1.06    213.9     1.09        1.09
macro clock buffers                             7.0       0.04    7.0       0.04        0.04
transition repair after the tree, new cells     38.5      0.20    2.2       0.01        0.01
setup repair after the tree, new cells          44.2      0.23    159.5     0.81        0.81
setup repair after the tree, resizing           187.4     0.96    -9.4      -0.05       -0.05
setup repair after the tree, removed cells      -48.5     -0.25   -182.5    -0.93       -0.93
hold repair at the tree                         214.9     1.10    157.2     0.80        0.80
**after the tree, utilization**                 56.90%            53.29%                53.13%
transition repair on global routes              0.1       0.00    0.0       0.00        0.00
hold repair on global routes                    59.9      0.31    56.0      0.29        0.28
resizing on global routes                       6.8       0.03    52.0      0.27        0.26
detailed routing                                0.0       0.00    0.0       0.00        0.00
**routed, utilization**                         57.24%            53.85%                53.68%
==============================================  ========  ======  ========  ==========  =========

The placer dropped the synthesized buffers before it counted its own repair,
so its net addition is 1,277.4 um2 in the portrait, against 1,274.4 um2 that
the placed database holds in its buffers (1,279.9), resizes (+74.1, 3,330
cells up, 344 down, 9,993 threshold only) and removed cells (-79.6). Its
first pass, on a placement still spreading at about 0.3 overflow, added
1,236.2 um2 in the portrait and 800.4 um2 in A0, and the second added 104.3
and 18.4 um2. The setup repair after the tree resized 14,835 cells in the
portrait (9,044 up by 246.3 um2, 2,665 down by 58.8 um2), against 7,825 in A0
for a net -9.4 um2.

Buffers by signal
-----------------

Added buffers and inverters of the routed layouts, grouped by the named
registers, macros or ports behind the root of their tree. Global placement's
repair is the first figure in brackets. A0's setup repair at placement and
after the tree is the second, and hold repair the last.

===============================================  ====================  =====================
signal                                           portrait              A0
===============================================  ====================  =====================
``u_queue.g_entry.stored_history``               2,353 (1,187, 1,136)  1,797 (229, 992, 565)
``u_lookup.f5_id`` with its two companions       2,079 (2,064, 4)      1,664 (1,414, 234, 2)
``scan_en``                                      1,589 (1,555, 0)      1,004 (522, 474, 0)
``u_loop_counters.g_slot.g_entry.stored_count``  1,174 (1,012, 114)    1,012 (95, 837, 65)
``u_queue.g_entry.stored_count``                 1,039 (212, 711)      770 (29, 55, 681)
``u_queue.g_entry.stored_tag``                   912 (453, 369)        912 (69, 355, 452)
``u_queue.train_id``                             694 (680, 3)          623 (481, 131, 2)
``u_queue.match_above``, ``match_below``         541 (529, 0)          465 (360, 101, 0)
``u_training.t3_pattern_index``                  497 (462, 19)         510 (371, 118, 20)
``u_lookup.f1_tag``                              469 (446, 6)          315 (223, 89, 1)
``u_lookup.f2_tag``                              414 (389, 16)         412 (297, 86, 24)
``u_queue.g_entry.stored_age``                   330 (17, 297)         319 (5, 7, 305)
**all added buffers and inverters**              20,588, 1,978.3 um2   16,190, 1,480.8 um2
===============================================  ====================  =====================

Transition repair and restructured logic make up the rest of each count.
The companions of ``u_lookup.f5_id`` are ``u_queue.flush_pending`` in the
portrait and ``u_lookup.f5_valid`` in A0. The portrait's placer buffers what
A0 left to its setup repair at placement (``stored_history``, the loop
counters' ``stored_count``), and it buffers ``scan_en`` and the lookup's
compare fan-out (``f5_id``, ``f1_tag``) for 75 ps.

The portrait's placement against A0's
--------------------------------------

The portrait's placed cells exceed A0's by 401.8 um2: 11.5 um2 in the
synthesized netlists and 390.3 um2 (1.99 points) in the placement stage. A0's
core is 59.7 um2 larger, which gives the 0.16 point that completes the 2.21
points between 53.57% and 51.36%.

The placement stage was taken apart on the placed database. Every buffer and
inverter that placement added, other than the port buffers, was taken out
with its loads hung on the net above it, and every resized cell got its
synthesized size back. The nets of this unrepaired netlist were then read at
the final places against each layout's own limit (portrait 75 ps, A0 100 ps),
and the unrepaired netlist was repaired for transition and load on those
places, to 100 ps and then to 75 ps.

===================================================  ========  =======  ==========  ======
item                                                 portrait  A0       difference  points
===================================================  ========  =======  ==========  ======
transition repair that the final places need         658.2     549.2    +109.0      0.56
placement's repair on those nets beyond that         458.2     193.2    +265.0      1.35
buffers and sizes on nets within the limit           260.1     233.9    +26.2       0.13
synthesized cells removed                            -79.6     -101.2   +21.6       0.11
port buffers, tie copies, lockup latch               26.4      26.9     -0.5        0.00
restructured logic of setup repair                   0.0       31.0     -31.0       -0.16
**placement stage**                                  1,323.3   933.0    +390.3      1.99
===================================================  ========  =======  ==========  ======

On the settled places the two layouts need about the same repair: 538.0 um2
(portrait) and 549.2 um2 (A0) at 100 ps, 658.2 and 666.7 um2 at 75 ps, so
the taller outline costs no transition repair and the tighter limit about
0.6 point. The rest is placement's repair, which on the nets over the limit
left 1,116.4 um2 in the portrait against 742.4 um2 in A0, 1.70 and 1.35 times
what the final places need. Most of it was added in
the placer's first pass, at about 0.3 overflow, on places that the final
ones do not keep.

The repair is for transition. The unrepaired portrait broke a load limit on
103 nets (A0 141), and neither the constraints nor the libraries set a
fanout limit. By fanout, the buffer trees on nets over the own limit hold:

==========  =================  ============  ==========
loads       portrait (75 ps)   A0 (100 ps)   difference
==========  =================  ============  ==========
1 to 4      212.0              105.4         +106.6
5 to 16     138.8              97.9          +40.9
17 to 64    165.9              121.4         +44.5
65 or more  587.6              415.4         +172.2
==========  =================  ============  ==========

The largest of these trees by signal are the compare gates behind
``u_lookup.f5_id`` (209.2 against 160.7 um2), ``scan_en`` (170.1 against
111.7 um2), the gates behind ``u_clear.clear_active`` (104.1 against
71.9 um2), ``u_lookup.f1_tag`` (45.6 against 26.4 um2), ``u_queue.train_id``
(73.0 against 59.0 um2) and the queue compare (59.2 against 46.2 um2). Global
placement also resized 3,330 cells up in the portrait against 1,632 in A0,
74.1 against 23.0 um2, mostly on nets within the limit (62.1 um2), which
points to timing. Placement made 1,846 scan flops larger (842 in A0).

Pre-route slew against the routed layout
----------------------------------------

The nets compared are those driven by the buffers and inverters that
placement added and that kept their driver and loads in the routed layout,
15,050 of 15,625 in the portrait. The worst load slew at SS was read at
placement with the platform's wire values, as the flow estimates (ideal
clocks), on the global route made at the end of placement, and with both
estimates taken from the extraction rules instead. It was compared with the
routed layout extracted as the final stage extracts it (propagated clocks),
and with the routed netlist's own estimate from its places. The repair after
the tree resized many drivers, so the wire estimate alone is judged on the
5,419 nets whose cells all kept their sizes.

=========================================  ======  ======  ======  ======  ======  ======
estimate minus routed, ps                  mean    p5      median  p95     ratio   p90
=========================================  ======  ======  ======  ======  ======  ======
placement, platform values                 -0.1    -2.8    -0.2    +3.0    1.006   1.064
global route, platform values              +0.2    -2.0    +0.2    +2.5    0.995   1.044
placement, extraction rules                -0.5    -3.1    -0.4    +1.5    1.013   1.074
global route, extraction rules             -0.4    -2.8    -0.3    +1.6    1.010   1.068
routed netlist, platform values (15,050)   +0.2    -2.7    -0.1    +4.3    1.003   1.061
routed netlist, extraction rules (15,050)  -0.6    -3.3    -0.4    +1.6    1.012   1.078
placement, platform values (15,050)        +1.5    -8.0    +0.2    +15.7   0.993   1.174
=========================================  ======  ======  ======  ======  ======  ======

Ratio is the median of routed over estimate, and p90 its 90th percentile.
The last row, over every matched net, shows the later resizing rather than
the wire. A0 reads the same on its 4,319 unchanged nets (7,026 of 12,544
matched), where the placement estimate is 0.6 ps below the routed slew at
the median, with a ratio of 1.019 and 1.083 at p90.

By length and layer the placement estimate holds on M2 to M4 and reads high
on the upper layers and on long nets. Routed over placed, median:

=========================  =====================  =====================
nets                       unchanged cells        routed netlist's own
=========================  =====================  =====================
routed length under 10 um  1.004 (3,594)          1.004 (7,218)
10 to 20 um                1.013 (1,186)          1.008 (3,931)
20 to 50 um                1.011 (637)            0.983 (3,807)
50 to 100 um               0.852 (2)              0.838 (94)
mostly on M2 to M4         1.005 to 1.015         1.004 to 1.015
mostly on M5               0.970 (406)            0.970 (2,098)
mostly on M6               0.977 (161)            0.954 (740)
mostly on M7               0.916 (52)             0.876 (592)
=========================  =====================  =====================

No matched net came near the limit: the highest routed slew among them is
52.9 ps and the highest placement estimate 61.4 ps. Over the whole layout the
data pins over 75 ps and over the targets of the repair margins were:

================================  ======  =======  =====  =======
data pins over                    75 ps   67.5 ps  60 ps  56.2 ps
================================  ======  =======  =====  =======
placement, platform values        0       17       430    2,324
global route, platform values     0       35       532    2,891
placement, extraction rules       0       5        265    1,716
routed, extraction                0       0        0      20
================================  ======  =======  =====  =======

From the nets estimated at 30 ps or more with unchanged cells, a placement
slew of 73.8 ps corresponds to 75 ps routed at the median ratio (1.017) and
68.7 ps at the 95th percentile (1.091), and 73.2 and 68.3 ps with the
extraction rules. A0's 100 ps corresponds to 98.0 and 89.9 ps.

The extracted wire resistance and capacitance per um were fitted by least
squares to each routed signal net's totals and its metal per layer and vias
(26,924 nets of the portrait, 24,429 of A0):

=====  ==========  =========  ==========  ==========  ==========
layer  R platform  R routed   C platform  C routed    C routed
                                          (portrait)  (A0)
=====  ==========  =========  ==========  ==========  ==========
M2     46.23       29.71      0.1845      0.1834      0.1870
M3     36.33       31.29      0.1540      0.1388      0.1403
M4     20.31       18.05      0.1894      0.1504      0.1636
M5     19.30       19.00      0.1716      0.1495      0.1455
M6     11.86       11.88      0.1761      0.1342      0.1399
M7     12.53       12.51      0.1470      0.1229      0.1079
=====  ==========  =========  ==========  ==========  ==========

R is in ohm per um and C in fF per um. The platform's via resistances (17.2,
11.8 and 8.2 ohm) match the fit within 0.4 ohm. The placement estimate does
not use these layer values but one value for every layer, 32.32 ohm and
0.1733 fF per um. That is near M3 in resistance and 1.7 to 2.7 times the
routed M5 to M7, and its capacitance is close to the routed M2 and 15% to
41% above the routed M3 to M7. Long nets, which take the upper layers, are
therefore estimated slow, and short ones on M2 and M3 about right.

Macro clock leads
-----------------

The final stage of each layout prints each macro's clock arrival and lead at
SS and FF, with the flow's extraction.

=================  ==========  =======  =======  ==========  =======  =======
macro              portrait    lead     lead     A0 clock    lead     lead
                   clock (SS)  (SS)     (FF)     (SS)        (SS)     (FF)
=================  ==========  =======  =======  ==========  =======  =======
``u_lht0``         175.7       88.2     48.2     113.2       146.1    85.7
``u_lht1``         166.3       97.5     55.3     161.3       98.0     52.5
``u_loop0``        167.3       96.5     54.5     157.3       102.0    55.2
``u_loop1``        167.2       96.6     55.1     157.3       102.0    55.0
``u_loop2``        171.6       92.3     51.0     158.4       100.8    54.3
``u_loop3``        169.7       94.2     53.5     158.5       100.8    54.2
``u_pht0``         109.0       155.7    96.8     162.0       97.3     53.2
``u_pht1``         107.4       157.3    97.4     105.1       154.2    93.2
``u_pht2``         103.4       160.7    100.7    101.4       157.9    95.7
``u_pht3``         108.8       155.8    95.9     105.2       154.2    92.1
``u_queue_index``  165.0       99.9     56.1     178.2       82.7     49.6
``u_queue_loop``   164.9       99.1     54.9     179.4       81.5     45.4
=================  ==========  =======  =======  ==========  =======  =======

Times are in ps. The loop macros lead by the same amount in both layouts, 51
to 55 ps at FF, yet A0's writes into them meet with much more slack, so the
miss after the tree lies in the paths, not in the lead.

Levers
------

L1, transition before routing. The wire estimate gives no room to raise the
placement target, because 75 ps at placement comes out at 75 to 76 ps routed
at the median ratio and at 82 ps at the 95th percentile. Per-layer wire
values would lower the estimate of upper-layer nets by 2% to 12%, worth
under 0.1 point at the 545 um2 that the 25 ps between 75 and 100 ps cost at
placement (portrait-r1). What L1 can gain lies in where the repair is made.
The final places need 658.2 um2 of repair at 75 ps, against the 1,116.4 um2
that placement left on those nets, so a repair on settled places is worth up
to 458 um2 (2.3 points). Placing at 100 ps, where the placer spent 1.35
times what the final places need in A0, and repairing the last 25 ps on
settled places would leave about 850 um2, 1.4 points less. Both figures
stand before setup repair takes back what the placer's repair gave timing,
and the trial of portrait-r1 without the placer's repair, which missed by
190.7 ps under the limited setup repair, bounds that risk. The transition
margin after the tree (25%, 56.2 ps) is wider than the correlation asks (10%
covers the 95th percentile), and it added 494 buffers (38.5 um2) and resized
176 cells, about 0.2 point.

L2, the loop pairs' place. Setup repair after the tree added a net
183.1 um2 (0.93 point) in the portrait and -32.4 um2 in A0. It started at
-115 ps on the loop macros' write data and mask, yet the cones of those pins
hold -5.0 um2 of its resizing and removal, and cells that reach no macro hold
+141.3 um2. The miss thus set off a repair that sized paths which met. If
the loop writes meet at the tree, the repair after the tree can stay with
failing paths as at placement, which is worth up to 0.9 point. Lowering the
leads gives at most about 13 ps at FF against a miss of 115 ps, so the pairs'
place against the training registers has to supply the rest.

L3, other items. Hold repair at the tree added 57.7 um2 (0.29 point) more
than A0's at the 10 ps hold uncertainty, and the ``scan_en`` tree holds 58.4
um2 more at 75 ps than A0's at 100 ps. Both follow from the locked limits
and are not levers. The route stage added 66.8 um2 against A0's 108.0 um2.

Commands
--------

.. code-block:: text

   make area-account ACCOUNT_FLOW=build/portrait-r2-ref ACCOUNT_NAME=portrait ACCOUNT_VARIANT=portrait
   make area-account ACCOUNT_FLOW=build/flow ACCOUNT_NAME=a0 ACCOUNT_VARIANT=a0 ACCOUNT_REFERENCE_CORE=19594.6
   make slew-correlation ACCOUNT_FLOW=build/portrait-r2-ref ACCOUNT_NAME=portrait ACCOUNT_VARIANT=portrait ACCOUNT_SLEW_MARGINS="10 20 25"
   make slew-correlation ACCOUNT_FLOW=build/flow ACCOUNT_NAME=a0 ACCOUNT_VARIANT=a0
   make buffer-origins BUFFER_FLOW=build/portrait-r2-ref BUFFER_VARIANT=portrait BUFFER_GROUPS=30 BUFFER_OUT=build/account/portrait/origins
   make buffer-origins BUFFER_FLOW=build/flow BUFFER_GROUPS=30 BUFFER_OUT=build/account/a0/origins
   make area-account-case ACCOUNT_FLOW=build/flow ACCOUNT_NAME=a0

Each load of a stage took under a minute. The account failed, as it must, on
the bad input that renames one repair buffer.

Unchecked here: the split of the placement stage rests on the placer's log
for its own total, and the resizes after the tree are not split between the
three repairs. The unrepaired netlist was read and repaired on the final
places, not on those where the placer repaired, and no timing repair
followed it, so L1's figures are upper bounds until a layout is made. No
matched net came near 75 ps, so the targets extrapolate the ratio of nets
between 30 and 61 ps. The fitted via capacitances are not meaningful and are
left out.
