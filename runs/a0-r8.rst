a0-r8: outline sized for 53% utilization
========================================

The a0-r7 layout signed off at 61.2% of its 17,020 um2 core, against the
specification's 53%. The outline had been sized from the 6,447 um2 of
synthesized cells, and port buffers, the clock tree, repair and hold cells
then added about a fifth. The floorplan now sizes the core from 7,860 um2,
which is the 7,773 um2 of cells and 85 um2 of taps on the routed a0-r7
layout. At 1.6:1 this gives a core of 178.416 by 110.16 um (19,654 um2) and a
die of 182.736 by 114.48 um (20,920 um2, 1.596:1). Nothing else was changed
in the flow.

Every macro is placed from a corner or an edge centre of the core, so the
pairs, their 20 um pin channels and the 24 um gap between ``u_pht1`` and
``u_pht2`` at the clock entry moved with the edges and kept their sizes. The
pin groups are placed by fractions of each edge and spread along the longer
edges. At placement the design used 51.1% of the core, with setup +32.8 ps
at SS (ideal clocks) and 16.6% of the routing tracks used without overflow.
At global route, after repair, setup was +15.2 ps and hold +22.2 ps at SS and
+11.4 ps at FF.

.. code-block:: text

   floorplan: core 178.416 x 110.160 um, die 182.736 x 114.480 um
   place: 51952 cells, cell area 7483.1 um2, macros 2562.1 um2, core 19654.3 um2, utilization 51.1%
   repaired: 55986 cells, cell area 7884.8 um2, core 19654.3 um2, utilization 53.6%
   final: setup WNS 35.8 ps, TNS 0.0 ps, hold WNS 17.3 ps at SS, hold WNS 7.7 ps at FF
   route: 0 routing violations after detailed routing

The larger die took 112 um2 more cells than a0-r7, mostly hold buffers
(2,868 against 2,195), and 8 um2 more taps, so the routed layout came to
53.6%. A cell figure that would give exactly 53.0% rounds the core height up
by one 2.16 um step and puts the die at 1.556:1, at the edge of the 1.55 to
1.65 window, so this outline was kept. The full sign-off passed, and
``--record`` wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS bonito_bpu-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ================  ================
figure                                      a0-r7             a0-r8
==========================================  ================  ================
core (um)                                   164.16 x 103.68   178.416 x 110.16
die area (um2)                              18,196            20,920
utilization, cells, taps and macros (%)     61.2              53.6
cells placed                                54,035            55,986
cell area (um2)                             7,773.0           7,884.8
hold buffers, CTS and route (cells)         2,195             2,868
hold buffer area (% of cell area)           2.13              2.69
setup slack, func SS (ps, sign-off)         +72.8             +81.5
hold slack, func SS (ps, sign-off)          +14.8             +18.4
hold slack, func FF (ps, sign-off)          +7.8              +7.3
clk insertion at SS, flops (ps, flow)       286 to 314        276 to 301
clk skew at SS, flops (ps, flow)            27.9              25.0
least macro lead at FF (ps, flow)           38.7              47.4
static IR drop (%)                          2.27              1.58
wire length (um)                            347,995           366,892
B0 headroom (items, % of instances)         642, 1.19         759, 1.36
==========================================  ================  ================

The floorplan check was run on this placement and failed on two rules that no
longer matched the flow. Since a0-r2 and a0-r3 the floorplan moves flipped
macros onto the M4 tracks and west-facing macros off the M5 tracks over their
pins, which takes eight of them off the 0.432 by 0.048 um placement grid. The
check now holds each macro origin to the manufacturing grid and its clock pin
to an M4 track. Repair had also put up to seven buffers and inverters between
the last flop of chains 0, 1 and 3 and their ports, and the chain trace
stopped after six. It now follows twelve. Its utilization window was set for
the old outline (51 to 60%) and is now 48 to 53% at placement, because the
tree and hold repair add about 5% of cell area later. The turned ``u_loop2``
in the check's bad input still fails it, alone.

The project's own checks passed on the final layout: the scan shift through
all eight chains, the four-state reset run, clock insertion (latest flop at
320.6 ps at SS) and the targets (utilization 53.6%, SLVT 6.8%, hold buffers
2.69%), each beside its failing bad input. What sign-off leaves unchecked is
as in a0-r7: the macros' timing, power and IR drop rest on typical-only views
and are estimates, the DRC deck ran on 46 of the 228 windows of the die,
ASAP7 has no antenna rules and no LVS deck, and the RTL comparison rests on
random cycles for 6 of 31,035 compare points. This layout is the frozen A0.
