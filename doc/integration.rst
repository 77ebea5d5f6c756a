Bonito-BPU integration notes
============================

Bonito-BPU (``bonito_bpu``) is delivered to core integration as a hard block on M1 to M7 in ASAP7, one copy per performance core. The die is 182.736 × 114.48 µm, as the LEF gives it. Two revisions are delivered. A0 is closed at the base limits, and B0 is an ECO of the routed A0 at tighter hold uncertainty and transition limits. B0 keeps the outline, pins, supply grid, clock tree and macros of A0 and changes only a few percent of the cells, so both revisions fit the same place in the core. Port and register behaviour is defined in the interface specification, and the design in the implementation plan.

Hand-off views
--------------

Each view is written by make from the committed RTL, constraints and flow scripts, for A0 and for B0. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - contents
   * - GDS
     - layout of the block without the register-file macros, whose layout is added at integration
   * - LEF
     - abstract with the outline, signal pins, M7 supply pins and routing obstructions
   * - Liberty
     - timing model of the block, one file for each corner (SS, TT and FF)
   * - netlist
     - Verilog netlist of the routed block, with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - constraints for the functional and shift modes

The macros have a typical-only Liberty model, so block timing through a macro is an estimate.

Pins
----

Port delays count from the mean arrival of the clock at the block's registers. The inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and the outputs with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 8 16 44 7 25

   * - edge
     - interface
     - ports
     - pins
     - budget
   * - north
     - clock
     - ``clk``, at the middle of the edge
     - 1
     -
   * - north
     - core reset
     - ``rst_n``
     - 1
     - 500 ps input delay on ``clk``
   * - north
     - fetch request
     - ``fetch_valid``, ``fetch_addr[42:0]``, ``fetch_mask[7:0]``
     - 52
     - 430 ps input delay on ``clk``
   * - north
     - flow control and predictions
     - ``fetch_ready``, ``pred_valid``, ``pred_qid[5:0]``, ``pred_taken[3:0]``, ``pred_slots[3:0]``, ``pred_loop[3:0]``
     - 20
     - 480 ps output delay on ``clk``
   * - south
     - retirement
     - ``retire_valid``, ``retire_qid[5:0]``, ``retire_slots[3:0]``, ``retire_taken[3:0]``
     - 15
     - 580 ps input delay on ``clk``
   * - south
     - flush
     - ``flush_valid``, ``flush_qid[5:0]``, ``flush_slot[1:0]``, ``flush_taken``, ``flush_correct``, ``flush_slots[3:0]``
     - 15
     - 580 ps input delay on ``clk``
   * - west
     - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 79
     - 2.0 ns input and output delay on ``reg_clk``
   * - east
     - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - 3.0 ns input and output delay in shift mode

The edge totals are 74 pins north, 30 south, 79 west and 17 east. Hold is checked with a minimum input delay of 50 ps on the ``clk`` inputs and 100 ps on the register and scan inputs, and a minimum output delay of 0 ps.

Fetch and branch unit
---------------------

The fetch unit marks in ``fetch_mask`` the conditional branches from the instruction at which it enters the block to the end of the block, or to the first unconditional transfer that it predicts there. Slots are counted from the last marked branch (bit 7 downwards), so a block that is entered again after a redirect inside it keeps the slot numbers of its remaining branches. ``pred_taken`` gives a direction for every slot, also for a slot behind a slot predicted taken, and the fetch unit uses the first taken one.

The branch unit must flush every redirect of the fetch path inside a block in flight, whether it corrects a direction, a target or follows an exception, because the blocks behind a redirect are otherwise never retired and the queue fills. ``flush_correct`` says whether ``flush_slot`` gets the direction ``flush_taken``, and ``flush_slots`` names the slots that stay in the flushed block. Slots that the fetch unit will request again, in the same block entered after the redirect point, must be left out of ``flush_slots``. The interface specification gives the usual cases in a table.

Clocks
------

``clk`` runs at 937.5 MHz (1,066.67 ps) and enters at the middle of the north edge, where no macro is placed, so that the root buffer stands close to the pin. Its insertion delay is at most 350 ps at all flop and macro clock pins at SS, which matches the fetch and decode blocks. The net from the core's driver to the pin must meet the 60 ps clock transition limit.

``reg_clk`` runs at 200 MHz and is asynchronous to ``clk``. It enters on the west edge and clocks only the register port flops there. All crossings between the two clocks are inside the block.

In shift mode both clocks run at 100 MHz.

Resets
------

Both resets are synchronous and active low, and no flop in the block has an asynchronous reset. The clocks must therefore run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - clock
     - resets
   * - ``rst_n``
     - ``clk``
     - the lookup pipeline, the queue, the retire pointer, the loop counters and generation bits, the registers and the ``clk`` side of the register handshake, then starts the table clear
   * - ``reg_rst_n``
     - ``reg_clk``
     - the ``reg_clk`` side of the register handshake only

The fetch unit is reset by the same ``rst_n``. ``fetch_ready`` is low from the first edge that samples ``rst_n`` low until the table clear has ended (see the Reset section of the interface specification). Either reset may be asserted alone, and the interface specification gives the outcome for an access in flight.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises, then lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next request. ``reg_rdata`` is valid while ``reg_ack`` is high. An access is acknowledged only while both ``rst_n`` and ``reg_rst_n`` are high. The ``reg_*`` ports are registered in or driven from flops at the west edge. The register map is given in the interface specification.

Power
-----

The supply pins are the VDD and VSS straps on M7, which is also the top signal layer of the block. The core grid must connect to them from the layer above. Inside the block the straps continue on M6 and M5 down to the M1 and M2 rails, and the macros' M4 supply pins are fed from the M5 straps over them.

The block is held to a static IR drop of 3% per rail, measured from its M7 pins. This is the block's own share, so the drop in the core grid above the pins adds to it and must be budgeted at the core level. The macros are counted at 1.2 mW for each ``fakeregfile_128x64`` and 0.8 mW for each other macro.

Register-file macros
--------------------

The block contains twelve register-file macros: six ``fakeregfile_128x64``, two ``fakeregfile_64x64`` and four ``fakeregfile_32x46``. The PDK provides LEF and Liberty views for them but no GDS. Their layout must be taken from the memory supplier's views at integration and merged into the block's GDS.

Test
----

``scan_en`` must be held at 0 in functional operation. It drives the scan enable of the flops and the test enable of the clock gates. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 starts with the ``reg_clk`` flops, followed by a lockup latch, so ``scan_in[7]`` is timed against ``reg_clk`` and the rest of the chain against ``clk``.
