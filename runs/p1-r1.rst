p1-r1: the P1 stepping in metal alone
=====================================

P1 was made by ``make p1 THREADS=4`` on P0's routed database (run p0-r1,
commit 681d107) from a clean folder, and signed off with ``--record``. The
spare grid and P0's layout had landed before the change was written. The
layout was made again from the same inputs after a comment of the mapping
script changed, and gave the same ``final.def`` (MD5
0e316a4d049f78f5d8e6d89c47d7bfa4, netlist 9df0181ffaa0ea751331cab21e678722).

The change
----------

The functional patch between P0's netlist and P1's synthesized one, computed
first, copied 34 cells of P1's synthesized cones and mapped onto 64 spare
gates, and in its layout 87 spare buffers were needed for its long nets. The
change was then written from the RTL on P0's nets (``eco/p1_change.tcl``, 22
cells), which mapped onto 33 spare gates.

.. code-block:: text

   patch cells 22 mapped onto 33 spare gates, 22 spare buffers for far loads, 1 new registers, 5 sinks rewired
     AO21x1 6, AOI22x1 1, BUFx4 22, INVx1 7, NAND2x1 9, NOR2x1 9, OA21x2 1, SDFHx1 1
   base nets split behind a spare buffer 8: _13840_ _00102_ _00460_ _00280_ _00468_ _00452_ _14038_ _13845_
   inputs read from another copy of their net 15

OVERRIDE is held in ``spare_0_3_sdfhx1_1``, about 7 µm east of the register
block, which keeps its place on its scan chain.

Rounds
------

.. code-block:: text

   p1: spares used: 9 NAND2x1, 9 NOR2x1, 9 INVx1, 1 OAI22x1, 6 AO21x1, 1 OA21x2, 1 SDFHx1, 15 BUFx4; 95 nets touched, 320.5 um of their wire taken out
   p1: 8 nets over the transition limit at their driver
   p1: round 1 left 8 nets over the limit, which the next round splits
   p1: spares used: 9 NAND2x1, 7 INVx1, 9 NOR2x1, 1 AOI22x1, 1 OA21x2, 6 AO21x1, 1 SDFHx1, 22 BUFx4; 104 nets touched, 336.4 um of their wire taken out
   p1: 0 nets over the transition limit at their driver

In the first round eight nets of P0 passed 75 ps at their driver (up to
108.5 ps at ``_44421_``, the held write strobe, an INVx1). Before the change
they stood at 30 to 64 ps, and a gate of drive 1 adds about 3 ps for each
micrometre of new wire, so a tap from a cluster 5 to 15 µm away does not fit.
The second round put a spare BUFx4 next to each of them that takes the
patch's loads and P0's own. Trials before the rounds were scripted showed
where the estimate falls short: with taps always behind a buffer, the
buffers next to the register block ran out and later ones stood 25 µm away
(``rebuffer73`` at 132.9 ps).

Routing held
------------

104 nets changed, 336.1 µm of wire before and 1,523.7 µm after, on M1 to M5
(``make build/p1/wire_changes.rpt``):

.. code-block:: text

   layer  nets_changed
   M1     104
   M2     104
   M3     100
   M4     70
   M5     42

The scratch session held 56,929 nets as special wiring (552,899 rectangles,
556,193 vias) and its router ended with 0 violations. Every other net's NETS
entry and every special net of the DEF are P0's. The mask list
(``make mask-list-p1``, XOR of the two GDS files by layer, 7.5 minutes):

.. code-block:: text

   layer      gds       base shapes   new shapes xor polygons      xor um2
   M2         20/0           757320       757757          374        3.346
   V1         21/0          1974998      1975053          303        0.098
   V2         25/0           307521       307777          526        0.170
   M3         30/0           562745       563516          390        8.258
   V3         35/0           129385       129630          311        0.134
   M4         40/0           235831       236401          241       15.261
   V4         45/0            93428        93549          177        0.102
   M5         50/0           129043       129225           87        7.645
   layers that differ: M2 V1 V2 M3 V3 M4 V4 M5

M1 gains 55 shapes that lie inside P0's, so its mask is unchanged. M6, M7,
V5, V6 and every base layer are P0's.

Sign-off
--------

``signoff run signoff/bonito_bpu_portrait_p1.toml --record`` (build/signoff/p1,
22 minutes):

.. code-block:: text

   frozen ports, clock_tree, base_layers, pins, pin_order, outline | 0 changes
   frozen layer/M6, layer/M7, layer/V5, layer/V6 | 0 changes
   setup/func/SS | 0.04382 ns (at least 0), flush_qid[1] to u_lookup.pred_loop[0]$_SDFF_PP0_/D
   hold/func/FF | 0.004105 ns (at least 0), u_queue.tail[3]$_SDFFE_PP0P_/QN to u_queue.tail[0]$_SDFFE_PP0P_/SI
   hold/shift/SS | 0.01407 ns (at least 0), reg_rst_n to u_reg_port.settle[0]$_DFF_P_/D
   slew/func/SS | 0 pins over; worst _44425_/A 0.06895 ns (at most 0.075)
   slew/func/TT | 33.063 ps (at most 60), u_queue_index.held_data[24]$_DFF_P_/CLK; 0 of 9878 pins over
   port_skew/func/SS/clk | 0.011945 ns (at most 0.053334) ... 0 of 1809 port registers over
   drop/VDD | 1.4907 % (at most 3)      drop/VSS | 1.5787 % (at most 3)
   total | 82.46 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS bonito_bpu_portrait_p1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst signal transition is now the tap of the held data bit 0
(``_44425_/A``, 68.95 ps), 1.1 ps over P0's worst. The bench ran its twelve
runs with the override step after the loop run, coverage held 100% of lines
and 99.5% of branches, 30 of 30 mutants and 19 of 20 control mutants were
caught (the survivor is 104, as in every release).

Paths through the new logic
---------------------------

From the sign-off's endpoint tables (func, setup at SS, hold at FF), in ps:

=============================================  ===========  ===========  ===========  ===========
endpoint                                       P0 setup     P1 setup     P0 hold      P1 hold
=============================================  ===========  ===========  ===========  ===========
``u_lookup.f4_decide[0]``                      +595.2       +490.9       +53.6        +82.3
``u_lookup.f4_decide[1]``                      +580.0       +521.3       +38.8        +55.2
``u_lookup.f4_decide[2]``                      +540.9       +458.1       +54.5        +86.9
``u_lookup.f4_decide[3]``                      +621.0       +497.9       +40.5        +86.5
``u_registers.acknowledge_data[0]``            +571.3       +506.0       +36.8        +49.3
OVERRIDE (``spare_0_3_sdfhx1_1/D``)            n/a          +178.8       n/a          +52.9
=============================================  ===========  ===========  ===========  ===========

OVERRIDE's worst setup path starts at ``rst_n``, whose 500 ps budget and
buffer tree leave it 178.8 ps. No hold buffer was needed.

Own checks and proofs
---------------------

``make checks-p1``: eight chains of 1,235 flops (1,232 on chain 7)
traced and shifted through, OVERRIDE's flop among them, insertion 112.9 to 334.3 ps at SS, every macro at
least 50.8 ps ahead at FF, SLVT 4.2%, hold buffers 4.38%, utilization 54.6%.
A change that reads a net with wiring on M6 failed the ECO
(``make check-p1-upper-case``), and P1's RTL with the threshold left at 15
failed the override step (``make check-p1-threshold-case``). ``make equiv-p1``
proved the synthesized P1 against its patched RTL and the routed P1 against
the synthesized one three times (build/equiv-p1-1 to -3, 39 to 51 s, EQUIVALENT
each time). For the second step the synthesized netlist names OVERRIDE's
register after its spare flop. Without that renaming, eqcheck ended
undecided after 6 minutes (exit 2, no relation between the registers
found), and after 9 with the resets named.

Timer arcs on tied inputs (run views-t2)
----------------------------------------

On release 1.4's portrait, rebuilt from commit d710da8 (final.def
f050f1a831605d5042f55dfdf20d2b7a), the cell ``_43998_`` (AO332x1, SLVT, B2
and B3 on one net) has 19 arcs from B2 to Y: 18 with a condition that holds
B1 and B3 at 1 and the A and C terms off, and one default. At the instance's
slew and load the rises span 25.01 to 28.39 ps. The sign-off's timer, run by
hand on the same netlist, SDC and parasitics, and the view session's timer
both keep every arc and take the worst (28.39 ps, 29.80 ps with the 5%
derate). The view session's timer then adds a term for inputs that switch
together, 3.95 ps, which gives 33.96 ps; with that term off, it times the
path at 29.81 ps, as the sign-off does. A simulation of the cell from the
kit's netlist at the instance's slew and load put the effect of B2 and B3
switching together at +2.75 to +2.96 ps on the rise at SS (+1.5 to +1.7 ps
at FF) and -3.9 to -5.2 ps on the fall. The view session is the nearer one
and errs on the safe side for setup, so the view flow was not changed. With
the term off, the view check's worst setup would have come within 1.23 ps at
SS and 0.26 ps at FF. 10,859 cells of that layout have two inputs on one
net, most of them AO32x1 and OA332x1.

Unchecked here: the change was written by hand, and only the proofs above
and the bench check it. The sign-off's timing leaves out the switching of
tied inputs (above). The mask list is a report, not a check.
