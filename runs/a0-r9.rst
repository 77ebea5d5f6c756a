a0-r9: A0 again on the RTL of the second review
===============================================

The second review of the plan (R13 to R18 in the design review) changed the
RTL. Every active slot now records one history bit per block, with 0 behind a
slot predicted taken, and holds its iteration count there. The flush takes two
more ports, ``flush_correct`` and ``flush_slots``, and a loop miss with a stale
generation bit no longer replaces an entry. The RTL of commit ff83c3c was
taken through the unchanged flow of a0-r8 (``make final gds``, eight threads)
and then through the full sign-off with ``--record``.

Synthesis gave 40,172 cells, 290 more than before, and its own estimate met
the clock with 5 ps to spare. The five new ports went to the south edge with
the other flush pins. At placement the design used 51.4% of the core with
setup +44.6 ps at SS under ideal clocks and no global-route overflow.

.. code-block:: text

   place: setup WNS 44.6 ps, TNS 0.0 ps, hold WNS 33.3 ps (SS, ideal clocks)
   cts: hold repair added 2140 cells, 156.6 um2, 2.01% of cell area
   route: hold repair added 755 cells, 55.1 um2, 0.70% of cell area
   route: 0 routing violations after detailed routing
   final: setup WNS 39.3 ps, TNS 0.0 ps, hold WNS 18.8 ps at SS, hold WNS 5.8 ps at FF
   final: at 10 ps hold uncertainty and 75 ps transition, 0 hold ends and 10 pins miss (0.02% of 55824 cells)

The new logic stays off the one single-cycle loop. The worst setup path of
the sign-off runs from ``flush_qid`` to the prediction output register, as in
a0-r8, and the path from the pattern macro to the F5 direction register is
shorter than before in an ideal-clock estimate (568 ps against 604 ps),
because the loop direction of the copy behind is now selected from three
candidates formed in F3.

.. code-block:: text

   setup/func/SS 0.084522 ns (at least 0), flush_qid[1] to u_lookup.pred_slots[2]$_SDFF_PP0_/D
   hold/func/FF 0.005193 ns (at least 0), u_lookup.f3_history[16]$_DFFE_PP_/QN to u_lht0.held_data[18]$_DFF_P_/SI
   drop/VSS 1.5789 % (at most 3), 11.1 mV at u_loop1.g_32x46.u_macro (177.104, 42.84)

==========================================  ================  ================
figure                                      a0-r8             a0-r9
==========================================  ================  ================
synthesized cells                           39,882            40,172
cells placed                                55,986            55,824
cell area (um2)                             7,884.8           7,895.7
utilization, cells, taps and macros (%)     53.6              53.7
hold buffer area (% of cell area)           2.69              2.82
setup slack, func SS (ps, sign-off)         +81.5             +84.5
hold slack, func SS (ps, sign-off)          +18.4             +15.7
hold slack, func FF (ps, sign-off)          +7.3              +5.2
clk insertion at SS, all pins (ps, check)   111.5 to 320.6    108.6 to 315.6
least macro lead at FF (ps, flow)           47.4              45.4
static IR drop (%)                          1.58              1.58
SLVT (% of cells)                           6.8               6.3
B0 headroom (items, % of instances)         759, 1.36         825, 1.48
==========================================  ================  ================

The full sign-off passed, and ``--record`` wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bonito_bpu-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on this layout (``make checks``): the scan
shift through all eight chains, the four-state reset run, the clock
insertion and the targets, each beside its bad input, which failed it.
