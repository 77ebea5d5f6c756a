b0-r3: B0 on the frozen a0-r9 layout
====================================

The ECO of b0-r2 was run unchanged on the routed A0 layout of a0-r9
(``make b0``, four threads, and again with eight, which wrote the same DEF
and netlist), and the full sign-off of the B0 variant was run
on its result with ``--record``, which wrote the B0 figures to
``runs/signoff.csv``.

Read with the B0 constraints, a0-r9 had three nets over 75 ps and no hold end
short of the 10 ps uncertainty, with +0.8 ps at the worst hold end at FF in
the flow. The ECO buffered the three nets and put hold buffers on the ends
that met narrowly, and left every A0 cell where it stood. The 1,868 nets that
the new buffers touch were routed again without a violation.

.. code-block:: text

   b0: before, 3 nets over the transition limit, 0 hold ends short
   b0: before: setup WNS 41.3 ps, TNS 0.0 ps, hold WNS 11.7 ps at SS, hold WNS 0.8 ps at FF
   b0: 934 cells added, 0 resized, 0 moved, 0 removed, of 55824 instances (1.67% changed, 0.00% moved)
   b0: 1868 nets rerouted
   b0: 0 routing violations after detailed routing
   b0: after, 0 nets over the transition limit, 0 hold ends short
   b0: after: setup WNS 41.3 ps, TNS 0.0 ps, hold WNS 16.9 ps at SS, hold WNS 5.0 ps at FF

The frozen check found no change to the ports, the logic, the clock tree, the
placement of the A0 cells, the pins or the outline. The electrical check read
the 75 ps limit and the slack check the 10 ps hold uncertainty from the
constraints of the variant.

.. code-block:: text

   slew/func/SS 0 pins over; worst rebuffer18734/A 0.06769 ns (at most 0.075)
   hold/func/FF 0.005063 ns (at least 0), u_queue.g_entry[19].stored_history[4]$_DFFE_PP_/QN to u_queue.g_entry[3].stored_history[4]$_DFFE_PP_/SI
   setup/func/SS 0.085109 ns (at least 0), flush_qid[1] to u_lookup.pred_slots[2]$_SDFF_PP0_/D

==========================================  ================  ================
figure                                      b0-r2             b0-r3
==========================================  ================  ================
cells added (% of A0 instances)             901 (1.61)        934 (1.67)
cells resized or moved                      0                 0
setup slack, func SS (ps, sign-off)         +83.0             +85.1
hold slack, func SS (ps, sign-off)          +14.8             +15.9
hold slack, func FF (ps, sign-off)          +6.0              +5.1
worst signal transition (ps, sign-off)      64.8              67.7
==========================================  ================  ================

The full sign-off passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS bonito_bpu-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 has no RTL change and no patch. The equivalence checks compared the B0
netlist with the synthesized netlist of A0 and with the RTL of commit
ff83c3c, where 6 of 31,062 compare points rest on 20,000 random cycles, as in
A0.
