c0-r1: C0 on the routed B0 of b0-r3
====================================

The C0 stepping was made by ``make c0`` (eight threads) on B0's routed
database, rebuilt from the frozen RTL and scripts, and the full sign-off of
``bonito_bpu_c0`` was run on its result with ``--record``, which wrote C0's
figures to ``runs/signoff.csv``. The patched RTL was synthesized alone
(``make c0-synth``), and the patch between B0's routed netlist and that
netlist was computed and proved on every register of ``u_registers``.

.. code-block:: text

   eco_patch: 7 endpoints changed, 1 state cells, 39 cells added, 16 removed, 8 pins rewired, 0 endpoints differ

The changed registers are ``acknowledge_data[0]`` and ``[1]`` (the revision
bit and FREEZE's read), the four ``event_*_q`` registers (the freeze term)
and the new ``freeze`` register. The ECO placed the 40 cells beside their
loads in free sites, with the fill there removed, clocked the FREEZE
register from CTRL's leaf and stitched it into chain 0. The first round
routed the 108 touched nets without a violation, but 77 pins of the patch's
nets were over the 75 ps transition limit, because the synthesized cones
arrive unbuffered (synthesis leaves buffering to layout) and now drive wires
of up to 50 um. The second round repaired transition only, with 18 buffers,
and routed the 103 nets touched then. No hold end was short in either round,
so hold repair was not run.

.. code-block:: text

   c0: scan stitched behind u_registers.flushes\[6\]$_SDFF_PP0_ (the same leaf), 53.2 um away, ahead of u_registers.flushes\[7\]$_SDFF_PP0_
   c0: round 1, 77 pins over the transition limit, 0 hold ends short
   c0: round 2, repair added 18 cells for transition and 0 for hold
   c0: round 2, 0 routing violations after detailed routing
   c0: 58 cells added, 16 removed, 0 resized, 0 moved, of 56758 instances (0.13% changed)
   c0: final: setup WNS 41.2 ps, TNS 0.0 ps, hold WNS 16.8 ps at SS, hold WNS 5.0 ps at FF

The signal wiring that changed against B0, from ``build/c0/wire_changes.rpt``
(``scripts/wire_changes.py``, which compares the routed nets of both DEFs
layer by layer), lies on every layer from M1 to M7. The longest changed nets
are inputs of the patch that come from far away, among them the ``rst_n``
port net and the prediction register's output that makes the override event,
and the buffers that the transition repair put on them.

.. code-block:: text

   layer  nets_changed
   M1     141
   M2     146
   M3     144
   M4     94
   M5     49
   M6     30
   M7     20
   nets with changed wiring: 147

The full sign-off passed with C0's own limits (B0's, from the locked file),
the patched bench of 12 runs with the freeze run behind the registers run,
coverage and mutants on the patched RTL, and the frozen table against B0's
routed layout. The frozen check reports the change figures, and the 17 names
under ``except`` (16 removed cells and the FREEZE register on the clock tree)
each matched a change.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 16 changes
   slew/func/SS 0 pins over; worst c0_44245/A1 0.06958 ns (at most 0.075)
   drop/VSS 1.579 % (at most 3), 11.1 mV at u_loop1.g_32x46.u_macro (177.104, 42.84)
   SIGNOFF PASS bonito_bpu_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================================  ================  ================
figure                                        B0 (b0-r3)        C0 (c0-r1)
============================================  ================  ================
cells added, removed, resized, moved          934, 0, 0, 0      58, 16, 0, 0
change against B0's 56,758 instances          n/a               0.13%
nets routed again (sign-off)                  n/a               147
setup slack, func SS (ps, sign-off)           +85.1             +85.0
hold slack, func SS (ps, sign-off)            +15.9             +15.7
hold slack, func FF (ps, sign-off)            +5.1              +5.1
worst signal transition (ps, sign-off)        67.7              69.6
clock insertion at SS (ps, own check)         n/a               103.9 to 290.9
scan chains (own shift check)                 8 of 8            8 of 8
power at TT on the workload (mW)              82.4              82.4
IR drop VDD, VSS (%)                          1.49, 1.58        1.49, 1.58
============================================  ================  ================

``make checks-c0`` ran the project's own checks on C0's layout: the scan
shift through all eight chains (chain 0 now inverts), the four-state reset
simulation of the patched RTL, the insertion at every flop and macro clock
pin, SLVT (6.2% of cells) and hold buffers (3.65% of cell area). The routed
C0 netlist was proved equal to the patched RTL in two steps by
``make equiv-final`` (tools/README.rst, C0 stepping), because the direct
comparison ended without an answer. The first sign-off run of this layout,
before the bench patch and the ``except`` list were in, failed on the bench
(revision 0x01 expected) and on every check that runs it (coverage, mutants,
gate simulation, power, IR drop and the bench goals), on the frozen check
(the 16 removed cells and the new sink) and on the missing record; every
layout check passed.

The B0 column is against A0 for the cell figures. B0's cells, clock tree and
placement are those of release 1.1, rebuilt from the same scripts.
