portrait-r1: the first routed portrait layout
==============================================

The portrait derivative was laid out from C0's synthesized netlist
(``build/c0-synth``, the netlist that C0's sign-off reads) in the outline of
the plan (113.616 × 183.6 µm die), with eight threads, and signed off. The
sign-off failed on one hold endpoint in shift. Before this run the floorplan
and the tree were judged at placement and after the tree, in the trials
below, each from the same floorplan.

Trials at placement and after the tree
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - trial
     - reading
     - decision
   * - flow as for A0 (full setup repair at every stage)
     - placement 60,871 cells, 54.6%, +38.7 ps under ideal clocks; setup repair started at -8.8 ps on 15 flush to prediction endpoints, resized 9,948 cells and added 7,626 buffers. After the tree 64,937 cells, 57.1%, +23.5 ps.
     - repair at placement limited to failing paths
   * - placement repair with ``-few_cells``
     - 55,178 cells, 53.2%, +31.9 ps: 14 cells resized
     - kept
   * - after the tree, ``-few_cells`` there too
     - the training's write data into the loop macros missed by up to 115 ps once the macro clocks led the flops, and the limited repair changed nothing
     - full repair after the tree
   * - all 30 trunk drivers resized to BUFx24, full repair after the tree
     - ``reg_clk`` insertion 352.6 ps at SS, over 350 ps. Repair started at -70.1 ps on 118 scan enable paths into ``reg_clk`` flops, which miss the 1 ns crossing bound across the height, resized 44,563 cells and added 8,047 buffers, and left 64,678 cells (57.5%).
     - only the first two levels (root and centre); scan enable setup not timed in the layout mode
   * - tree with the centre buffer only resized and full repair
     - 62,897 cells, 56.9%, +55.8 ps; insertion 283.8 to 307.7 ps (``clk``), 324.6 ps (``reg_clk``) with placement wires; macro leads at least 45.4 ps at FF
     - this run
   * - global placement keeping no repair of its own (``-keep_resize_below_overflow 0``)
     - with the limited repair -190.7 ps; with full repair 55.7% at placement
     - dropped
   * - ``set_opt_config -spend_slack 1`` through routing
     - 57.3% routed, +47.3 ps
     - dropped
   * - power recovery (``repair_timing -recover_power 100``) on global routes
     - 31 µm² of 8,493 µm² saved, 0.1 point, for 33 ps of setup
     - dropped
   * - the same placement at A0's 100 ps transition limit
     - 7,389.6 µm² of cells, 50.8%, against 7,935.1 µm² and 53.6% at 75 ps
     - a reading only: the 75 ps limit costs about 545 µm² at placement

The routed layout
-----------------

.. code-block:: text

   place: 55483 cells, cell area 7935.1 um2, macros 2562.1 um2, core 19594.6 um2, utilization 53.6%
   cts: clk insertion 283.8 to 307.7 ps at SS over 9755 flops, skew 23.9 ps, macros 117.7 to 192.7 ps
   cts: setup WNS 55.8 ps, TNS 0.0 ps, hold WNS 22.0 ps at SS, hold WNS 6.9 ps at FF
   route: 0 routing violations after detailed routing
   final: setup WNS 62.5 ps, TNS 0.0 ps, hold WNS 22.1 ps at SS, hold WNS 6.1 ps at FF
   final: 63645 cells, cell area 8550.2 um2, core 19594.6 um2, utilization 57.2%

The sign-off failed on three items, 26 passed:

.. code-block:: text

   fail hold/shift/FF: -9e-06 ns (at least 0), u_reg_port.request_address[6]$_DFFE_PP_/QN to u_registers.access_address[6]$_DFFE_PP_/D
   fail reasons: 1 of 7 exceptions have no reason ...: set_false_path at constraints/bonito_bpu.sdc:168
   error run: runs/signoff.csv has no row for bonito_bpu_portrait: run once with --record, and commit it
   SIGNOFF FAIL bonito_bpu_portrait (not signed off): 26 passed; failed: slack, exceptions, record

The hold miss is a ``reg_clk`` to ``clk`` crossing, which shift times with
both clocks in phase at 10 ps of uncertainty, and which the flow's layout
mode left untimed for hold. The next crossing held by 0.9 ps, and the
crossing back from ``clk`` (``acknowledge_data`` to ``reg_rdata``) by
11.3 ps. Delaying ``reg_clk`` by one more buffer of its root chain was tried
in a scratch folder: the buffer moves the ``reg_clk`` flops 9.8 ps later at
FF, which would leave the crossing back with about 1.5 ps, and lifts the
``reg_clk`` insertion to 344.5 ps at SS, 5.5 ps under the cap. The layout
mode of the portrait now keeps hold between the clocks instead, so that hold
repair pads the crossings (portrait-r2). The exceptions item read the
constraints as edited during the run, where one exception had lost its
comment. The run also gave setup +66.6 ps, 82.7 mW and a height over width
of 1.616.

Unchecked here: the views, which need a passing sign-off.
