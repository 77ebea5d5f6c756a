b0-r1: B0 ECO tried on the a0-r7 layout
========================================

The B0 ECO (``make b0``) was written and tried on a copy of the routed a0-r7
database while the larger A0 outline was being built. The script reads the
A0 database with the constraints of the B0 variant (10 ps hold uncertainty,
75 ps signal transition), extracts it, locks every cell in place, removes the
fill, repairs transition and then hold with new buffers and resizes only,
legalizes the new cells, destroys the wires of every net that a new or
resized cell touches, routes those nets and refills the rows.

Read with the B0 constraints, the a0-r7 layout already met both B0 limits in
the flow's own extracted timing. The worst hold end at FF had +2.5 ps, and
the a0-r7 sign-off figure of +7.8 ps at 5 ps of uncertainty gives about
+2.8 ps at 10 ps. The repair margins that A0 was closed with had done their
work, so the ECO only buys margin.

.. code-block:: text

   b0: before, 0 nets over the transition limit, 0 hold ends short
   b0: before: setup WNS 37.1 ps, TNS 0.0 ps, hold WNS 10.6 ps at SS, hold WNS 2.5 ps at FF
   b0: 871 cells added, 0 resized, 0 moved, 0 removed, of 54035 instances (1.61% changed, 0.00% moved)
   b0: 1742 nets rerouted
   b0: 0 routing violations after detailed routing
   b0: after: setup WNS 37.1 ps, TNS 0.0 ps, hold WNS 12.7 ps at SS, hold WNS 6.6 ps at FF

The hold margin was chosen on this layout. At 2 ps no end missed its margin,
and the repair then padded the ends that met narrowly, 858 buffers in all. A
margin of 5 ps gave 870 buffers and one of 6 ps gave 901, each ending at
+6.6 ps at FF, so the margin hardly changes the cost. The settings keep 5 ps,
which leaves B0 with about the slack that A0 signed off with over its own
uncertainty. One net had a transition within the 5% slew margin and got one
buffer. No cell was resized, so nothing but the new buffers moved.

A quick sign-off (slack, electrical, frozen, placement, goals) on the result
agreed with the flow. The electrical check read the 75 ps limit from the
constraints of the variant.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   slew/func/SS 0 pins over; worst rebuffer11811/Y 0.06565 ns (at most 0.075)
   figures: setup_slack_ns=0.072792 hold_slack_ns=0.006501 b0_changed_pct=1.6119 b0_moved_pct=0

==========================================  ==================  ============
figure                                      a0-r7, B0 limits    b0-r1
==========================================  ==================  ============
setup WNS at SS (ps, flow)                  +37.1               +37.1
hold WNS at SS / FF (ps, flow)              +10.6 / +2.5        +12.7 / +6.6
nets over 75 ps (flow)                      0                   0
hold ends short of 10 ps uncertainty        0                   0
setup slack, func SS (ps, sign-off)         +72.8               +72.8
hold slack, func FF (ps, sign-off)          about +2.8          +6.5
worst signal transition at SS (ps)          66.4                65.7
cells placed                                54,035              54,906
cells added / resized / moved               none                871 / 0 / 0
share of A0 cells changed / moved (%)       none                1.61 / 0.00
nets rerouted (script / sign-off)           none                1,742 / 1,756
routing violations                          0                   0
==========================================  ==================  ============

The a0-r7 hold figure at 10 ps is the A0 sign-off figure less 5 ps and was
not run. The ECO's budget check was also tried on this layout. A hold margin
of 6 ps against a budget of 0.1% of the cells (``tests/cases/b0_over_budget.tcl``)
stopped the script before routing, as it must.

It was also tried whether the sign-off configuration of B0 could hold the
tighter figures itself. A second ``max_slew_ns`` is refused, because the
locked limits file sets that key already. Named clock entries with 0.010 ns
of hold uncertainty, for the functional and for the shift mode, were accepted
but did not bind, since the locked file's entries match those clocks first.
The sdc check passed A0's 5 ps against them in both runs. The B0 limits
therefore reach sign-off through the constraints of the variant alone.

This run was not signed off in full. It stands for the script and its
settings, and b0-r2 repeats it on the frozen A0.
