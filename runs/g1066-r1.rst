g1066-r1 and g1066-r2: first layouts of the speed grade to the tree
=====================================================================

Both runs synthesize the frozen RTL at the grade's clock (``make grade-cts``,
eight threads) and lay it out in A0's outline with A0's 200 pins, copied
from A0's floorplan, and A0's macro places. The clock gates are swapped to
SLVT at the floorplan, because their enables from ``rst_n`` failed by
26.7 ps on A0's layout (g1066-r0) and the SLVT gate's setup is about 20 ps
shorter than the RVT gate's at SS. The hold margins of the repair steps are
cut to 5 ps after the tree and 3 ps on global routes, since the grade's
constraints already carry the 10 ps hold uncertainty.

g1066-r1
--------

Placement ended with -15.5 ps under ideal clocks, all of it on the flush
path to the prediction registers. After the tree the setup WNS was
-130.5 ps with -7,407 ps of TNS.

.. code-block:: text

   place: setup WNS -15.5 ps, TNS -231.2 ps, hold WNS 23.5 ps (SS, ideal clocks)
   place: 61060 cells, cell area 8208.7 um2, macros 2562.1 um2, core 19654.3 um2, utilization 54.8%
   cts: setup WNS -130.5 ps, TNS -7407.1 ps, hold WNS 9.0 ps at SS, hold WNS 4.4 ps at FF

The worst 40 endpoints were the ``reg_clk`` flops of the register port,
whose scan enable pins ``scan_en`` reaches through 11 repair buffers. The
flow's own mode leaves ``scan_en`` free, so the path is timed as a crossing
from ``clk`` to ``reg_clk`` against the 0.9 ns bound:

.. code-block:: text

   500.00  791.75 v input external delay
           988.78 v rebuffer34530/Y (BUFx6f_ASAP7_75t_SL)
           990.02 v u_reg_port.reg_rdata[13]$_SDFFE_PP0P_/SE (SDFHx4_ASAP7_75t_R)
   900.00  900.00   max_delay
          -135.38   slack (VIOLATED)

No sign-off mode times this path so: ``func`` holds ``scan_en`` low and
``shift`` has no crossing bound and gives ``scan_en`` 3 ns of a 10 ns cycle.
The grade's constraints therefore leave the setup paths from ``scan_en``
untimed in the flow's mode. A0 and B0 keep their constraints, under which
these paths met the 1 ns bound.

In the ``clk`` group the flush path was short by 34.8 ps at the prediction
registers and 23.0 ps at ``u_queue.error_flush``, which the range check of
the same flush feeds:

.. code-block:: text

   u_lookup.pred_slots[3]$_SDFF_PP0_/D   1117.82 1152.61  -34.80 (VIOLATED)
   u_lookup.pred_taken[1]$_SDFF_PP0_/D   1117.84 1151.86  -34.02 (VIOLATED)
   u_queue.error_flush$_SDFF_PP0_/D                         -22.95 (VIOLATED)
   u_lookup.pred_valid$_SDFF_PP0_/D                         -16.39 (VIOLATED)

The prediction registers drive only the output pins, which had +89 ps at the
grade on A0's layout, and ``error_flush`` drives the status register.
Clocking both later by about 40 ps moves that margin to the flush path (the
first lever of the plan's Worst path section).

g1066-r2
--------

The tree step clocks the 19 prediction registers and ``error_flush`` later
with BUFx2 delay buffers in front of their clock pins, one leaf net at a
time, until their mean arrival is 40 ps past the mean of all flops. The
constraints leave ``scan_en``'s setup paths untimed in the flow's mode.

.. code-block:: text

   place: setup WNS 46.8 ps, TNS 0.0 ps, hold WNS 24.7 ps (SS, ideal clocks)
   place: 56131 cells, cell area 8192.6 um2, macros 2562.1 um2, core 19654.3 um2, utilization 54.7%
   cts: 19 flops of u_lookup.pred_* delayed by 2 buffers on 3 nets from 247.9 to 295.7 ps at SS, against 40.0 ps of lag
   cts: 1 flops of u_queue.error_flush* delayed by 3 buffers on 1 nets from 243.1 to 300.5 ps at SS, against 40.0 ps of lag
   cts: clk insertion 262.8 to 326.7 ps at SS over 9754 flops, skew 63.9 ps, macros 117.4 to 186.9 ps
   cts: setup WNS 30.6 ps, TNS 0.0 ps, hold WNS 10.1 ps at SS, hold WNS 5.1 ps at FF
   cts: 61671 cells, cell area 8558.9 um2, core 19654.3 um2, utilization 57.1%

Placement met the period with +46.8 ps under ideal clocks, and the tree
stage ended with +30.6 ps. The exception applied to every variant in this
run, so A0's synthesis and floorplan ran again with it, and the grade copied
pins that the pin placer had put elsewhere for A0's changed netlist (103 of
200, found later). The exception was then kept to the grade, and A0's
netlist and pins are those of release 1.0 again. The late prediction registers raise the latest
insertion from about 294 to 327 ps at SS, under the 350 ps cap. The run was
judged at the tree and went on to routing as g1066-r3.

Both runs were judged with the flow's own reports at the tree, and their
databases were overwritten by the next run, so no table of every path class
was kept for them. The class tables of the grade are in the records of
g1066-r0 and g1066-r3.
