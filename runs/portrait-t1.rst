portrait-t1: trials for the portrait's area
===========================================

The trials below were laid out from release 1.3's portrait floorplan
(``build/portrait`` up to the power grid, C0's synthesized netlist) in
scratch folders ``build/pz-e1`` to ``build/pz-e13``, with four, six or
eight threads (pz-e14 from release 1.4's routed portrait), and judged at placement and after the tree. Each adds one
change to the trial it names. Four were routed. Release 1.3's portrait (run
portrait-r2) placed at 53.6%, stood at 56.9% after the tree and routed at
57.2%, and the account of run portrait-a1 traced the difference to global
placement's own transition repair (1,340.6 um2) and to the full setup repair
after the tree (14,835 cells resized for writes into the loop macros that
missed by up to 115 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - trial
     - reading
     - decision
   * - pz-e1: wire estimates from the extraction rules
     - placed 52.8% (global placement's repair 1,186.9 um2), +62.4 ps under ideal clocks. After the tree 56.6%: setup repair met 16 ends at -64.2 ps (``u_loop1`` write data) by resizing 23,039 cells (+2.3%), and hold repair added 3,125 buffers.
     - kept. The loop writes still start a full repair.
   * - pz-e2: e1 with the macro leads timed at placement (clock pin setup uncertainty 182 ps on the pattern tables, 132 ps on the other macros)
     - placed 52.8%, +19.0 ps. After the tree 55.9%: one end at -4.5 ps (``u_pht0`` read address), which the full repair met by resizing 9,361 cells (+0.7%); 3,643 hold buffers.
     - kept. The writes into the loop macros no longer miss after the tree.
   * - pz-e3: e2 with setup repair after the tree limited to failing paths
     - 55.7%, 49 cells resized, setup +31.8 ps, 4,071 hold buffers.
     - kept
   * - pz-e4: e3 with transition repaired after the tree to 90% of the limit, not 75%
     - 55.5%, 157 transition buffers instead of 774
     - kept
   * - pz-e5: e4 with a lower price of period in placement (``-area_per_period`` 0.5)
     - global placement's repair 1,179.3 um2 against 1,184.1; the tree stage stopped, since no tree net gave ``u_queue_loop`` its lead within the 48 ps that a macro tap allows
     - dropped
   * - pz-e6: e4 with the price at 0.2
     - repair 1,161.5 um2, placed 52.6%, 55.7% after the tree with 53 ends at -15.5 ps (loop counter clock-gate enables)
     - dropped. The placer's repair is for transition, not for the clock.
   * - pz-e7: e3 with placement repairing to 100 ps and the tree stage to 90% of 75 ps
     - placed 50.5% (global placement's repair 753.3 um2), +64.4 ps. After the tree 53.5%: 1,509 transition buffers, three ends at -2.9 ps met by 14 resizes, 3,425 hold buffers. Routed with the release's 20% margin on global routes: 54.6% (2,164 transition buffers there), setup +41.7 ps, hold +5.2 ps at FF.
     - kept
   * - pz-e8: e7 with 75% of the limit after the tree
     - 54.9% after the tree (5,346 transition buffers)
     - dropped
   * - pz-e9: e7 with the platform's wire values
     - placed 50.9%, after the tree 53.7% and +5.3 ps, -5.7 ps on global routes, routed 54.9%
     - dropped
   * - pz-e10: e7 with 95% of the limit on global routes and a transition repair on the routed layout
     - routed 53.8%: 45 transition buffers on global routes, one pin over 75 ps after detailed routing, mended by one buffer. Setup +41.5 ps, hold +5.2 ps at FF.
     - taken as run portrait-r3
   * - pz-e12: e10 with placement repairing to 150 ps
     - placed 49.0%, but 53.9% after the tree (3,678 hold buffers) with setup at -41.5 ps, which the limited repair could not close
     - dropped. Slews up to 150 ps at placement leave paths that the tree stage cannot mend on settled places.
   * - pz-e13: e10 with global placement keeping only its second repair pass (``-keep_resize_below_overflow 0.2``), since the account found the excess in the first pass at about 0.3 overflow
     - the kept pass added 697.9 um2, placed 50.6%, but 53.6% after the tree with setup at -104.3 ps, which the limited repair could not close
     - dropped. The first pass also buys the timing that the later, limited repairs rely on.
   * - pz-e11: e10 with the full limit after the tree
     - routed 53.7%, no pin over the limit after detailed routing, hold +4.9 ps at FF
     - dropped. It saves 0.1 point for a tree-stage target above what the correlation supports.
   * - pz-e14: power and area recovery on the routed layout of portrait-r3 (``repair_timing -recover_power 100`` on release 1.4's ``route_eco.odb``, eight threads), judged on the routed extraction
     - 7,872.7 um2 of cells without taps before and after, setup +41.5 ps, hold +5.2 ps at FF: each of the three recovery passes (sizing, buffers, finishing) was taken back, and no cell changed
     - dropped. The recovery found no change that it could keep; why each pass was taken back was not read.

The correlation of run portrait-a1 puts the routed slew within 1.09 times the
placement estimate on 95% of the nets that placement buffered, and at 1.006
times at the median, so the tree stage keeps a margin of 10% and the global
routes, whose estimate reads 0.995 times the routed slew, 5%. Placing at
100 ps with a tree-stage repair to 67.5 ps needs 869 um2 of transition
buffers (global placement 753.3, the tree stage 115.5), against 1,379.1 um2
that release 1.3 spent to reach 56.2 ps.

Toward the specification's 53%, e11, e12 and e13 were the attempts beyond e10,
with the price of period in e5 and e6 before them, and e14 tried the last
lever, recovery on the routed layout. None gave more than 0.1 point, so the goal stays open at e10's 53.8%. What remains over 53% is
the transition repair that 75 ps needs (869 um2), hold repair at 10 ps of
uncertainty (313 um2) and the tree (211 um2).

Unchecked here: the trials not named as routed stopped at the tree, e12 was
stopped during its route stage, and only e10's layout was signed off (run
portrait-r3, eight threads, the same figures).
