b0-r2: B0 signed off on the frozen A0
=====================================

The ECO of b0-r1 was run unchanged on the frozen A0 layout of a0-r8
(``make b0``, eight threads), and the full sign-off of the B0 variant was run
on its result with ``--record``, which wrote the B0 figures to
``runs/signoff.csv``.

Read with the B0 constraints, a0-r8 had one net over 75 ps (75.8 ps at two
loads of ``rebuffer4548``) and no hold end short of the 10 ps uncertainty. Its
worst hold end at FF had +2.7 ps in the flow. The ECO put one buffer on the
slow net and 900 hold buffers on the ends that met narrowly, and left every
A0 cell where it stood. The 1,802 nets that the new buffers touch were routed
again without a violation. The incremental global route gives no overflow
figure, so none is listed in the runs table.

.. code-block:: text

   b0: before, 1 nets over the transition limit, 0 hold ends short
   b0: before: setup WNS 34.7 ps, TNS 0.0 ps, hold WNS 13.8 ps at SS, hold WNS 2.7 ps at FF
   b0: 901 cells added, 0 resized, 0 moved, 0 removed, of 55986 instances (1.61% changed, 0.00% moved)
   b0: 1802 nets rerouted
   b0: 0 routing violations after detailed routing
   b0: after, 0 nets over the transition limit, 0 hold ends short
   b0: after: setup WNS 35.4 ps, TNS 0.0 ps, hold WNS 14.6 ps at SS, hold WNS 6.3 ps at FF

The full sign-off passed. The frozen check found no change to the ports, the
logic, the clock tree, the placement of the A0 cells, the pins or the outline,
and the goals of the B0 configuration held the change to 1.61% of the A0
cells against 4%, and the moves to none against 2%. The electrical check
read the 75 ps limit and the slack check the 10 ps hold uncertainty from the
constraints of the variant.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   slew/func/SS 0 pins over; worst _41271_/A 0.06481 ns (at most 0.075)
   SIGNOFF PASS bonito_bpu-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 has no RTL change and no patch. The equivalence checks of the run compared
the B0 netlist with the synthesized netlist of A0 (all 53 outputs, 9,798
registers and 1,588 macro inputs proved) and with the unchanged RTL, where 6
of 31,035 compare points rest on 20,000 random cycles, as in A0.

==========================================  ==================  ============
figure                                      a0-r8, B0 limits    b0-r2
==========================================  ==================  ============
setup WNS at SS (ps, flow)                  +34.7               +35.4
hold WNS at SS / FF (ps, flow)              +13.8 / +2.7        +14.6 / +6.3
nets over 75 ps (flow)                      1                   0
hold ends short of 10 ps uncertainty        0                   0
setup slack, func SS (ps, sign-off)         +81.5               +83.0
hold slack, func SS (ps, sign-off)          about +13.4         +14.8
hold slack, func FF (ps, sign-off)          about +2.3          +6.0
worst signal transition at SS (ps)          75.8, flow          64.8, sign-off
static IR drop (%)                          1.58                1.58
cells placed                                55,986              56,887
cell area (um2)                             7,884.8             7,950.5
utilization (%)                             53.6                54.0
cells added / resized / moved / removed     none                901 / 0 / 0 / 0
share of A0 cells changed / moved (%)       none                1.61 / 0.00
nets rerouted (script / sign-off)           none                1,802 / 1,823
routing violations, DRC                     0, 0                0, 0
==========================================  ==================  ============

The a0-r8 hold figures at 10 ps are its sign-off figures less 5 ps and were
not run. The project's own checks passed on the B0 layout with its extracted
parasitics: the scan shift through all eight chains (the hold buffers sit on
many scan paths), clock insertion (latest flop at 286.4 ps at SS) and the
targets (utilization 54.0%, SLVT 6.7%, hold buffers 3.49% of cell area, no
B0 headroom item left). The four-state reset check runs on the RTL and was
not repeated. ``make views-b0`` wrote the hand-off views with the B0
constraints.

What sign-off leaves unchecked is as in a0-r8: the macros' timing, power and
IR drop rest on typical-only views and are estimates, the DRC deck ran on 46
of the 228 windows of the die, ASAP7 has no antenna rules and no LVS deck,
and the configuration cannot hold B0 to its own limits beyond the
constraints, as b0-r1 found.
