Bonito-BPU integration notes
============================

Bonito-BPU (``bonito_bpu``) is delivered to core integration as a hard block on M1 to M7 in ASAP7, one copy per performance core. The die is 182.736 × 114.48 µm, as the LEF gives it. Two revisions are delivered at 937.5 MHz. A0 is closed at the base limits, and B0 is an ECO of the routed A0 at tighter hold uncertainty and transition limits. B0 keeps the outline, pins, supply grid, clock tree and macros of A0 and changes only a few percent of the cells, so both revisions fit the same place in the core. The C0 stepping adds a counter freeze as a functional ECO of the routed B0, with B0's limits and LEF (section C0 stepping). The speed grade ``bonito_bpu_1066`` is a layout of the same RTL as A0 and B0 for a core clock of 1,066.67 MHz, with A0's outline and pins, and fits the same place (section Speed grade 1066). The portrait derivative ``bonito_bpu_portrait`` carries C0's function in a new layout of 113.616 × 183.6 µm for a portrait slot in the next core (section Portrait derivative). Its base P0 carries spare cells, and its stepping P1, made in metal alone, adds the early loop override (section Portrait base P0 and stepping P1). Port and register behaviour is defined in the interface specification, and the design in the implementation plan.

Hand-off views
--------------

Each view is written by make from the committed RTL, patches, constraints and flow scripts, for A0 into ``build/views/a0``, for B0 into ``build/views/b0``, for C0 into ``build/views/c0`` and for the speed grade into ``build/views/1066``. No view is committed. ``make signoff`` builds the four layouts, signs them off and then builds and checks the views, and ``make views`` alone rebuilds them once the sign-off runs have written their parasitics.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - view
     - file
     - contents and origin
   * - GDS
     - ``bonito_bpu.gds``
     - the routed layout merged with the kit's cell layouts, without the register-file macros (see below); copied from ``build/flow/final.gds``, ``build/b0/final.gds`` or ``build/g1066/final.gds``
   * - LEF
     - ``bonito_bpu.lef``
     - abstract with the outline, signal pins, M7 supply pins and obstructions, written from the routed database; each layer in use (M1 to M7 and the threshold-voltage layers) is blocked over the whole die, so the core routes over the block only above M7, and the LEF of A0, B0, C0 and the grade is the same file
   * - Liberty
     - ``bonito_bpu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model in functional mode, one session for each corner, read with that corner's SPEF and with constraints that leave out the input drivers; each setup table is raised to the layout's own setup (see below)
   * - Liberty, shift mode
     - ``bonito_bpu_shift_SS.lib``, ``_shift_FF.lib``
     - timing model in shift mode (libraries ``bonito_bpu_shift_SS`` and ``bonito_bpu_shift_FF``), written as the functional one from the shift constraints (see below)
   * - netlist
     - ``bonito_bpu.v``
     - routed netlist with the scan chains stitched; it names only kit cells and the three register-file macros
   * - SPEF
     - ``bonito_bpu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the sign-off run of that revision, copied from its ``parasitics`` folder
   * - SDC
     - ``bonito_bpu_func.sdc``, ``bonito_bpu_shift.sdc``
     - constraints of each mode with the port delays resolved to numbers; they read no other file

The SPEF of the sign-off run is handed off because the flow's own extraction moved the worst setup slack by up to 3.7 ps against it. The Liberty models carry the block's on-chip variation in their setup and hold arcs, but not in their clock-to-output arcs, so the core applies its own 5% late derate to the block as to any cell.

``make check-views`` holds each layout's views to its routed layout and its sign-off run, and each part fails on a bad input in ``tests/cases/``. The Liberty is compared one way. A figure that would hide a miss in the core (a setup or hold time shorter than the layout's, a late clock-to-output earlier, or an early one later) may differ by at most 1 ps, and a figure on the safe side by at most 3 ps, since a larger difference means a wrong model.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - part
     - compared
     - tolerance
   * - LEF against the routed DEF
     - outline, pin names, layers and shapes
     - exact
   * - LEF of B0 and of the speed grade against A0's
     - outline, every signal pin shape and layer, every M7 supply pin shape
     - exact
   * - netlist, SPEF and SDC in a fresh timing session at SS, TT and FF
     - worst setup and hold slack of ``func`` and ``shift`` against the sign-off report
     - 3 ps
   * - Liberty at SS, TT and FF against the routed port paths
     - setup and hold of the fetch, retirement and flush inputs, clock-to-output of ``fetch_ready`` and the predictions
     - 1 ps optimistic, 3 ps pessimistic
   * - shift Liberty at SS and FF against the routed port paths in shift mode
     - setup and hold of ``scan_in`` and ``scan_en`` against each clock, clock-to-output of ``scan_out``
     - 1 ps optimistic, 3 ps pessimistic

The slack tolerance covers two effects of up to 2.2 ps together. The view session's timer computes some cell delays up to 1.6 ps apart from the sign-off's on A0, B0, C0 and the grade (4.2 ps on one arc of the portrait, below, at a cell with two inputs on one net, where that timer adds a term for inputs that switch together; the grade is laid out with most such cells replaced, section Speed grade 1066), and the SDC views time every corner's ports from one reference register, where the sign-off picks one per corner. The model writer does not follow the carry-to-sum arc of a full adder when it builds setup arcs, which left the setup of ``fetch_mask[2]`` 3.3 ps short at SS, and its setup tables fall short by up to 1.1 ps at input slews of 40 ps and more. The view flow therefore times each input at every slew of its setup tables and raises the table to the layout's setup. The Liberty views of release 1.0 lacked this correction.

The shift Liberty serves the core's shift mode. Its setup and hold arcs relate ``scan_in[7]`` to ``reg_clk`` and the other scan inputs to ``clk``, and its clock-to-output arcs relate every ``scan_out`` to ``clk``. The shift constraints leave ``scan_en`` free, so its setup and hold arcs against both clocks cover the scan enable of the flops and the test enable of the clock gates, and the core can time its scan enable net into the block. The check times the scan ports of the layout with the same constraints and compares every port at each clock that captures or launches it. The tolerances and their reasons are those of the functional Liberty. The shift Liberty also carries the functional ports as the shift constraints time them, with the 500 ps budgets of that mode, and these arcs are not compared with the layout.

What the views leave out or estimate:

- The register-file macros have no layout in the kit. The GDS leaves their cells empty, and their layout is merged at integration from the memory supplier's views.
- The macros have a typical-only Liberty, so every path, power and drop figure that runs through them is an estimate, at every corner.
- The sign-off ran the kit's DRC deck on a sample of 46 of the 228 windows of the die. The rest of the die was not checked by the deck.
- ASAP7 has no antenna rules, and its LVS compares metal and vias against the cells' pins, with no devices extracted.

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

The tree of the core balances its sinks against the mean clock arrival at the block's port registers, which the sign-off gives at each corner. The arrival at every flop and macro clock pin lies within the range below. ``make check-clock`` holds it to 350 ps with wires estimated from placement, which gives 109.7 to 324.0 ps at SS. The macros are clocked early by design, at least 35 ps ahead of the flops that drive them at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - clock
     - SS
     - TT
     - FF
     - source
   * - ``clk``, mean at port registers
     - 270 ps
     - 201 ps
     - 163 ps
     - sign-off clocks, rel16-r1
   * - ``reg_clk``, mean at port registers
     - 316 ps
     - 229 ps
     - 178 ps
     - sign-off clocks, rel16-r1
   * - ``clk``, all flop and macro pins
     - 104.5 to 291.5 ps
     -
     -
     - ``make check-clock CHECK_SPEF=build/signoff/full/parasitics/SS.spef``, rel16-r1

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

The register port uses a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises, then lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next request. ``reg_rdata`` is valid while ``reg_ack`` is high. No access is performed while ``rst_n`` is low, and the interface specification (Register port) gives when an access is acknowledged around either reset. The ``reg_*`` ports are registered in or driven from flops at the west edge. The register map is given in the interface specification.

Power
-----

The supply pins are the VDD and VSS straps on M7, which is also the top signal layer of the block. The core grid must connect to them from the layer above. Inside the block the straps continue on M6 and M5 down to the M1 and M2 rails, and the macros' M4 supply pins are fed from the M5 straps over them.

The sign-off's power run gives the block's power on the sustained workload of the testbench (``test=workload``, 21.7 µs at the signed-off periods), with the activity of a simulation without cell delays, at TT in functional mode. It is an estimate, because the macros' share rests on their typical-only Liberty and on the macro powers that the limits state.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - power at TT (mW)
     - A0
     - B0
   * - total
     - 82.4
     - 82.4
   * - register-file macros
     - 74.2
     - 74.2
   * - standard cells (clock 2.8, flops 3.4, logic 2.1)
     - 8.2
     - 8.3
   * - internal
     - 65.6
     - 65.6
   * - switching
     - 3.2
     - 3.2
   * - leakage
     - 1.6
     - 1.6

Internal, switching and leakage power add up to 70.4 mW. The other 12.0 mW are the macro powers that the limits state (1.2 mW for each ``fakeregfile_128x64``, 0.8 mW for each other macro), which the report does not split. Leakage at SS is several times that at TT. Glitch power is left out.

The block is held to a static IR drop of 3% per rail, measured from its M7 pins. This is the block's own share, so the drop in the core grid above the pins adds to it and must be budgeted at the core level. At the workload's power the drop is 1.49% on VDD and 1.58% on VSS, worst at the loop macros on the east edge.

Register-file macros
--------------------

The block contains twelve register-file macros: six ``fakeregfile_128x64``, two ``fakeregfile_64x64`` and four ``fakeregfile_32x46``. The PDK provides LEF and Liberty views for them but no GDS. Their layout must be taken from the memory supplier's views at integration and merged into the block's GDS.

Test
----

``scan_en`` must be held at 0 in functional operation. It drives the scan enable of the flops and the test enable of the clock gates. The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and are shifted with ``scan_en`` at 1 and both clocks at 100 MHz, with 3.0 ns input and output delays. The chains are the same in A0 and B0; C0 adds one flop to chain 0 (section C0 stepping).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - flops
     - order
   * - 0 to 6
     - 1,226 each
     - ``clk`` flops, stitched by location
   * - 7
     - 1,225
     - the 53 ``reg_clk`` flops of the register port, then the lockup latch ``scan_lockup``, then 1,172 ``clk`` flops

The lockup latch is open while ``reg_clk`` is low, so ``scan_in[7]`` is timed against ``reg_clk`` and the rest of chain 7 against ``clk``. The scan flops have an inverted output only, so each chain inverts or not according to the number of inversions along it: chain 7 delivers the complement of the bits shifted in, and chains 0 to 6 deliver them unchanged. ``make check-scan`` shifts a pattern through all eight chains of the routed netlist.

B0 revision
-----------

B0 is an ECO of the routed A0 that adds 899 buffers (894 for hold and 5 for transition) and changes nothing else: no cell is moved, resized or removed, and the outline, pins, supply grid, clock tree, macros and scan chains are those of A0. The LEF of A0 therefore serves B0 unchanged. The netlist, the SPEF, the Liberty at each corner and the GDS must be taken again for B0, and the SDC views carry B0's constraints (10 ps hold uncertainty and 75 ps transition). The power and the clock arrivals above are the same for both revisions within 0.1%.

C0 stepping
-----------

C0 is an ECO of the routed B0 that adds the counter freeze. Software sees FREEZE at register address 0x008 and revision 0x02 in the ID register (0x4250_5502). A write of 1 to FREEZE stops the four event counters in one cycle inside the write's request-to-acknowledge window, the same cycle for all four, so the counters read while it is 1 are consistent with one another. FREEZE may be written at any time, also with traffic running, and ``rst_n`` clears it. On A0 and B0, 0x008 reads zero and ignores writes, so software that runs on every revision reads the revision in ID before it relies on FREEZE. The interface specification (Counter freeze) gives the exact behaviour.

The ECO adds 56 cells (the FREEZE register, 42 logic cells of the patch and 13 cells of transition repair) and removes 15 cells of the changed read-data and event logic. No cell of B0 moves or changes size, and the outline, pins, supply grid, macros and clock tree are B0's, but for the FREEZE register as one more sink of the leaf that clocks CTRL. 148 signal nets were routed again, on every layer from M1 to M7. The LEF of A0 serves C0 unchanged. ``make check-views`` holds C0's LEF to A0's in outline, pins and obstructions.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - view
     - files
     - change against B0
   * - LEF
     - ``bonito_bpu.lef``
     - none, equal to A0's and B0's
   * - GDS, netlist
     - ``bonito_bpu.gds``, ``bonito_bpu.v``
     - new, 54,031 cells
   * - Liberty, SPEF
     - ``bonito_bpu_SS.lib``, ``_TT``, ``_FF``; ``bonito_bpu_shift_SS.lib``, ``_shift_FF``; ``bonito_bpu_SS.spef``, ``_TT``, ``_FF``
     - new, from C0's sign-off run
   * - SDC
     - ``bonito_bpu_func.sdc``, ``bonito_bpu_shift.sdc``
     - B0's constraints, written again from C0's layout

The port budgets, clock arrivals and crossing bound are B0's. The FREEZE register is clocked like the other counter registers, and the insertion at every flop and macro clock pin of C0 lies between 104.7 and 292.0 ps at SS by the project's own check on the routed layout (350 ps allowed). The register is stitched into chain 0 behind ``u_lht0.held_data[6]``, so chain 0 holds 1,227 flops on C0, and because its scan flop adds one inversion, chain 0 delivers the complement of the bits shifted in. Chains 1 to 7 are those of B0.

Power on the sustained workload at TT, from the sign-off's power run of C0 (run rel16-r1), is 82.4 mW, as B0's within 0.1%, and the static IR drop is 1.49% on VDD and 1.58% on VSS.

Speed grade 1066
----------------

The speed grade is the same RTL laid out anew for ``clk`` at 1,066.67 MHz (937.5 ps), signed off as ``bonito_bpu_1066`` (run g1066-r4). It is laid out from its synthesized netlist with the cells that have two inputs on one net replaced by cells with one input a net, or with the extra pins tied to a constant (``flow/untie.py``), so the views' timer and the sign-off's take the same cells. It has B0's 10 ps hold uncertainty and 75 ps transition limit. The port budgets shrink with the period except for the flight across the core: fetch inputs 378 ps, ``fetch_ready`` and predictions 422 ps, retirement and flush 528 ps, ``rst_n`` 500 ps, register port 2.0 ns, scan 3.0 ns in shift at 100 MHz. The crossings between ``clk`` and ``reg_clk`` are bounded at 0.9 ns, under one ``clk`` period. As in A0, the register handshake needs ``clk`` to run at least twice as fast as ``reg_clk``.

The grade's LEF equals A0's in outline, signal pins, M7 supply pins and obstructions, which ``make check-views`` checks, so the grade takes A0's place without a change to the core's floorplan or grid. Every other view is its own and must be taken from ``build/views/1066``: the netlist, the Liberty and SPEF at each corner, the SDC of each mode (the ``1066`` variant of the constraints) and the GDS. The macros, the clock tree and all the placement differ from A0's.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - file in ``build/views/1066``
     - against A0
   * - LEF
     - ``bonito_bpu.lef``
     - the same file as A0's
   * - GDS, netlist
     - ``bonito_bpu.gds``, ``bonito_bpu.v``
     - new layout, 67,000 cells, 12 macros at A0's places
   * - Liberty, SPEF
     - ``bonito_bpu_SS.lib``, ``_TT``, ``_FF``; ``bonito_bpu_shift_SS.lib``, ``_shift_FF``; ``bonito_bpu_SS.spef``, ``_TT``, ``_FF``
     - new, at the grade's constraints
   * - SDC
     - ``bonito_bpu_func.sdc``, ``bonito_bpu_shift.sdc``
     - new, with the grade's clocks, budgets and crossing bound

Power on the sustained workload at TT, from the sign-off's power run of g1066-r4, is an estimate for the same reasons as A0's. The macro powers that the limits state are scaled by the frequency (1.37 mW for each ``fakeregfile_128x64``, 0.91 mW for each other macro, 13.7 mW in all).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - power at TT (mW)
     - A0
     - speed grade
   * - total
     - 82.4
     - 93.9
   * - register-file macros
     - 74.2
     - 84.1
   * - standard cells (clock, flops, logic)
     - 8.2 (2.8, 3.4, 2.1)
     - 9.8 (3.2, 3.8, 2.7)
   * - leakage
     - 1.6
     - 1.7

The static IR drop at the workload's power is 1.69% on VDD and 1.79% on VSS, worst at the loop macros on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - clock
     - SS
     - TT
     - FF
     - source
   * - ``clk``, mean at port registers
     - 259 ps
     - 197 ps
     - 162 ps
     - sign-off clocks, g1066-r4
   * - ``reg_clk``, mean at port registers
     - 296 ps
     - 215 ps
     - 167 ps
     - sign-off clocks, g1066-r4
   * - ``clk``, all flop and macro pins
     - 106.9 to 310.2 ps
     -
     -
     - ``make check-clock`` with the sign-off's SS extraction, g1066-r4

The 19 prediction registers and ``u_queue.error_flush`` are clocked about 40 ps after the other flops, to give the flush path time, so the port registers of ``clk`` spread by up to 42 ps at SS around their mean, where A0's spread by 8.4 ps. The prediction outputs carry that in their clock-to-output times, which the Liberty gives.

The scan chains have the lengths of A0's: chains 0 to 6 hold 1,226 flops each and chain 7 holds 1,225, beginning with the 53 ``reg_clk`` flops and the lockup latch. The chains are stitched by location in the grade's own placement, so their order differs from A0's, and chain 7 inverts as in A0.

Portrait derivative
-------------------

The portrait derivative (``bonito_bpu_portrait``, run portrait-r3) is C0's function laid out anew for a slot between the fetch unit to the north and the branch unit to the south. Software sees C0 (revision 0x02, FREEZE at 0x008), and the ports, port budgets, clocks and crossing bound are B0's and C0's. Its views are written into ``build/views/portrait``. Every one of them differs from C0's, since the outline and pins are new.

Run portrait-r3 replaces release 1.3's portrait layout (run portrait-r2). It was laid out again in the same outline, with the same pins, supply straps, macro places and tree plan, and holds 55,504 cells against 60,382. The LEF is unchanged, so the slot in the core's floorplan stays as it is, and every other view must be taken again.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - file in ``build/views/portrait``
     - against release 1.3's portrait
   * - LEF
     - ``bonito_bpu.lef``
     - unchanged, byte for byte
   * - GDS, netlist
     - ``bonito_bpu.gds``, ``bonito_bpu.v``
     - new layout, 55,504 cells, synthesized from C0's patched RTL as before
   * - Liberty
     - ``bonito_bpu_SS.lib``, ``_TT``, ``_FF``; ``bonito_bpu_shift_SS.lib``, ``_shift_FF``
     - new, from the sign-off run of portrait-r3
   * - SPEF
     - ``bonito_bpu_SS.spef``, ``_TT``, ``_FF``
     - new, from the sign-off run of portrait-r3
   * - SDC
     - ``bonito_bpu_func.sdc``, ``bonito_bpu_shift.sdc``
     - the ``portrait`` variant with the same port delays, which now count from another reference register (``u_queue.g_entry[35].stored_history[17]`` for ``clk`` and ``u_reg_port.reg_rdata[20]`` for ``reg_clk``)

The ``portrait`` variant of the constraints equals B0's in both modes. ``make check-views`` holds the portrait's LEF to its own routed layout (outline, every pin shape and layer, and every metal layer up to M7 blocked over the die), and its timing views to its sign-off run as for the other layouts. In portrait-r3 the worst setup slack of the views at SS came 2.92 ps under the sign-off's (41.60 against 44.52 ps, with 3 ps allowed), and the Liberty was at most 0.53 ps pessimistic and nowhere optimistic. That difference is larger than the 2.2 ps of the other layouts, and it comes from one cell. On the AO332x1 cell ``_43998_``, whose inputs B2 and B3 share one net, the view session's timer takes the rise from B2 4.16 ps slower at SS than the sign-off's timer (2.54 ps at FF), so that ``flush_qid[1]`` falling into ``u_lookup.pred_qid[2]`` becomes the worst path of the views, 2.7 ps under the sign-off's worst. The port reference register adds 0.9 ps (Release 1.4 record, The portrait's view check). The views are pessimistic there: the setup of ``flush_qid`` in the portrait's Liberty is up to 4 ps longer than the sign-off's timing of the layout needs.

The die is 113.616 µm wide and 183.6 µm high, and the core starts 2.16 µm inside each edge. Pins are given from the lower left corner of the die, along the edge, as P0 of run rel16-r1 places them. Portrait-r3 had the south pins at 36.0 to 38.8 µm and the west pins at 51.4 to 58.9 µm.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 30

   * - edge
     - pins
     - layer
     - position along the edge
   * - north
     - ``fetch_valid``, ``fetch_addr[42:0]``, ``fetch_mask[7:0]``
     - M5
     - 42.7 to 47.6 µm
   * - north
     - ``rst_n``; ``clk``
     - M5
     - 52.2 µm; 57.8 µm (1.0 µm from mid edge)
   * - north
     - ``fetch_ready``, ``pred_*``
     - M5
     - 63.7 to 65.5 µm
   * - south
     - ``retire_*``, ``flush_*``
     - M5
     - 53.7 to 56.5 µm
   * - west
     - ``reg_*``
     - M4
     - 50.8 to 58.3 µm
   * - east
     - ``scan_*``
     - M4
     - 86.3 to 87.9 µm
   * - top
     - ``VDD``, ``VSS``
     - M7
     - straps along the height, 0.544 µm wide at an 8.64 µm pitch

Clock arrivals are the mean at the port registers, from the sign-off's clock run of portrait-r3, and the insertion at every flop and macro clock pin from ``make check-clock`` with the sign-off's SS extraction. The tree enters at mid north edge and runs down the middle of the die on M7 to a buffer at its centre, from which it branches out.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - clock
     - SS
     - TT
     - FF
     - source
   * - ``clk``, mean at port registers
     - 275 ps
     - 208 ps
     - 171 ps
     - sign-off clocks, portrait-r3
   * - ``reg_clk``, mean at port registers
     - 313 ps
     - 227 ps
     - 177 ps
     - sign-off clocks, portrait-r3
   * - ``clk``, all flop and macro pins
     - 106 to 299 ps
     -
     -
     - ``make check-clock`` with the sign-off's SS extraction, portrait-r3

The mean arrivals are 4 ps later for ``clk`` and 8 to 13 ps later for ``reg_clk`` than in release 1.3's portrait, so the core's tree must balance the block against these figures. The port registers of ``clk`` lie within 9.9 ps of their mean at SS.

Power on the sustained workload at TT comes from the sign-off's power run. The macros' share is an estimate, as for A0.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - power at TT (mW)
     - portrait-r2
     - portrait-r3
   * - total
     - 82.8
     - 82.3
   * - register-file macros
     - 74.2
     - 74.2
   * - standard cells (clock, flops, logic)
     - 8.6 (2.8, 3.5, 2.3)
     - 8.1 (2.7, 3.4, 2.0)
   * - leakage
     - 1.6
     - 1.6

The static IR drop is 1.49% on VDD and 1.58% on VSS, as in release 1.3's portrait, worst at the loop macros on the east edge.

The scan chains are stitched by location in the portrait's own placement. Each of the eight chains holds 1,226 flops, chain 7 begins with the 53 ``reg_clk`` flops and the lockup latch, the FREEZE register sits in a ``clk`` segment, and no chain inverts. The placement of portrait-r3 is new, so the chain order differs from that of release 1.3's portrait, and test patterns must be generated again for it. Test patterns of C0 do not carry over either.

Portrait base P0 and stepping P1
--------------------------------

The portrait's base P0 (``bonito_bpu_portrait``, run rel16-r1) replaces portrait-r3 as the portrait's layout. It has C0's function, pins, outline, supply straps, macro places and constraints, and carries 69 clusters of spare cells for metal steppings. Its LEF is new. The outline and the pins of the north and east edges are where portrait-r3 had them, but the retirement and flush pins on the south edge and the register pins on the west edge have moved (pin table above), so the core's floorplan must take the new LEF, and the other views are taken from the new layout as well. Its first stepping P1 (``bonito_bpu_portrait_p1``, run rel16-r1) changes metal and vias on M2 to M5 alone, so integration sees nothing new at the pins, and the hand-off of P1 is a new set of masks for those layers on P0's base.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - P0
     - P1
   * - software
     - C0: revision 0x02, FREEZE at 0x008; 0x009 reads zero
     - revision 0x03, FREEZE at 0x008, OVERRIDE at 0x009 (reset 1, early loop override on); software that wants the rule of the earlier revisions writes 0 to OVERRIDE after every ``rst_n``
   * - pins, outline, LEF
     - new: south and west pins moved against portrait-r3's
     - P0's, byte for byte
   * - masks against P0
     - new base
     - M2, M3, M4, M5, V1, V2, V3, V4; every other layer P0's (``make mask-list-p1``)
   * - views in ``build/views``
     - ``portrait``: Liberty, netlist, SDC, SPEF and GDS of the new layout
     - ``p1``: Liberty, netlist, SDC, SPEF and GDS of its own, LEF P0's
   * - view check, worst setup at SS against the sign-off
     - 26.22 against 28.79 ps
     - 26.18 against 25.55 ps
   * - power at TT on the workload
     - 82.55 mW
     - 82.68 mW
   * - insertion at every flop and macro clock pin, SS
     - 118.7 to 320.7 ps with placement wires
     - the same
   * - mean arrival at the port registers, ``clk`` / ``reg_clk``
     - 268.5 / 314.3 ps at SS, 201.7 / 227.9 ps at TT, 163.9 / 177.1 ps at FF
     - the same within 0.1 ps
   * - port registers of ``clk`` within their mean at SS
     - 8.0 ps
     - 8.0 ps
   * - static IR drop, VDD / VSS
     - 1.49% / 1.58%
     - 1.49% / 1.58%
   * - scan
     - eight chains of 1,235 flops (1,232 on chain 7, behind its 53 ``reg_clk`` flops and lockup latch), 2 to 12 spare flops on each; chains 0 to 6 invert
     - P0's chains; OVERRIDE is one of the spare flops and keeps its place in its chain

The mean arrival at the port registers of ``clk`` at SS is earlier than portrait-r3's (268.5 against 275 ps), so the core's tree must balance the block against these figures. Test patterns must be generated for P0's chains, whose lengths and order differ from portrait-r3's. A P1 part differs from a P0 part in metal alone. The chain tests of P0 serve P1, since the chains are the same, but capture patterns must be generated for P1's logic: the flop that holds OVERRIDE captures the new register's next state in P1 and 0 in P0.
