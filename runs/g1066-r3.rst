g1066-r3: the speed grade routed and signed off
=================================================

The settings of g1066-r2 were taken through routing (``make grade``, eight
threads) and the full sign-off of the grade was run on the result with
``--record``, which wrote the grade's figures to ``runs/signoff.csv``. A
second build from the same inputs into another folder wrote the same
synthesized netlist, placed DEF and routed DEF, byte for byte.

Placement kept 61,014 cells here against 56,131 in g1066-r2, from the same
synthesized netlist and settings. The difference lies in the pins. In
g1066-r2 the ``scan_en`` exception still applied to every variant, so A0's
synthesis and floorplan were run again with it, and the pin placer put 103 of
A0's 200 pins elsewhere for the changed netlist. The grade copied those pins.
Rebuilt afterwards in a scratch folder with the constraints of g1066-r2,
A0's netlist and pins came out so again, and the grade placed with A0's
released pins gave 61,014 cells, as here. g1066-r2 therefore did not have
A0's pins, and only this run's layout is the grade. Placement met the
period with +50.7 ps under ideal clocks.

.. code-block:: text

   place: setup WNS 50.7 ps, TNS 0.0 ps, hold WNS 26.1 ps (SS, ideal clocks)
   cts: 19 flops of u_lookup.pred_* delayed by 2 buffers on 3 nets from 245.1 to 293.1 ps at SS, against 40.0 ps of lag
   cts: hold repair added 2592 cells, 193.3 um2, 2.27% of cell area
   cts: setup WNS 21.9 ps, TNS 0.0 ps, hold WNS 17.0 ps at SS, hold WNS 6.1 ps at FF
   global_route: setup WNS 25.1 ps, TNS 0.0 ps, hold WNS 15.6 ps at SS, hold WNS 2.9 ps at FF
   route: hold repair added 756 cells, 55.2 um2, 0.64% of cell area
   route: 0 routing violations after detailed routing
   final: setup WNS 25.8 ps, TNS 0.0 ps, hold WNS 25.1 ps at SS, hold WNS 4.6 ps at FF
   final: 65428 cells, cell area 8562.7 um2, core 19654.3 um2, utilization 57.1%

The sign-off passed:

.. code-block:: text

   setup/func/SS 0.031433 ns (at least 0), flush_qid[0] to u_queue.error_flush$_SDFF_PP0_/D
   hold/func/FF 0.002972 ns (at least 0), u_training.current_count[29]$_DFF_P_/QN to u_loop_counters.g_slot[2].g_entry[19].stored_count[7]$_SDFFE_PP0P_/SI
   port_skew/func/SS/clk 0.043021 ns (at most 0.046875), u_lookup.pred_qid[4]$_SDFF_PP0_/CLK at 0.2941, mean 0.2511
   slew/func/SS 0 pins over; worst u_pht1_clock_buffer/Y 0.05255 ns (at most 0.075)
   drop/VSS 1.7897 % (at most 3), 12.5 mV at u_loop1.g_32x46.u_macro (177.104, 42.84)
   frozen ports, pins, pin_order, outline: 0 changes
   SIGNOFF PASS bonito_bpu_1066: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The port registers' skew check bounds the late capture clock. The
prediction registers are port registers, and at SS they sit 43.0 ps after
the mean of the port registers, against a limit of 46.9 ps (5% of the
period), so the 40 ps lag of the plan is close to the most that this lever
can give.

Paths by class
--------------

Worst setup slack at SS of the sign-off (``scripts/path_classes.py`` on the
endpoint table of func at SS), against the reading of A0's layout at the
grade's constraints. Slack in ps.

====================  ==================  ==========
class                 A0 at the grade     g1066-r3
                      (g1066-r0)
====================  ==================  ==========
reset                 -26.7               +51.3
event counters        -5.1                +35.4
flush to prediction   +7.4                +43.9
lookup                +21.9               +47.9
training              +30.8               +73.5
queue                 +33.5               +84.9
macro inputs          +41.3               +55.8
pattern loop          +44.5               +123.7
flush broadcast       +46.3               +31.4
queue compare         +53.7               +75.0
retirement            +82.2               +41.8
prediction outputs    +89.1               +131.4
fetch                 +134.7              +188.0
crossing              +600.5              +602.5
====================  ==================  ==========

The worst path is now the flush broadcast into ``u_queue.error_flush``
(+31.4 ps), which was clocked late like the prediction registers, and the
next the retirement range check (+41.8 ps). Hold is narrowest at FF on the
scan paths into the loop counters (+3.0 ps with the 10 ps uncertainty).

The routed netlist was proved equal to the RTL by the project's own
equivalence job (``tools/equiv.sh`` on ``build/g1066/final.v``, as
``make equiv-final`` runs it). The project's checks on the layout passed:
scan shift through the eight chains (seven of 1,226 flops and one of 1,225),
insertion 110.3 to 304.4 ps at SS with the sign-off's extraction (112.8 to
336.9 ps with wires estimated from placement), SLVT 6.4% of cells, hold
buffers 3.04% of cell area and utilization 57.1%.
